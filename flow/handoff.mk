HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= python3
HANDOFF_TOOL := $(HANDOFF_PYTHON) flow/handoff/handoff.py
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_lower = $(call check_lower,$(1))

# signed-off databases and the runs that judged them; the hand-off reads them and never rebuilds them,
# so they enter by name, size and date, as in the own checks
HANDOFF_TILE_SIGNOFF := $(SIGNOFF_OUT)/sdm_tile
HANDOFF_TOP_SIGNOFF := $(SIGNOFF_OUT)/sinopia_sdm
HANDOFF_TILE_DIR := $(HANDOFF)/sdm_tile
HANDOFF_TOP_DIR := $(HANDOFF)/sinopia_sdm

# views delivered as they are, source=target, but for the SPEF's *DATE line
HANDOFF_COPIES := \
  $(TILE_BUILD)/views/sdm_tile.lef=$(HANDOFF_TILE_DIR)/sdm_tile.lef \
  $(TILE_BUILD)/views/sdm_tile.gds=$(HANDOFF_TILE_DIR)/sdm_tile.gds \
  $(TILE_BUILD)/views/sdm_tile.v=$(HANDOFF_TILE_DIR)/sdm_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_BUILD)/views/sdm_tile_$(call handoff_lower,$(corner)).lib=$(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(corner)).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef=$(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(corner)).spef) \
  $(TOP_BUILD)/final.gds=$(HANDOFF_TOP_DIR)/sinopia_sdm.gds \
  $(TOP_BUILD)/final.v=$(HANDOFF_TOP_DIR)/sinopia_sdm.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef=$(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(corner)).spef)

HANDOFF_INPUTS := $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(pair)))) \
  $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/views/sdm_tile.spef $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def \
  $(HANDOFF_TILE_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json

HANDOFF_SCRIPTS := flow/handoff/sdc.tcl flow/check/common.tcl flow/lib/asap7.tcl

.PHONY: handoff

# a session that fails or crashes stops the hand-off, with the end of its log; arguments are the
# session's output stem, its command and what it times
define handoff_session
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(1)): $(3)"
	@$(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

$(HANDOFF_WORK)/inputs: check-force
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing
	$(call check_settings,$(HANDOFF_INPUTS))

$(HANDOFF_WORK)/copied: $(HANDOFF_WORK)/inputs flow/handoff/handoff.py
	@mkdir -p $(HANDOFF_TILE_DIR) $(HANDOFF_TOP_DIR)
	@for pair in $(HANDOFF_COPIES); do \
	  case $$pair in \
	    *.spef) $(HANDOFF_TOOL) spef --source $${pair%%=*} --target $${pair#*=} ;; \
	    *) cp $${pair%%=*} $${pair#*=} ;; \
	  esac || exit 1; \
	done
	@echo "copied: $(words $(HANDOFF_COPIES)) views"
	@touch $@

# the top's abstract: pins on the edges, obstructions over every routed layer, the M7 supply straps
$(HANDOFF_TOP_DIR)/sinopia_sdm.lef: $(HANDOFF_WORK)/copied flow/handoff/abstract.tcl
	HANDOFF_ODB=$(TOP_BUILD)/final.odb HANDOFF_LEF=$@ openroad -threads 1 -no_init -exit flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_WORK)/pins.rpt: $(HANDOFF_TOP_DIR)/sinopia_sdm.lef $(HANDOFF_WORK)/copied flow/handoff/handoff.py
	$(HANDOFF_TOOL) pins --top-lef $(HANDOFF_TOP_DIR)/sinopia_sdm.lef --tile-lef $(HANDOFF_TILE_DIR)/sdm_tile.lef \
	  --top-def $(TOP_BUILD)/final.def --report $@.new --tables $(HANDOFF_WORK)/pins.json > /dev/null \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

# the tile's standalone constraints from its working ones, then timed against them
define handoff_tile_rule
$(HANDOFF_WORK)/tile/$(1)_$(2).done: $(HANDOFF_WORK)/copied flow/handoff/tile.tcl $(HANDOFF_SCRIPTS) constraints/sdm_tile.$(1).sdc
	$$(call handoff_session,$$(basename $$@),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$$(basename $$@) \
	  HANDOFF_SDC=constraints/sdm_tile.$(1).sdc HANDOFF_TILE_ODB=$(TILE_BUILD)/final.odb \
	  HANDOFF_TILE_SPEF=$(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(2)).spef \
	  HANDOFF_STANDALONE=$(HANDOFF_TILE_DIR)/sdm_tile.$(1).$(call handoff_lower,$(2)).sdc \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/tile.tcl,tile with its working constraints $(1) $(2))
	$$(call handoff_session,$$(basename $$@)_standalone,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$$(basename $$@)_standalone \
	  HANDOFF_SDC=$(HANDOFF_TILE_DIR)/sdm_tile.$(1).$(call handoff_lower,$(2)).sdc HANDOFF_TILE_ODB=$(TILE_BUILD)/final.odb \
	  HANDOFF_TILE_SPEF=$(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(2)).spef \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/tile.tcl,tile with its standalone constraints $(1) $(2))
	@touch $$@
