SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff-tile signoff-top own-checks

# a level's signoff run records its figures in runs/signoff.csv. it is repeated only when the content
# of what it reads changes (sources, databases, views, the command's version), and a run of the
# same content counts as done only after SIGNOFF PASS; the benches read their stimulus from build/cases
SIGNOFF_SOURCES = $(shell git ls-files rtl tb tests model models constraints designs signoff)

define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@{ sha256sum $(SIGNOFF_SOURCES) $(2); signoff --version; } > $(SIGNOFF_OUT)/$(1).inputs
	@if cmp -s $(SIGNOFF_OUT)/$(1).inputs $(SIGNOFF_OUT)/$(1).passed; then \
	  echo "$(1): a signoff run of the same content passed before, $(SIGNOFF_OUT)/$(1)/report.json"; \
	else \
	  set -o pipefail; rm -f $(SIGNOFF_OUT)/$(1).passed; \
	  signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/$(1) | tee $(SIGNOFF_OUT)/$(1).log; \
	  if tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q "^SIGNOFF PASS"; then cp $(SIGNOFF_OUT)/$(1).inputs $(SIGNOFF_OUT)/$(1).passed; fi; \
	fi
endef

# the tile's layout and views, then its signoff run
signoff-tile: tile-final tile-gds tile-views cases
	$(call signoff_level,sdm_tile,$(TILE_BUILD)/synth.v $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds)

# the top on the tile's views
signoff-top: top-final top-gds cases
	$(call signoff_level,sinopia_sdm,$(TOP_BUILD)/synth.v $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds \
	  $(addprefix $(TILE_VIEWS)/sdm_tile,.lef .gds _ss.lib _tt.lib _ff.lib))

# the project's own checks: scan shift, four-state reset, flat timing, clock tree, cells
own-checks: scan-check xcheck checks

# every level from a clean checkout to GDS, both signoff runs, the own checks and the hand-off views;
# each part runs even when an earlier one fails, and the target fails if any did
signoff:
	@status=0; \
	for target in signoff-tile signoff-top own-checks handoff; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status
