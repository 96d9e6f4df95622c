TILE_BUILD := build/sdm_tile
TILE_JSON := designs/sdm_tile.json
TILE_THREADS := $(if $(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),8,$(THREADS))
TILE_PYTHON ?= python3

# rtl from the design file, else every file of the tile and the common wrappers
ifeq ($(origin TILE_FILES),undefined)
ifneq ($(wildcard $(TILE_JSON)),)
TILE_FILES := $(shell $(TILE_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
TILE_INCLUDES := $(shell $(TILE_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(TILE_JSON))
else
TILE_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
endif
endif

# the partial sums from the neighbor arrive 250 ps into the 941 ps cycle, so their adders are mapped for 560 ps
TILE_MODULE_DELAYS := sdm_tile_partial_sum 560

TILE_LIBRARY := flow/lib/asap7.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/sdm_tile/setup.tcl
TILE_TOOLS = $(FLOW_HOME) $(shell yosys -V) $(shell openroad -version)

# a hash file is rewritten only when the content of the stage's inputs changes, so stages rerun on content, not dates
define tile_hash
	@mkdir -p $(TILE_BUILD)/logs
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# a lock keeps two makes in one work tree from writing a stage at once
define tile_openroad
	flock $(TILE_BUILD)/stage.lock openroad -threads $(TILE_THREADS) -no_init -exit $(1) > $(TILE_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: tile-synth tile-floorplan tile-place tile-check FORCE
tile-synth: $(TILE_BUILD)/synth.odb
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/place.odb
FORCE:

$(TILE_BUILD)/netlist.hash: FORCE
	$(call tile_hash,$(TILE_FILES) flow/synth/synth.tcl flow/lib/asap7.tcl,$(TILE_FILES) | $(TILE_INCLUDES) | $(TILE_MODULE_DELAYS) | $(TILE_TOOLS))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/netlist.hash
	flock $(TILE_BUILD)/stage.lock env SYNTH_TOP=sdm_tile SYNTH_FILES="$(TILE_FILES)" SYNTH_INCLUDES="$(TILE_INCLUDES)" SYNTH_MODULE_DELAYS="$(TILE_MODULE_DELAYS)" SYNTH_BUILD=$(TILE_BUILD) SYNTH_PERIOD_PS=941 \
	  yosys -c flow/synth/synth.tcl > $(TILE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/synth.log; exit 1; }

$(TILE_BUILD)/synth.hash: $(TILE_BUILD)/synth.v FORCE
	$(call tile_hash,$(TILE_BUILD)/synth.v flow/sdm_tile/link.tcl $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/synth.odb: $(TILE_BUILD)/synth.hash
	$(call tile_openroad,flow/sdm_tile/link.tcl,link)
	@cat $(TILE_BUILD)/synth.rpt

$(TILE_BUILD)/floorplan.hash: $(TILE_BUILD)/synth.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/synth.odb flow/sdm_tile/floorplan.tcl flow/sdm_tile/pdn.tcl flow/sdm_tile/pins.tcl constraints/sdm_tile.func.sdc $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.hash
	$(call tile_openroad,flow/sdm_tile/floorplan.tcl,floorplan)
	@cat $(TILE_BUILD)/floorplan.rpt

$(TILE_BUILD)/place.hash: $(TILE_BUILD)/floorplan.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/floorplan.odb flow/sdm_tile/place.tcl constraints/sdm_tile.func.sdc $(TILE_LIBRARY),$(TILE_TOOLS) threads $(TILE_THREADS))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.hash
	$(call tile_openroad,flow/sdm_tile/place.tcl,place)
	@sed -n "1,/^Startpoint/p" $(TILE_BUILD)/place.rpt | head -n -1

tile-check: $(TILE_BUILD)/place.odb
	CHECK_DB=$(TILE_BUILD)/place.odb openroad -no_init -exit flow/check_floorplan.tcl

# clock tree and routing take a thread count of their own, so that they can share the machine without placing again
TILE_ROUTE_THREADS ?= $(TILE_THREADS)

define tile_openroad_route
	flock $(TILE_BUILD)/stage.lock openroad -threads $(TILE_ROUTE_THREADS) -no_init -exit $(1) > $(TILE_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: tile-cts tile-route
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/groute.odb

$(TILE_BUILD)/cts.hash: $(TILE_BUILD)/place.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/place.odb flow/sdm_tile/cts.tcl flow/sdm_tile/clock_tree.tcl flow/sdm_tile/arrival.tcl constraints/sdm_tile.func.sdc $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.hash
	$(call tile_openroad_route,flow/sdm_tile/cts.tcl,cts)
	@sed -n "1,/^Startpoint/p" $(TILE_BUILD)/cts.rpt | head -n -1

$(TILE_BUILD)/groute.hash: $(TILE_BUILD)/cts.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/cts.odb flow/sdm_tile/route.tcl constraints/sdm_tile.func.sdc $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/groute.odb: $(TILE_BUILD)/groute.hash
	$(call tile_openroad_route,flow/sdm_tile/route.tcl,route)
	@sed -n "1,/^Startpoint/p" $(TILE_BUILD)/groute.rpt | head -n -1

.PHONY: tile-droute tile-eco tile-timing-eco tile-final tile-views tile-gds
tile-droute: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-timing-eco: $(TILE_BUILD)/timing_eco.odb
tile-final: $(TILE_BUILD)/final.odb
tile-views: $(addprefix $(TILE_BUILD)/views/sdm_tile,.lef .v .spef .gds _ss.lib _tt.lib _ff.lib)
tile-gds: $(TILE_BUILD)/final.gds

$(TILE_BUILD)/route.hash: $(TILE_BUILD)/groute.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/groute.odb flow/sdm_tile/droute.tcl flow/lib/route.tcl $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.hash
	$(call tile_openroad_route,flow/sdm_tile/droute.tcl,droute)
	@cat $(TILE_BUILD)/route.rpt

# port buffers by ECO on the routed database
$(TILE_BUILD)/eco.hash: $(TILE_BUILD)/route.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/route.odb flow/sdm_tile/eco.tcl flow/lib/route.tcl $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.hash
	$(call tile_openroad_route,flow/sdm_tile/eco.tcl,eco)
	@cat $(TILE_BUILD)/eco.rpt

# setup and hold repaired on extracted wires, the changed nets routed again
$(TILE_BUILD)/timing_eco.hash: $(TILE_BUILD)/eco.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/eco.odb flow/sdm_tile/timing_eco.tcl flow/lib/extract.tcl flow/lib/route.tcl constraints/sdm_tile.func.sdc $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/timing_eco.odb: $(TILE_BUILD)/timing_eco.hash
	$(call tile_openroad_route,flow/sdm_tile/timing_eco.tcl,timing_eco)
	@cat $(TILE_BUILD)/timing_eco.rpt

$(TILE_BUILD)/final.hash: $(TILE_BUILD)/timing_eco.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/timing_eco.odb flow/sdm_tile/final.tcl flow/sdm_tile/arrival.tcl constraints/sdm_tile.func.sdc constraints/sdm_tile.shift.sdc $(TILE_LIBRARY),$(TILE_TOOLS))

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/views/sdm_tile.lef $(TILE_BUILD)/views/sdm_tile.v $(TILE_BUILD)/views/sdm_tile.spef &: $(TILE_BUILD)/final.hash
	$(call tile_openroad_route,flow/sdm_tile/final.tcl,final)
	@sed -n "1,/^Startpoint/p" $(TILE_BUILD)/final.rpt | head -n -1

# one session a corner, from the extracted database
$(TILE_BUILD)/views/sdm_tile_%.lib.hash: $(TILE_BUILD)/final.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/final.odb flow/sdm_tile/views.tcl constraints/sdm_tile.func.sdc $(TILE_LIBRARY),corner $* | $(TILE_TOOLS))

.PRECIOUS: $(TILE_BUILD)/views/sdm_tile_%.lib.hash
$(TILE_BUILD)/views/sdm_tile_%.lib: $(TILE_BUILD)/views/sdm_tile_%.lib.hash
	CORNER=$(shell echo $* | tr a-z A-Z) openroad -threads 1 -no_init -exit flow/sdm_tile/views.tcl > $(TILE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/views_$*.log; exit 1; }

# layout: the routed DEF with the cells' own layouts
KLAYOUT ?= klayout
STREAM_LEFS = $(call asap7_files,lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_L_1x_220121a.lef lef/asap7sc7p5t_28_R_1x_220121a.lef lef/asap7sc7p5t_28_SL_1x_220121a.lef)
STREAM_GDS = $(call asap7_files,gds/asap7sc7p5t_28_L_220121a.gds gds/asap7sc7p5t_28_R_220121a.gds gds/asap7sc7p5t_28_SL_220121a.gds)
asap7_files = $(addprefix $(FLOW_HOME)/platforms/asap7/,$(1))

$(TILE_BUILD)/gds.hash: $(TILE_BUILD)/final.odb FORCE
	$(call tile_hash,$(TILE_BUILD)/final.def flow/lib/stream.py,$(STREAM_LEFS) $(STREAM_GDS) | $(TILE_TOOLS))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.hash
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def=$(TILE_BUILD)/final.def -rd top=sdm_tile \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$@ > $(TILE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_BUILD)/logs/gds.log

$(TILE_BUILD)/views/sdm_tile.gds: $(TILE_BUILD)/final.gds
	cp $< $@
