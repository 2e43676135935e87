# ROUTED ECO
# Setup, hold, slew and capacitance are repaired on the routed database with
# its own extraction, and the database is routed again. At the top
# the clock branches are balanced once more on that extraction first. The
# result is a flow variant of its own (6_eco.odb), whose final stage extracts
# and reports it like any other, so the routed database stays as it is.
ECO_SCRIPT = flow/common/eco_route.tcl

# Leftover hold endpoints get this cell. The flow's dont-use list bars the HB
# delay cells, and insert_buffer takes the cell as named.
ECO_DELAY_CELL ?= HB1xp67_ASAP7_75t_R

# TOP
TOP_ECO_VARIANT ?= $(TOP_VARIANT)_eco
TOP_ECO_WORK ?= $(WORK_HOME)
TOP_ECO_INPUT ?= $(TOP_RESULTS)
TOP_ECO_INPUT_STAMP ?= $(TOP_STAMPS)/final.done
TOP_ECO_CORES ?= $(TOP_BACKEND_CORES)
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/xattn_top/$(TOP_ECO_VARIANT)
TOP_ECO_STAMPS = $(TOP_ECO_WORK)/stamps/xattn_top/$(TOP_ECO_VARIANT)
TOP_ECO_SETTINGS = WORK_HOME=$(TOP_ECO_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) NUM_CORES=$(TOP_ECO_CORES) \
	HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN)
TOP_ECO_ORFS = $(call TOP_BACKEND_ORFS,$(1),$(TOP_ECO_SETTINGS) $(2))

# The ECO routes every net again, and the flow's own route of the eighteenth
# pass still left 104 markers after its five passes (618 after the fourth),
# so the ECO's router gets more passes. The late passes work on few markers
# and took under two minutes each there. On the twenty-sixth pass the router
# reached 95 markers after its eighth pass (iteration 7), and its ninth, the
# router's guide-tiles iteration, grew the session from about 38 to 49 GB and
# was killed for memory on this 47 GB machine, so the ECO stops after the
# eighth pass.
TOP_ECO_ROUTE_PASSES = 7
TOP_ECO_RUN = RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
	ECO_ODB=$(TOP_ECO_INPUT)/6_final.odb ECO_SPEF=$(TOP_ECO_INPUT)/6_final.spef \
	ECO_SDC=$(CURDIR)/flow/xattn_top/xattn_top.sdc ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	ECO_SLEW_FREE_PORTS=test_mode ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) \
	ECO_CLOCK_BALANCE=$(CURDIR)/flow/xattn_top/groute_balance.tcl \
	ECO_ROUTE_LAYERS_TCL=$(CURDIR)/flow/xattn_top/groute_pre.tcl

$(TOP_ECO_STAMPS)/eco.hash: $(TOP_ECO_INPUT_STAMP) FORCE
	@$(STAMP) $@ $< $(ECO_SCRIPT) flow/common/port_nets.tcl flow/xattn_top/xattn_top.sdc flow/xattn_top/backend.mk flow/xattn_top/route.mk \
	  flow/xattn_top/groute_balance.tcl flow/xattn_top/groute_pre.tcl \
	  flow/xattn_top/final.mk flow/xattn_top/final_rc.tcl flow/xattn_top/final_report.tcl \
	  $(TOP_BACKEND_KEYS) $(TOP_ECO_SETTINGS) $(TOP_ECO_RUN)

# The repair and route write 6_eco.odb, a stage of its own, so that a run
# stopped in the report below starts again from that database.
$(TOP_ECO_STAMPS)/route.done: $(TOP_ECO_STAMPS)/eco.hash
	$(call TOP_ECO_ORFS,run,$(TOP_ECO_RUN))
	cp $< $@

# The ECO database is handed to the flow's own final stage as its filled
# database, which extracts it and writes 6_final.*.
$(TOP_ECO_STAMPS)/eco.done: $(TOP_ECO_STAMPS)/route.done
	cp $(TOP_ECO_RESULTS)/6_eco.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_eco.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_eco.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(call TOP_ECO_ORFS,do-6_report)
	cp $< $@

