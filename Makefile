# Sinopia-SDM build
# Stages write databases under build/; each stage reruns when the content of its inputs changes.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all test cases bench tile top signoff signoff-tile signoff-top early ci clean help
all: tile-place top-place

-include tb/bench.mk
-include flow/tile_bench.mk
-include flow/tile.mk
-include flow/top.mk
-include flow/signoff.mk
-include flow/check/check.mk
-include flow/handoff.mk
-include tests/scan/scan.mk
-include tests/xcheck/xcheck.mk

help:
	@echo "make test       CI checks (lock, design, bench, mutants, tile placement, early, floorplan)"
	@echo "make cases      stimulus and expected outputs from the reference model"
	@echo "make tile-bench the bench of the tile alone, with the runs that its signoff configuration lists"
	@echo "make tile-place tile through placement; make top-place likewise"
	@echo "make signoff    every level from a clean checkout to GDS, then signoff, the own checks and the hand-off"
	@echo "make handoff    views of both levels for the chip team from the signed-off databases, in build/handoff"
	@echo "make handoff-doc  the generated tables of doc/integration.rst and doc/release.rst, from the same run"

test:
	bash .ci/run

clean:
	rm -rf build/*
