TOP_VARIANT ?= base
TOP_RTL_DIR ?= $(CURDIR)/rtl
TOP_RESULTS = $(call results_dir,xattn_top,$(TOP_VARIANT))
TOP_REPORTS = $(call reports_dir,xattn_top,$(TOP_VARIANT))
TOP_STAMPS = $(call stamps_dir,xattn_top,$(TOP_VARIANT))
TOP_PLACEHOLDER = $(WORK_HOME)/xattn_top_placeholder

# The routed tile's views replace the placed abstract, and that the
# placeholder, as soon as each is written.
TOP_TILE_VIEWS ?= $(firstword $(foreach views,$(TILE_VIEWS) $(TILE_ABSTRACT),$(if $(wildcard $(views)/xattn_tile.lef),$(views))) $(TOP_PLACEHOLDER))
TOP_TILE_GDS = $(TILE_RESULTS)/6_final.gds
TOP_TILE_IDEAL_VIEWS ?= $(if $(wildcard $(TILE_ABSTRACT)/xattn_tile_slow.lib),$(TILE_ABSTRACT),$(TOP_TILE_VIEWS))
TOP_ORFS = $(call orfs,xattn_top,$(TOP_VARIANT),$(1),TOP_RTL_DIR=$(TOP_RTL_DIR) TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_IDEAL_VIEWS=$(TOP_TILE_IDEAL_VIEWS))

TOP_RTL = $(addprefix $(TOP_RTL_DIR)/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/xattn_top.json"))["files"]))')))
TOP_SETTINGS = flow/xattn_top/config.mk flow/xattn_top/xattn_top.sdc
TOP_KEYS = -- DONT_USE_CELLS=$(DONT_USE_CELLS) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	TILE_IDEAL_VIEWS=$(TOP_TILE_IDEAL_VIEWS)

# TILE PLACEHOLDER
$(TOP_PLACEHOLDER)/xattn_tile.lef: flow/xattn_top/tile_placeholder.py flow/xattn_top/tile_pin_order.csv rtl/xattn_tile.sv rtl/xattn_pkg.sv
	python3 flow/xattn_top/tile_placeholder.py --out $(TOP_PLACEHOLDER)

# SYNTHESIS
$(TOP_STAMPS)/synth.hash: $(TOP_TILE_VIEWS)/xattn_tile.lef FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SETTINGS) $(TOP_TILE_VIEWS)/xattn_tile.lef $(TOP_KEYS)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(call TOP_ORFS,do-yosys-canonicalize do-yosys do-1_synth)
	cp $< $@

# FLOORPLAN
TOP_FLOORPLAN_INPUTS = flow/xattn_top/outline.py flow/xattn_top/macros.tcl flow/xattn_top/tapcell.tcl \
	flow/xattn_top/pins.tcl flow/xattn_top/pdn.tcl flow/xattn_top/scan_swap.tcl

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.done FORCE
	@$(STAMP) $@ $< $(TOP_FLOORPLAN_INPUTS) $(TOP_SETTINGS) $(TOP_KEYS)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	$(call TOP_ORFS,do-floorplan)
	cp $< $@

# GLOBAL PLACEMENT
$(TOP_STAMPS)/gplace.hash: $(TOP_STAMPS)/floorplan.done FORCE
	@$(STAMP) $@ $< flow/xattn_top/gplace_pre.tcl flow/xattn_top/port_buffers.tcl flow/xattn_top/select_copies.tcl flow/xattn_top/collector_packs.tcl \
	  flow/xattn_top/row_registers.tcl \
	  flow/xattn_top/scan_stitch.tcl $(TOP_SETTINGS) \
	  $(TOP_TILE_IDEAL_VIEWS)/xattn_tile_slow.lib $(TOP_TILE_IDEAL_VIEWS)/xattn_tile_fast.lib $(TOP_KEYS)

