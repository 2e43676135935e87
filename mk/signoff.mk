# WHOLE SIGN-OFF
# Every level is built from the checkout to GDS, then each sign-off run and
# each own check runs, and a failure of one does not stop the rest. The
# target fails when any of them failed, and a sign-off run that ends OPEN
# counts as run, not as passed, in the summary.
SIGNOFF_DIR   := build/signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_STEPS := handoff power signoff-tile signoff-top tile-scan-shift-final top-scan-shift x-check flat-timing check-targets \
	top-check-floorplan-final

.PHONY: signoff signoff-build signoff-tile signoff-top tile-scan-shift-final
signoff: signoff-build
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/make_$$step.log 2>&1; then \
	    echo "signoff: $$step ran"; \
	  else \
	    echo "signoff: $$step FAILED (see $(SIGNOFF_DIR)/make_$$step.log)"; status=1; \
	  fi; \
	  grep -h '^SIGNOFF ' $(SIGNOFF_DIR)/make_$$step.log || true; \
	done; \
	exit $$status

# The top reads the routed tile's views, which exist only once the tile is
# built, so each level is made by its own make run.
signoff-build:
	mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory tile-abstract tile-gds
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory top-eco-gds

signoff-tile:
	signoff run signoff/xattn_tile.toml --out $(SIGNOFF_DIR)/xattn_tile.full -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/xattn_top.toml --out $(SIGNOFF_DIR)/xattn_top.full -j $(SIGNOFF_JOBS)

tile-scan-shift-final:
	$(MAKE) --no-print-directory tile-scan-shift TILE_SCAN_ODB=$(TILE_RESULTS)/6_final.odb

# The top's floorplan and scan targets on the database that sign-off judges
.PHONY: top-check-floorplan-final
top-check-floorplan-final:
	python3 scripts/check_floorplan.py --level top --odb $(TOP_ECO_RESULTS)/6_final.odb --config flow/xattn_top/config.mk
