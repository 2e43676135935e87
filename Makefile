.DEFAULT_GOAL := help
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/common/flow.mk
include flow/xattn_tile/tile.mk
include flow/xattn_top/top.mk
-include mk/*.mk

.PHONY: help ci
help:
	@echo "ci model tile-bench tile-lanes32 topbench tile-synth tile-floorplan tile-gplace tile-place tile-abstract tile-cts tile-groute tile-route tile-final tile-gds tile-views tile-picture tile-count tile-ci top-synth top-floorplan top-place top-groute top-early"

# CI
# The checks that every landing runs, from a clean checkout. With three jobs
# (.ci/run), the top's sign-off run, the tile flow to global placement and the
# short checks run side by side, and the cores below keep CI to 8 tools at
# once. Each early sign-off run starts six timing sessions, so the early runs
# wait for the three lanes and go one at a time.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_TOP_CORES ?= 4
CI_TILE_CORES ?= 2

.PHONY: ci ci-model ci-signoff-tile ci-signoff-top ci-checks ci-tile-gplace ci-top-synth ci-flow
ci: ci-signoff-top ci-tile-gplace ci-checks .WAIT ci-flow
	@echo "ci: every check passed"

ci-checks: ci-model .WAIT ci-signoff-tile .WAIT tile-lanes32 .WAIT x-check .WAIT top-mutant-probe .WAIT ci-top-synth

# FLOW LANES
# ORFS runs its stage goals side by side under a parallel make, so each flow
# make is given one job of its own.
ci-tile-gplace:
	$(MAKE) --no-print-directory -j1 tile-gplace

ci-top-synth:
	$(MAKE) --no-print-directory -j1 top-synth

ci-flow:
	$(MAKE) --no-print-directory -j1 tile-ci top-early

ci-model: model-test
	python3 model/gen_vectors.py --check
	python3 model/gen_top_cases.py --check

ci-signoff-tile:
	signoff run signoff/xattn_tile.toml --only $(SIGNOFF_CHECKS) -j $(CI_TILE_CORES) --out build/signoff/xattn_tile.ci

ci-signoff-top:
	signoff run signoff/xattn_top.toml --only $(SIGNOFF_CHECKS) -j $(CI_TOP_CORES) --out build/signoff/xattn_top.ci