endef

# the top's views, one session a corner, by the tile's own view script: a folder of the session's
# own gives it the top's setup in place of the tile's. The output arcs are then set to the top's
# own arrival at each port, over clock slew and load
define handoff_view_rule
$(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(1)).lib: $(HANDOFF_WORK)/copied flow/sdm_tile/views.tcl \
  flow/handoff/model_setup.tcl flow/handoff/view_outputs.tcl flow/handoff/handoff.py flow/lib/asap7.tcl \
  constraints/sinopia_sdm.func.sdc
	@rm -rf $(HANDOFF_WORK)/view_$(1)
	@mkdir -p $(HANDOFF_WORK)/view_$(1)/flow/lib $(HANDOFF_WORK)/view_$(1)/flow/sdm_tile $(HANDOFF_WORK)/view_$(1)/top/views
	@ln -s $(abspath flow/lib/asap7.tcl) $(HANDOFF_WORK)/view_$(1)/flow/lib/asap7.tcl
	@ln -s $(abspath flow/handoff/model_setup.tcl) $(HANDOFF_WORK)/view_$(1)/flow/sdm_tile/setup.tcl
	@ln -s $(abspath $(TOP_BUILD)/final.odb) $(HANDOFF_WORK)/view_$(1)/top/final.odb
	@ln -s $(abspath $(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(1)).spef) $(HANDOFF_WORK)/view_$(1)/top/views/sdm_tile.spef
	@echo "sinopia_sdm_$(call handoff_lower,$(1)).lib: view of the routed top"
	@cd $(HANDOFF_WORK)/view_$(1) && CORNER=$(1) HANDOFF_MODEL_DIR=$(abspath $(HANDOFF_WORK)/view_$(1)/top) \
	  HANDOFF_SDC=$(abspath constraints/sinopia_sdm.func.sdc) HANDOFF_SRAM_LIB=$(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
	  HANDOFF_TILE_LIB=$(abspath $(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(1)).lib) \
	  openroad -threads 1 -no_init -exit $(abspath flow/sdm_tile/views.tcl) > view.log 2>&1 || { tail -20 view.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/view_$(1)/view.log
	@sed -e '1s/^library (sdm_tile_$(call handoff_lower,$(1))) {$$$$/library (sinopia_sdm_$(call handoff_lower,$(1))) {/' \
	  -e 's/^  cell ("sdm_tile") {$$$$/  cell ("sinopia_sdm") {/' \
	  $(HANDOFF_WORK)/view_$(1)/top/views/sdm_tile_$(call handoff_lower,$(1)).lib > $(HANDOFF_WORK)/view_$(1)/renamed.lib
	@test "$$$$(grep -c '^library (sinopia_sdm_$(call handoff_lower,$(1))) {$$$$\|^  cell ("sinopia_sdm") {$$$$' \
	  $(HANDOFF_WORK)/view_$(1)/renamed.lib)" = 2 || { echo "$$@: the view's library and cell were not renamed"; exit 1; }
	$$(call handoff_session,$(HANDOFF_WORK)/view_$(1)/arrivals,HANDOFF_CORNER=$(1) HANDOFF_OUT=$(HANDOFF_WORK)/view_$(1)/arrivals \
	  HANDOFF_VIEW=$(HANDOFF_WORK)/view_$(1)/renamed.lib HANDOFF_TOP_ODB=$(TOP_BUILD)/final.odb \
	  HANDOFF_TOP_SPEF=$(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(1)).spef \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(1)).lib \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/view_$(1)/top/views/sdm_tile.model.sdc \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/view_outputs.tcl,the top's own arrival at its outputs $(1))
	$(HANDOFF_TOOL) view-outputs --view $(HANDOFF_WORK)/view_$(1)/renamed.lib --arrivals $(HANDOFF_WORK)/view_$(1)/arrivals \
	  --out $$@
endef

# the tile's interface netlist and SPEF for flat timing of the block's ports: its clock network and
# the paths to and from the tile pins that the ports reach, a few GB against over 9 for the whole tile
HANDOFF_INTERFACE := $(HANDOFF_WORK)/interface
HANDOFF_INTERFACE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_INTERFACE)/sdm_tile_$(call handoff_lower,$(corner)).spef)

$(HANDOFF_INTERFACE)/nets.done: $(HANDOFF_WORK)/copied flow/handoff/interface.tcl flow/check/common.tcl
	$(call handoff_session,$(HANDOFF_INTERFACE)/nets,HANDOFF_OUT=$(HANDOFF_INTERFACE)/nets \
	  HANDOFF_TILE_NETLIST=$(HANDOFF_TILE_DIR)/sdm_tile.v \
	  sta -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/interface.tcl,the tile's interface nets)
	@touch $@

$(HANDOFF_INTERFACE)/sdm_tile.v $(HANDOFF_INTERFACE_SPEF) &: $(HANDOFF_INTERFACE)/nets.done flow/handoff/handoff.py
	$(HANDOFF_TOOL) interface --nets $(HANDOFF_INTERFACE)/nets --netlist $(HANDOFF_TILE_DIR)/sdm_tile.v \
	  --out-netlist $(HANDOFF_INTERFACE)/sdm_tile.v \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/sdm_tile_$(call handoff_lower,$(corner)).spef) \
	  --out-spef $(HANDOFF_INTERFACE_SPEF)

