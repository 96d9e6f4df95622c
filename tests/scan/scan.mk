SCAN_DIR := build/scan_check
SCAN_THREADS ?= 4

.PHONY: scan-check FORCE
FORCE:

scan-check: $(SCAN_DIR)/Vscan_tb
	@start=$$(date +%s); \
	python3 -B tests/scan/scan_check.py --netlist $(SCAN_DIR)/sdm_tile.v --netlist $(SCAN_DIR)/sinopia_sdm.v \
	  --simulator $(SCAN_DIR)/Vscan_tb --folder $(SCAN_DIR)/run | tee $(SCAN_DIR)/scan_check.rpt; \
	status=$${PIPESTATUS[0]}; \
	echo "scan-check: $$(( $$(date +%s) - start )) s for the shift simulation and its checks"; \
	exit $$status

# netlists are replaced only when their content changes, so that another
# database rebuilds the simulator and the same one does not
TILE_ODB ?= build/sdm_tile/final.odb
TOP_ODB ?= build/sinopia_sdm/final.odb

$(SCAN_DIR)/sdm_tile.v: FORCE
	@mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(TILE_ODB) NETLIST_OUT=$@.new openroad -no_init -threads $(SCAN_THREADS) -exit tests/scan/netlist.tcl \
	  > $(SCAN_DIR)/sdm_tile_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/sdm_tile_netlist.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_DIR)/sinopia_sdm.v: FORCE
	@mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(TOP_ODB) NETLIST_OUT=$@.new openroad -no_init -threads $(SCAN_THREADS) -exit tests/scan/netlist.tcl \
	  > $(SCAN_DIR)/sinopia_sdm_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/sinopia_sdm_netlist.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_DIR)/cells.v: tests/scan/cells.py
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/cells.py --out $@ > $(SCAN_DIR)/cells.log || { cat $(SCAN_DIR)/cells.log; exit 1; }

# the tile is verilated once, as a hierarchical block, for all 17 instances.
# A flat model of the top took verilator over 8 minutes. The dataflow optimizer
# is off because it took a third of the tile's conversion time.
SCAN_SOURCES := tests/scan/scan.vlt $(SCAN_DIR)/cells.v models/fakeregfile_64x64.v \
  $(SCAN_DIR)/sdm_tile.v $(SCAN_DIR)/sinopia_sdm.v tests/scan/scan_tb.sv

$(SCAN_DIR)/Vscan_tb: $(SCAN_SOURCES)
	rm -rf $(SCAN_DIR)/obj
	verilator --binary --timing --hierarchical -fno-dfg -j $(SCAN_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module scan_tb -Mdir $(SCAN_DIR)/obj -o ../Vscan_tb \
	  $(SCAN_SOURCES) > $(SCAN_DIR)/verilator.log 2>&1 \
	  || { grep -m 20 '%Error' $(SCAN_DIR)/verilator.log; tail -5 $(SCAN_DIR)/verilator.log; exit 1; }