$(TOP_STAMPS)/gplace.done: $(TOP_STAMPS)/gplace.hash
	$(call TOP_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $< $@

# PLACEMENT AND REPAIR
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/gplace.done FORCE
	@$(STAMP) $@ $< flow/xattn_top/place.tcl $(TOP_SETTINGS) $(TOP_KEYS)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	$(call TOP_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $< $@

# STAGES AFTER PLACEMENT
# These read backend.mk for their settings and run on 12 threads.
TOP_BACKEND_CORES = 12
TOP_BACKEND_ORFS = $(call orfs,xattn_top,$(TOP_VARIANT),$(1),TOP_RTL_DIR=$(TOP_RTL_DIR) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	TILE_IDEAL_VIEWS=$(TOP_TILE_IDEAL_VIEWS) TILE_GDS=$(TOP_TILE_GDS) DESIGN_CONFIG=$(CURDIR)/flow/xattn_top/backend.mk NUM_CORES=$(TOP_BACKEND_CORES) $(2))
TOP_BACKEND_KEYS = -- DONT_USE_CELLS=$(DONT_USE_CELLS) NUM_CORES=$(TOP_BACKEND_CORES) FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TOP_TILE_VIEWS)

# CLOCK TREE
$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.done FORCE
	@$(STAMP) $@ $< flow/xattn_top/backend.mk flow/xattn_top/cts.mk flow/xattn_top/cts_pre.tcl flow/xattn_top/cts.tcl flow/common/port_nets.tcl flow/xattn_top/clock_tree.tcl flow/xattn_top/row_buses.tcl \
	  $(TOP_SETTINGS) $(TOP_TILE_VIEWS)/xattn_tile_slow.lib $(TOP_TILE_VIEWS)/xattn_tile_fast.lib $(TOP_BACKEND_KEYS)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash
	$(call TOP_BACKEND_ORFS,do-4_1_cts do-4_cts)
	cp $< $@

# GLOBAL ROUTE
# The first session routes and balances the clock on the route, the second
# routes again and repairs setup.
$(TOP_STAMPS)/groute.hash: $(TOP_STAMPS)/cts.done FORCE
	@$(STAMP) $@ $< flow/xattn_top/route.mk flow/xattn_top/groute.tcl flow/xattn_top/groute_pre.tcl \
	  flow/xattn_top/groute_balance.tcl flow/xattn_top/groute_repair.tcl flow/xattn_top/row_repeaters.tcl \
	  flow/xattn_top/groute_report.tcl $(TOP_BACKEND_KEYS)

$(TOP_STAMPS)/groute.done: $(TOP_STAMPS)/groute.hash
	$(call TOP_BACKEND_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/xattn_top/groute.tcl RUN_LOG_NAME_STEM=5_0_grt_balance)
	$(call TOP_BACKEND_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/xattn_top/groute_repair.tcl RUN_LOG_NAME_STEM=5_1_grt)
	cp $< $@

# DETAILED ROUTE
# The router stops after a bounded number of passes, so that a congested
# route still ends with a database whose markers sign-off can count. On the
# first pass its first iteration took 86 minutes on 8 threads and left
# 10,864 markers, 717 of them shorts that LVS then found.
TOP_ROUTE_PASSES = 4

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/groute.done FORCE
	@$(STAMP) $@ $< flow/xattn_top/route.mk $(TOP_BACKEND_KEYS) TOP_ROUTE_PASSES=$(TOP_ROUTE_PASSES)

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	$(call TOP_BACKEND_ORFS,do-5_2_route,DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES))
	cp $< $@

# FILL AND FINAL REPORT
$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/route.done FORCE
	@$(STAMP) $@ $< flow/xattn_top/final.mk flow/xattn_top/final_rc.tcl flow/xattn_top/final_report.tcl $(TOP_BACKEND_KEYS)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash
	$(call TOP_BACKEND_ORFS,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $< $@

# GDS
# The tile's own GDS replaces its abstract in the stream.
$(TOP_STAMPS)/gds.hash: $(TOP_STAMPS)/final.done FORCE
	@$(STAMP) $@ $< $(TOP_TILE_GDS) $(TOP_BACKEND_KEYS)

$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.hash
	$(call TOP_BACKEND_ORFS,do-gds)
	cp $< $@

.PHONY: top-synth top-floorplan top-gplace top-place top-cts top-groute top-route top-final top-gds top-early top-picture
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-gplace: $(TOP_STAMPS)/gplace.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-groute: $(TOP_STAMPS)/groute.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top-gds: $(TOP_STAMPS)/gds.done

# The early run reads the views that synthesis read.
top-early: top-synth
	signoff run signoff/xattn_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=$(TOP_TILE_VIEWS) --out build/signoff/xattn_top.early

# CHECKS
# The floorplan and scan target check reads the legalized placement, since
# global placement leaves cells across the keep-outs that legalization moves.
# Sign-off runs it again on the routed ECO's database.
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb

.PHONY: top-check-floorplan top-cut
top-check-floorplan: top-place
	python3 scripts/check_floorplan.py --level top --odb $(TOP_CHECK_ODB) --config flow/xattn_top/config.mk

top-cut: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) -no_init -no_splash -exit flow/xattn_top/spine_cut.tcl

# PICTURE
top-picture: top-place
	ODB=$(TOP_RESULTS)/3_place.odb PICTURE=$(CURDIR)/runs/xattn_top_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/xattn_top/picture.tcl

# The routed top's signal wires over M4 to M7, reduced to a small PNG
.PHONY: top-picture-routed
top-picture-routed: top-gds
	mkdir -p build/pictures
	ODB=$(TOP_RESULTS)/6_final.odb PICTURE=$(CURDIR)/build/pictures/xattn_top_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/xattn_top/picture_routed.tcl
	magick build/pictures/xattn_top_routed.png -resize 1280x -colors 64 PNG8:runs/xattn_top_routed.png

# POWER SOURCES
# Sign-off feeds the top's IR drop run at bump points on the M9 straps,
# which the grid lays at floorplan, so the list is written from that stage.
.PHONY: top-power-sources
top-power-sources: top-floorplan
	$(OPENROAD) -no_init -no_splash -python -exit scripts/power_sources.py \
	  --odb $(TOP_RESULTS)/2_floorplan.odb --out signoff/xattn_top.sources.toml
