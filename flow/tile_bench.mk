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
