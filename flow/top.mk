TOP_BUILD := build/sinopia_sdm
TOP_FLOW := flow/sinopia_sdm
TOP_THREADS ?= 4
# detailed routing repeats exactly only at one thread count
TOP_ROUTE_THREADS ?= 11
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_RTL ?= rtl/common/sdm_pkg.sv $(filter-out %/sdm_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/ctrl/*.sv) rtl/sinopia_sdm.sv models/fakeregfile_64x64.v $(wildcard rtl/tile/*.sv)

# the tile's hand-off views from its routed database; early views from its placed database serve CI
TILE_VIEWS ?= $(TILE_BUILD)/views
EARLY_VIEWS := $(TOP_BUILD)/early_views
TOP_SDC := constraints/sinopia_sdm.func.sdc

TOP_ENV = FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS)
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)

# as in the tile, each stage reruns when the content of its inputs changes (flow/tile.mk, tile_hash),
# not their dates: a stage's hash file lists its inputs' checksums, settings and tools. The tile's
# views stay prerequisites, so that make builds them first
TOP_LIBRARY := flow/lib/asap7.tcl flow/lib/stage.tcl $(TOP_FLOW)/setup.tcl
TOP_TIMING = $(TOP_LIBRARY) $(TOP_SDC) $(TILE_VIEWS)/sdm_tile_ss.lib $(TILE_VIEWS)/sdm_tile_ff.lib
define top_hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@sha256sum $(1) > $@.new && echo '$(2) | $(TILE_TOOLS)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: top-early-views top-synth top-floorplan top-place top-trunk top-cts top-groute top-route top-eco top-final top-gds

# early abstract: LEF and one Liberty view per corner, each from its own session
top-early-views: $(EARLY_VIEWS)/sdm_tile.lef $(EARLY_VIEWS)/sdm_tile_ss.lib $(EARLY_VIEWS)/sdm_tile_ff.lib

$(EARLY_VIEWS)/sdm_tile.lef.hash: $(TILE_BUILD)/place.odb FORCE
	@mkdir -p $(EARLY_VIEWS)
	$(call top_hash,$(TILE_BUILD)/place.odb $(TOP_FLOW)/abstract.tcl flow/lib/asap7.tcl)

$(EARLY_VIEWS)/sdm_tile.lef: $(EARLY_VIEWS)/sdm_tile.lef.hash
	TILE_ODB=$(TILE_BUILD)/place.odb VIEWS=$(EARLY_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(TOP_BUILD)/logs/abstract.log

$(EARLY_VIEWS)/sdm_tile_%.lib.hash: $(TILE_BUILD)/place.odb FORCE
	@mkdir -p $(EARLY_VIEWS)
	$(call top_hash,$(TILE_BUILD)/place.odb $(TOP_FLOW)/timing_model.tcl flow/lib/asap7.tcl constraints/sdm_tile.func.sdc,corner $*)

.PRECIOUS: $(EARLY_VIEWS)/sdm_tile_%.lib.hash
$(EARLY_VIEWS)/sdm_tile_%.lib: $(EARLY_VIEWS)/sdm_tile_%.lib.hash
	TILE_ODB=$(TILE_BUILD)/place.odb VIEWS=$(EARLY_VIEWS) CORNER=$(shell echo $* | tr a-z A-Z) $(TOP_OPENROAD) $(TOP_FLOW)/timing_model.tcl > $(TOP_BUILD)/logs/timing_model_$*.log

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.hash: $(TILE_VIEWS)/sdm_tile_ss.lib FORCE
	$(call top_hash,$(TOP_RTL) $(TILE_VIEWS)/sdm_tile_ss.lib $(TOP_FLOW)/synth.tcl flow/lib/asap7.tcl)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	$(TOP_ENV) CLOCK_PERIOD=941 RTL_FILES="$(TOP_RTL)" \
	  SRAM_LIB=$(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib TILE_LIB=$(TILE_VIEWS)/sdm_tile_ss.lib \
	  yosys -q -l $(TOP_BUILD)/logs/synth.log -c $(TOP_FLOW)/synth.tcl
	@grep -A3 "Chip area" $(TOP_BUILD)/synth_stat.txt | head -3

top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v $(TILE_VIEWS)/sdm_tile.lef $(TILE_VIEWS)/sdm_tile_ff.lib FORCE
	$(call top_hash,$(TOP_BUILD)/synth.v $(TILE_VIEWS)/sdm_tile.lef flow/lib/scan.tcl \
	  $(addprefix $(TOP_FLOW)/,floorplan.tcl taps.tcl pins.tcl pdn.tcl) $(TOP_TIMING),threads $(TOP_THREADS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log
	@grep "^floorplan:\|^taps:" $(TOP_BUILD)/logs/floorplan.log

top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan.odb FORCE
	$(call top_hash,$(TOP_BUILD)/floorplan.odb flow/lib/scan.tcl \
	  $(addprefix $(TOP_FLOW)/,place.tcl scan.tcl repairs.tcl tree.tcl broadcast.tcl) $(TOP_TIMING),threads $(TOP_THREADS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/place.log
	@grep "^place:" $(TOP_BUILD)/logs/place.log

# the control section's registers in their area and the tiles placed, on the placed top
.PHONY: top-check
top-check: $(TOP_BUILD)/place.odb
	CHECK_DB=$(TOP_BUILD)/place.odb openroad -no_init -exit flow/check_floorplan.tcl

# clock trunk from the south port to every tile clock pin, timed at SS and FF
top-trunk: $(TOP_BUILD)/reports/trunk.rpt

$(TOP_BUILD)/trunk.hash: $(TOP_BUILD)/floorplan.odb FORCE
	$(call top_hash,$(TOP_BUILD)/floorplan.odb $(addprefix $(TOP_FLOW)/,tree.tcl trunk.tcl trunk_estimate.tcl) $(TOP_TIMING),threads $(TOP_THREADS))

$(TOP_BUILD)/reports/trunk.rpt: $(TOP_BUILD)/trunk.hash
	$(TOP_OPENROAD) $(TOP_FLOW)/trunk_estimate.tcl > $(TOP_BUILD)/logs/trunk.log
	@cat $@

top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.odb FORCE
	$(call top_hash,$(TOP_BUILD)/place.odb flow/sdm_tile/clock_tree.tcl \
	  $(addprefix $(TOP_FLOW)/,cts.tcl clock_repairs.tcl trunk.tcl tree.tcl) $(TOP_TIMING),threads $(TOP_THREADS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/logs/cts.log || { tail -20 $(TOP_BUILD)/logs/cts.log; exit 1; }
	@cat $(TOP_BUILD)/reports/cts.rpt | head -20

top-groute: $(TOP_BUILD)/groute.odb

$(TOP_BUILD)/groute.hash: $(TOP_BUILD)/cts.odb FORCE
	$(call top_hash,$(TOP_BUILD)/cts.odb $(addprefix $(TOP_FLOW)/,groute.tcl repairs.tcl tree.tcl) flow/lib/route.tcl $(TOP_TIMING),threads $(TOP_THREADS))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.hash
	$(TOP_OPENROAD) $(TOP_FLOW)/groute.tcl > $(TOP_BUILD)/logs/groute.log || { tail -20 $(TOP_BUILD)/logs/groute.log; exit 1; }
	@cat $(TOP_BUILD)/reports/groute.rpt | grep -v "^ "

top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/groute.odb FORCE
	$(call top_hash,$(TOP_BUILD)/groute.odb $(TOP_FLOW)/droute.tcl flow/lib/route.tcl $(TOP_LIBRARY),threads $(TOP_ROUTE_THREADS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW)/droute.tcl > $(TOP_BUILD)/logs/droute.log \
	  || { tail -20 $(TOP_BUILD)/logs/droute.log; exit 1; }
	@cat $(TOP_BUILD)/reports/route.rpt

# edits on the routed database (cells outside the core's rows moved in, long scan returns
# repeated), routed again; not yet in the chain to the final database,
# since its detailed route reworks the whole top at the pace of a first route
top-eco: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/route.odb FORCE
	$(call top_hash,$(TOP_BUILD)/route.odb $(addprefix $(TOP_FLOW)/,eco.tcl repairs.tcl tree.tcl) flow/lib/route.tcl $(TOP_TIMING),threads $(TOP_ROUTE_THREADS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/eco.log \
	  || { tail -20 $(TOP_BUILD)/logs/eco.log; exit 1; }
	@cat $(TOP_BUILD)/reports/eco.rpt

top-final: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/route.odb FORCE
	$(call top_hash,$(TOP_BUILD)/route.odb $(TOP_FLOW)/final.tcl $(TOP_TIMING),threads $(TOP_THREADS))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.hash
	$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/logs/final.log || { tail -20 $(TOP_BUILD)/logs/final.log; exit 1; }

# the srams' kit view has no layout, so their cells stay empty in the stream
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/final.odb $(TILE_VIEWS)/sdm_tile.gds FORCE
	$(call top_hash,$(TOP_BUILD)/final.def $(TILE_VIEWS)/sdm_tile.gds $(TILE_VIEWS)/sdm_tile.lef flow/lib/stream.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.hash
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd def=$(TOP_BUILD)/final.def -rd top=sinopia_sdm \
	  -rd lefs="$(abspath $(STREAM_LEFS) $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(TILE_VIEWS)/sdm_tile.lef)" \
	  -rd gds="$(STREAM_GDS) $(abspath $(TILE_VIEWS)/sdm_tile.gds)" -rd empty='^fakeregfile' -rd out=$@ > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

# pictures of the routed top for the run records: the whole column, and the control section with tile 0
TOP_PICTURE_LEFS = $(STREAM_LEFS) $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(TILE_VIEWS)/sdm_tile.lef
.PHONY: top-pictures
top-pictures: $(TOP_BUILD)/final.odb
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd def=$(TOP_BUILD)/final.def -rd lefs="$(abspath $(TOP_PICTURE_LEFS))" \
	  -rd width=400 -rd out=runs/sinopia_sdm_route.png
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd def=$(TOP_BUILD)/final.def -rd lefs="$(abspath $(TOP_PICTURE_LEFS))" \
	  -rd width=1200 -rd box="0 0 161.082 125" -rd out=runs/sinopia_sdm_control.png