$(TOP_ECO_STAMPS)/gds.hash: $(TOP_ECO_STAMPS)/eco.done FORCE
	@$(STAMP) $@ $< $(TOP_TILE_GDS) $(TOP_BACKEND_KEYS) $(TOP_ECO_SETTINGS)

$(TOP_ECO_STAMPS)/gds.done: $(TOP_ECO_STAMPS)/gds.hash
	$(call TOP_ECO_ORFS,do-gds)
	cp $< $@

# TILE
TILE_ECO_VARIANT ?= $(TILE_VARIANT)_eco
TILE_ECO_WORK ?= $(WORK_HOME)
TILE_ECO_INPUT ?= $(TILE_RESULTS)
TILE_ECO_INPUT_STAMP ?= $(TILE_STAMPS)/final.done
TILE_ECO_CORES ?= $(TILE_BACKEND_CORES)
TILE_ECO_HOLD_MARGIN ?= 15
TILE_ECO_RESULTS = $(TILE_ECO_WORK)/results/asap7/xattn_tile/$(TILE_ECO_VARIANT)
TILE_ECO_STAMPS = $(TILE_ECO_WORK)/stamps/xattn_tile/$(TILE_ECO_VARIANT)
TILE_ECO_SETTINGS = WORK_HOME=$(TILE_ECO_WORK) FLOW_VARIANT=$(TILE_ECO_VARIANT) NUM_CORES=$(TILE_ECO_CORES) \
	HOLD_SLACK_MARGIN=$(TILE_ECO_HOLD_MARGIN)
TILE_ECO_ORFS = $(call TILE_BACKEND_ORFS,$(1),$(TILE_ECO_SETTINGS) $(2))
TILE_ECO_RUN = RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
	ECO_ODB=$(TILE_ECO_INPUT)/6_final.odb ECO_SPEF=$(TILE_ECO_INPUT)/6_final.spef \
	ECO_SDC=$(CURDIR)/$(TILE_SDC) ECO_DELAY_CELL=$(ECO_DELAY_CELL)

$(TILE_ECO_STAMPS)/eco.hash: $(TILE_ECO_INPUT_STAMP) FORCE
	@$(STAMP) $@ $< $(ECO_SCRIPT) flow/common/port_nets.tcl $(TILE_SDC) flow/xattn_tile/backend.mk flow/xattn_tile/route.mk \
	  flow/xattn_tile/final.mk flow/xattn_tile/final_report.tcl flow/xattn_tile/timing_report.tcl \
	  $(TILE_BACKEND_KEYS) $(TILE_ECO_SETTINGS) $(TILE_ECO_RUN)

$(TILE_ECO_STAMPS)/route.done: $(TILE_ECO_STAMPS)/eco.hash
	$(call TILE_ECO_ORFS,run,$(TILE_ECO_RUN))
	cp $< $@

$(TILE_ECO_STAMPS)/eco.done: $(TILE_ECO_STAMPS)/route.done
	cp $(TILE_ECO_RESULTS)/6_eco.odb $(TILE_ECO_RESULTS)/6_1_fill.odb
	cp $(TILE_ECO_RESULTS)/6_eco.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_ECO_RESULTS)/6_eco.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(call TILE_ECO_ORFS,do-6_report)
	cp $< $@

$(TILE_ECO_STAMPS)/gds.hash: $(TILE_ECO_STAMPS)/eco.done FORCE
	@$(STAMP) $@ $< $(TILE_BACKEND_KEYS) $(TILE_ECO_SETTINGS)

$(TILE_ECO_STAMPS)/gds.done: $(TILE_ECO_STAMPS)/gds.hash
	$(call TILE_ECO_ORFS,do-gds)
	cp $< $@

# The top's final database, which sign-off, the hand-off views and the own
# checks read, is the ECO's.
TOP_FINAL = $(TOP_ECO_RESULTS)

.PHONY: top-eco top-eco-gds tile-eco tile-eco-gds
top-eco: $(TOP_ECO_STAMPS)/eco.done
top-eco-gds: $(TOP_ECO_STAMPS)/gds.done
tile-eco: $(TILE_ECO_STAMPS)/eco.done
tile-eco-gds: $(TILE_ECO_STAMPS)/gds.done
