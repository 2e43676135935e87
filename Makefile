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
# The checks that every landing runs, from a clean checkout.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-signoff-tile ci-signoff-top
ci: ci-model ci-signoff-tile ci-signoff-top tile-lanes32 x-check tile-ci top-early
	@echo "ci: every check passed"

ci-model: model-test
	python3 model/gen_vectors.py --check
	python3 model/gen_top_cases.py --check

ci-signoff-tile:
	signoff run signoff/xattn_tile.toml --only $(SIGNOFF_CHECKS) --out build/signoff/xattn_tile.ci

ci-signoff-top:
	signoff run signoff/xattn_top.toml --only $(SIGNOFF_CHECKS) --out build/signoff/xattn_top.ci
