SIGNOFF_OUT := build/signoff

.PHONY: signoff-tile signoff-top own-checks

# the tile's layout and views, then its signoff run
signoff-tile: tile-final tile-gds tile-views
	signoff run signoff/sdm_tile.toml -j $(THREADS) --out $(SIGNOFF_OUT)/sdm_tile

# the top on the tile's views
signoff-top: top-final top-gds
	signoff run signoff/sinopia_sdm.toml -j $(THREADS) --out $(SIGNOFF_OUT)/sinopia_sdm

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
