BENCH_RUNS := workload config reset sof weights zero gain apply
BENCH_THREADS ?= 4
BENCH_PERIOD ?= 0.941
BENCH_DIR := build/tb
CASES_DIR := build/cases
BENCH_TB := tb/sinopia_sdm_tb.sv

# sources and include folders of the top, as the design file lists them
BENCH_DESIGN := designs/sinopia_sdm.json
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
BENCH_INC ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)")).get("inc") or []))' 2>/dev/null)
BENCH_MODELS ?= $(wildcard models/fakeregfile_64x64.v)
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: cases bench model-test

cases:
	python3 tests/cases/generate.py --out $(CASES_DIR) --jobs $(BENCH_THREADS) $(if $(CANDIDATES),--candidates $(CANDIDATES))

model-test:
	cd model && for test in test_*.py; do python3 $$test || exit 1; done

$(BENCH_DIR)/Vsinopia_sdm_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	@test -n "$(BENCH_RTL)" || { echo "no RTL sources: $(BENCH_DESIGN) is missing or lists no files"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sinopia_sdm_tb -Mdir $(BENCH_DIR)/obj -o ../Vsinopia_sdm_tb \
	  $(addprefix -I,$(BENCH_INC)) $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

bench: cases $(BENCH_DIR)/Vsinopia_sdm_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/Vsinopia_sdm_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(BENCH_DIR)/$$run.log); \
	  printf '%-10s %-12s %7s cycles %6.2f s\n' $$run "$$verdict" "$$cycles" $$(echo "$$end - $$start" | bc); \
	  test "$$verdict" = "BENCH PASS" || { failed=1; grep -m 20 -E 'MISMATCH|BENCH FAIL|mismatches|Error' $(BENCH_DIR)/$$run.log; }; \
	done; \
	exit $$failed
