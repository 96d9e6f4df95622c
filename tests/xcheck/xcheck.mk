XCHECK_DIR := build/xcheck

.PHONY: xcheck FORCE
FORCE:

xcheck: $(XCHECK_DIR)/xcheck.vvp
	@start=$$(date +%s); \
	cd $(XCHECK_DIR) && vvp -n xcheck.vvp > xcheck.log 2>&1; \
	grep '^XCHECK' xcheck.log; \
	echo "xcheck: $$(( $$(date +%s) - start )) s of simulation"; \
	test "$$(grep '^XCHECK \(PASS\|FAIL\)' xcheck.log)" = "XCHECK PASS"

# the netlist is copied only when its content changes. It is the top's
# synthesis stage, which reruns when the content of the RTL changes (flow/top.mk),
# so a netlist of other RTL is never simulated; dates play no part, since a
# fresh checkout gives every source a new date
XCHECK_DESIGN := designs/sinopia_sdm.json
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))' 2>/dev/null)
XCHECK_TOP_NETLIST ?= $(TOP_BUILD)/synth.v

$(XCHECK_DIR)/sinopia_sdm.v: $(XCHECK_TOP_NETLIST) FORCE
	@mkdir -p $(XCHECK_DIR)
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL listed in $(XCHECK_DESIGN)"; exit 1; }
	@test -f $(XCHECK_TOP_NETLIST) || { echo "xcheck: no netlist $(XCHECK_TOP_NETLIST)"; exit 1; }
	@if ! cmp -s $(XCHECK_TOP_NETLIST) $@; then cp $(XCHECK_TOP_NETLIST) $@; fi

$(XCHECK_DIR)/cells.v: tests/scan/cells.py
	@mkdir -p $(XCHECK_DIR)
	python3 tests/scan/cells.py --out $@ > $(XCHECK_DIR)/cells.log || { cat $(XCHECK_DIR)/cells.log; exit 1; }

# Icarus 13 cannot read the control section's RTL, which has an unpacked array
# parameter, so the control section comes from the top's synthesized netlist
# and the tiles from their RTL. XCHECK_TILE may name the tile's netlist instead
# (build/sdm_tile/synth.v), which is stricter about clock gates but takes about
# 7 minutes more.
XCHECK_TILE ?= $(filter-out rtl/ctrl/% rtl/sinopia_sdm.sv rtl/common/sdm_sram_64x64.sv,$(XCHECK_RTL))
XCHECK_SOURCES := $(XCHECK_DIR)/cells.v models/fakeregfile_64x64.v $(XCHECK_TILE) $(XCHECK_DIR)/sinopia_sdm.v \
  tests/xcheck/xcheck_tb.sv

$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_SOURCES)
	iverilog -g2012 -s xcheck_tb -o $@ $(XCHECK_SOURCES) > $(XCHECK_DIR)/iverilog.log 2>&1 \
	  || { head -20 $(XCHECK_DIR)/iverilog.log; exit 1; }