# the flat top with the working constraints, which gives the standalone ones, then with those
define handoff_flat_rule
$(HANDOFF_WORK)/flat/$(1)_$(2).done: $(HANDOFF_INTERFACE)/sdm_tile.v $(HANDOFF_INTERFACE_SPEF) flow/handoff/flat.tcl \
  $(HANDOFF_SCRIPTS) constraints/sinopia_sdm.$(1).sdc
	$$(call handoff_session,$$(basename $$@),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$$(basename $$@) \
	  HANDOFF_SDC=constraints/sinopia_sdm.$(1).sdc $$(call handoff_flat_inputs,$(2)) \
	  HANDOFF_STANDALONE=$(HANDOFF_TOP_DIR)/sinopia_sdm.$(1).$(call handoff_lower,$(2)).sdc \
	  sta -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/flat.tcl,flat top with its working constraints $(1) $(2))
	$$(call handoff_session,$$(basename $$@)_standalone,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$$(basename $$@)_standalone \
	  HANDOFF_SDC=$(HANDOFF_TOP_DIR)/sinopia_sdm.$(1).$(call handoff_lower,$(2)).sdc $$(call handoff_flat_inputs,$(2)) \
	  sta -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/flat.tcl,flat top with its standalone constraints $(1) $(2))
	@touch $$@
endef
handoff_flat_inputs = HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_DIR)/sinopia_sdm.v \
  HANDOFF_TOP_SPEF=$(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(1)).spef \
  HANDOFF_TILE_NETLIST=$(HANDOFF_INTERFACE)/sdm_tile.v HANDOFF_TILE_SPEF=$(HANDOFF_INTERFACE)/sdm_tile_$(call handoff_lower,$(1)).spef

# the block's view in a host design, with the standalone constraints
define handoff_model_rule
$(HANDOFF_WORK)/model/$(1)_$(2).done: $(HANDOFF_WORK)/flat/$(1)_$(2).done $(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(2)).lib \
  flow/handoff/model.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_session,$$(basename $$@),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$(basename $$@) \
	  HANDOFF_SDC=$(HANDOFF_TOP_DIR)/sinopia_sdm.$(1).$(call handoff_lower,$(2)).sdc HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_DIR)/sinopia_sdm.v \
	  HANDOFF_TOP_LIB=$(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(2)).lib \
	  sta -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/model.tcl,block view $(1) $(2))
	@touch $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tile_rule,$(mode),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat_rule,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

HANDOFF_TILE_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tile/$(mode)_$(corner).done))
HANDOFF_FLAT_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat/$(mode)_$(corner).done))
HANDOFF_MODEL_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model/$(mode)_$(corner).done))

$(HANDOFF_WORK)/sdc-check.rpt: $(HANDOFF_TILE_SESSIONS) $(HANDOFF_FLAT_SESSIONS) flow/handoff/handoff.py
	$(HANDOFF_TOOL) sdc-check --dirs sdm_tile=$(HANDOFF_WORK)/tile sinopia_sdm=$(HANDOFF_WORK)/flat \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --report $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# agreement of the top's views with flat timing is stated as measured; the target fails where a session
# or a table is missing, or where the interface netlists part from the own checks' full flat sessions
$(HANDOFF_TOP_DIR)/sinopia_sdm.model-check.rpt: $(HANDOFF_FLAT_SESSIONS) $(HANDOFF_MODEL_SESSIONS) flow/handoff/handoff.py
	$(HANDOFF_TOOL) model-check --flat-dir $(HANDOFF_WORK)/flat --model-dir $(HANDOFF_WORK)/model --check-dir $(CHECK_BUILD)/flat \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --report $@.new --figures $(HANDOFF_WORK)/model-check.json \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# rewritten on every run, so that it gives the commit and the files as they stand
$(HANDOFF)/MANIFEST: check-force $(HANDOFF_WORK)/pins.rpt $(HANDOFF_WORK)/sdc-check.rpt $(HANDOFF_TOP_DIR)/sinopia_sdm.model-check.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/sinopia_sdm_$(call handoff_lower,$(corner)).lib) \
  flow/handoff/handoff.py
	$(HANDOFF_TOOL) manifest --handoff $(HANDOFF) --work $(HANDOFF_WORK) --tile-build $(TILE_BUILD) --top-build $(TOP_BUILD) \
	  --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) --out $@ \
	  --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- flow constraints || echo ', with changes to flow or constraints not committed')"

handoff: $(HANDOFF)/MANIFEST

# the integration and release notes' generated tables, from the reports of the same run
.PHONY: handoff-doc
handoff-doc: $(HANDOFF)/MANIFEST
	$(HANDOFF_PYTHON) flow/handoff/notes.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --signoff $(SIGNOFF_OUT) --checks $(CHECK_BUILD) \
	  --scan $(SCAN_DIR)/scan_check.rpt --docs doc/integration.rst doc/release.rst
