CHECK_BUILD := build/checks
CHECK_THREADS ?= 3
CHECK_PYTHON ?= python3

# hand-off views and final databases; % in the tile's Liberty is the corner in lower case
CHECK_TILE_NETLIST ?= build/sdm_tile/views/sdm_tile.v
CHECK_TILE_SPEF ?= build/sdm_tile/views/sdm_tile.spef
CHECK_TILE_LIB ?= build/sdm_tile/views/sdm_tile_%.lib
CHECK_TILE_ODB ?= build/sdm_tile/final.odb
CHECK_TILE_FLOORPLAN ?= build/sdm_tile/floorplan.odb
CHECK_TOP_NETLIST ?= build/sinopia_sdm/final.v
CHECK_TOP_SPEF ?= build/sinopia_sdm/final.spef
CHECK_TOP_ODB ?= build/sinopia_sdm/final.odb

CHECK_MODES := func shift
CHECK_CORNERS := SS TT FF
CHECK_CLOCK_CORNERS := SS FF
CHECK_SCRIPTS := flow/check/common.tcl flow/lib/asap7.tcl
CHECK_JUDGE := $(CHECK_PYTHON) flow/check/judge.py
check_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

.PHONY: checks flat-timing model-timing clock-check cell-check check-force
check-force:

# inputs enter by name, size and date, never as prerequisites, since the flow's own rules would rebuild them
define check_settings
	@mkdir -p $(@D)
	@{ echo '$(1)'; stat -c '%n %s %Y' $(1) 2>&1; true; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# a session that fails leaves no stamp and no tables, and the judge then reports it from the log
define check_session
	@mkdir -p $(@D)
	@rm -f $(basename $@).*
	@echo "$(notdir $(basename $@)): $(2)"
	-@$(1) > $(basename $@).log 2>&1 && touch $@ || tail -3 $(basename $@).log
endef

$(CHECK_BUILD)/flat/inputs: check-force
	$(call check_settings,$(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF))

$(CHECK_BUILD)/model/inputs: check-force
	$(call check_settings,$(CHECK_TOP_ODB) $(CHECK_TOP_SPEF) $(foreach corner,$(CHECK_CORNERS),$(subst %,$(call check_lower,$(corner)),$(CHECK_TILE_LIB))))

$(CHECK_BUILD)/tile/inputs: check-force
	$(call check_settings,$(CHECK_TILE_ODB) $(CHECK_TILE_SPEF))

$(CHECK_BUILD)/cells/inputs: check-force
	$(call check_settings,$(CHECK_TILE_ODB) $(CHECK_TOP_ODB) $(CHECK_TILE_FLOORPLAN))

# flat sessions, one for each mode and corner
define check_flat_rule
$(CHECK_BUILD)/flat/$(1)_$(2).done: $(CHECK_BUILD)/flat/inputs flow/check/flat.tcl $(CHECK_SCRIPTS) constraints/sinopia_sdm.$(1).sdc
	$$(call check_session,CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$$(basename $$@) CHECK_SDC=constraints/sinopia_sdm.$(1).sdc \
	  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
	  CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) \
	  sta -threads $(CHECK_THREADS) -no_init -exit flow/check/flat.tcl,flat design $(1) $(2))
endef

# the top with its tiles as macros, one corner's views per session
define check_model_rule
$(CHECK_BUILD)/model/$(1)_$(2).done: $(CHECK_BUILD)/model/inputs flow/check/model.tcl $(CHECK_SCRIPTS) constraints/sinopia_sdm.$(1).sdc
	$$(call check_session,CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$$(basename $$@) CHECK_SDC=constraints/sinopia_sdm.$(1).sdc \
	  CHECK_TOP_ODB=$(CHECK_TOP_ODB) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
	  CHECK_TILE_LIB=$(subst %,$(call check_lower,$(2)),$(CHECK_TILE_LIB)) \
	  openroad -threads $(CHECK_THREADS) -no_init -exit flow/check/model.tcl,tiles as macros $(1) $(2))
endef

# the tile's own database, one corner per session
define check_tile_rule
$(CHECK_BUILD)/tile/clock_$(1).done: $(CHECK_BUILD)/tile/inputs flow/check/tile_clock.tcl $(CHECK_SCRIPTS) constraints/sdm_tile.func.sdc
	$$(call check_session,CHECK_CORNER=$(1) CHECK_OUT=$$(basename $$@) CHECK_SDC=constraints/sdm_tile.func.sdc \
	  CHECK_TILE_ODB=$(CHECK_TILE_ODB) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) \
	  openroad -threads $(CHECK_THREADS) -no_init -exit flow/check/tile_clock.tcl,tile alone $(1))
endef

define check_cells_rule
$(CHECK_BUILD)/cells/$(1).done: $(CHECK_BUILD)/cells/inputs flow/check/cells.tcl
	$$(call check_session,CHECK_DB=$(2) CHECK_OUT=$$(basename $$@).cells \
	  openroad -threads 1 -no_init -exit flow/check/cells.tcl,cells of $(2))
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_flat_rule,$(mode),$(corner)))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_model_rule,$(mode),$(corner)))))
$(foreach corner,$(CHECK_CLOCK_CORNERS),$(eval $(call check_tile_rule,$(corner))))
$(eval $(call check_cells_rule,tile,$(CHECK_TILE_ODB)))
$(eval $(call check_cells_rule,top,$(CHECK_TOP_ODB)))
$(eval $(call check_cells_rule,floorplan,$(CHECK_TILE_FLOORPLAN)))

CHECK_FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/flat/$(mode)_$(corner).done))
CHECK_MODEL_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/model/$(mode)_$(corner).done))

flat-timing: $(CHECK_FLAT_SESSIONS)
	$(CHECK_JUDGE) flat-timing --dir $(CHECK_BUILD)/flat --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	  --report $(CHECK_BUILD)/flat-timing.rpt

model-timing: $(CHECK_FLAT_SESSIONS) $(CHECK_MODEL_SESSIONS)
	$(CHECK_JUDGE) model-timing --dir $(CHECK_BUILD)/model --flat-dir $(CHECK_BUILD)/flat \
	  --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) --report $(CHECK_BUILD)/model-timing.rpt

clock-check: $(foreach corner,$(CHECK_CLOCK_CORNERS),$(CHECK_BUILD)/flat/func_$(corner).done $(CHECK_BUILD)/tile/clock_$(corner).done)
	$(CHECK_JUDGE) clock-check --flat-dir $(CHECK_BUILD)/flat --tile-dir $(CHECK_BUILD)/tile \
	  --flat-corners $(CHECK_CLOCK_CORNERS) --tile-corners $(CHECK_CLOCK_CORNERS) --report $(CHECK_BUILD)/clock-check.rpt

cell-check: $(addprefix $(CHECK_BUILD)/cells/,tile.done top.done floorplan.done)
	$(CHECK_JUDGE) cell-check --tile $(CHECK_BUILD)/cells/tile.cells --top $(CHECK_BUILD)/cells/top.cells \
	  --floorplan $(CHECK_BUILD)/cells/floorplan.cells --report $(CHECK_BUILD)/cell-check.rpt

# one make with -k runs every check and tries each session once, and fails if any check failed
checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) flat-timing model-timing clock-check cell-check
