TOP_BUILD := build/sinopia_sdm
TOP_FLOW := flow/sinopia_sdm
TOP_THREADS ?= 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_RTL ?= rtl/common/sdm_pkg.sv $(filter-out %/sdm_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/ctrl/*.sv) rtl/sinopia_sdm.sv models/fakeregfile_64x64.v $(wildcard rtl/tile/*.sv)
TILE_ODB ?= build/sdm_tile/place.odb
TILE_VIEWS ?= $(TOP_BUILD)/tile
# empty to take the tile database as it stands, without running the tile's stages
TOP_TILE_DEPS ?= $(TILE_ODB)
TOP_SDC := constraints/sinopia_sdm.func.sdc

TOP_ENV = FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS)
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-views top-synth top-floorplan top-place top-trunk

# tile abstract: LEF and one Liberty view per corner, each from its own session
top-views: $(TOP_BUILD)/tile/sdm_tile.lef $(TOP_BUILD)/tile/sdm_tile_SS.lib $(TOP_BUILD)/tile/sdm_tile_FF.lib

$(TOP_BUILD)/tile/sdm_tile.lef: $(TOP_TILE_DEPS) $(TOP_FLOW)/abstract.tcl
	@mkdir -p $(TOP_BUILD)/tile $(TOP_BUILD)/logs
	TILE_ODB=$(TILE_ODB) $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(TOP_BUILD)/logs/abstract.log

$(TOP_BUILD)/tile/sdm_tile_%.lib: $(TOP_TILE_DEPS) $(TOP_FLOW)/timing_model.tcl constraints/sdm_tile.func.sdc
	@mkdir -p $(TOP_BUILD)/tile $(TOP_BUILD)/logs
	TILE_ODB=$(TILE_ODB) CORNER=$* $(TOP_OPENROAD) $(TOP_FLOW)/timing_model.tcl > $(TOP_BUILD)/logs/timing_model_$*.log

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TILE_VIEWS)/sdm_tile_SS.lib $(TOP_FLOW)/synth.tcl flow/lib/asap7.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) CLOCK_PERIOD=941 RTL_FILES="$(TOP_RTL)" \
	  SRAM_LIB=$(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib TILE_LIB=$(TILE_VIEWS)/sdm_tile_SS.lib \
	  yosys -q -l $(TOP_BUILD)/logs/synth.log -c $(TOP_FLOW)/synth.tcl
	@grep -A3 "Chip area" $(TOP_BUILD)/synth_stat.txt | head -3

top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TILE_VIEWS)/sdm_tile.lef \
  $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl taps.tcl pins.tcl pdn.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log
	@grep "^floorplan:\|^taps:" $(TOP_BUILD)/logs/floorplan.log

top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(addprefix $(TOP_FLOW)/,place.tcl scan.tcl tree.tcl broadcast.tcl) $(TOP_SDC)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/place.log
	@grep "^place:" $(TOP_BUILD)/logs/place.log

# clock trunk from the south port to every tile clock pin, timed at SS and FF
top-trunk: $(TOP_BUILD)/reports/trunk.rpt

$(TOP_BUILD)/reports/trunk.rpt: $(TOP_BUILD)/floorplan.odb $(addprefix $(TOP_FLOW)/,tree.tcl trunk.tcl trunk_estimate.tcl)
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_OPENROAD) $(TOP_FLOW)/trunk_estimate.tcl > $(TOP_BUILD)/logs/trunk.log
	@cat $@
