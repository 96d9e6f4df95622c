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

.PHONY: cases bench model-test tile-bench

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

# the bench of the tile alone, with the runs that the tile's signoff configuration lists for it
TILE_BENCH_DIR := build/tile_tb
TILE_BENCH_TB := tb/sdm_tile_tb.sv
TILE_BENCH_DESIGN := designs/sdm_tile.json
TILE_BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_BENCH_DESIGN)"))["files"]))' 2>/dev/null)
TILE_BENCH_RUNS = python3 -c 'import tomllib; [print(run) for bench in tomllib.load(open("signoff/sdm_tile.toml", "rb"))["extra_bench"] if bench["top"] == "sdm_tile_tb" for run in bench["plusargs"]]'

$(TILE_BENCH_DIR)/Vsdm_tile_tb: $(TILE_BENCH_RTL) $(TILE_BENCH_TB)
	@test -n "$(TILE_BENCH_RTL)" || { echo "no RTL sources: $(TILE_BENCH_DESIGN) is missing or lists no files"; exit 1; }
	mkdir -p $(TILE_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sdm_tile_tb -Mdir $(TILE_BENCH_DIR)/obj -o ../Vsdm_tile_tb \
	  $(addprefix -v ,$(BENCH_CELLS)) $(TILE_BENCH_RTL) $(TILE_BENCH_TB)

tile-bench: $(TILE_BENCH_DIR)/Vsdm_tile_tb
	@runs=$$($(TILE_BENCH_RUNS)) && test -n "$$runs" || { echo "signoff/sdm_tile.toml lists no runs of sdm_tile_tb"; exit 1; }; \
	failed=0; \
	while read -r run; do \
	  log=$(TILE_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ' ' '_').log; \
	  $(TILE_BENCH_DIR)/Vsdm_tile_tb $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-20s %s\n' "$$run" "$$verdict"; \
	  test "$$verdict" = "BENCH PASS" || { failed=1; grep -m 20 -E 'MISMATCH|BENCH FAIL|Error' $$log; }; \
	done <<< "$$runs"; \
	exit $$failed
