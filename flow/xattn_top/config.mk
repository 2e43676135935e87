export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW := $(PROJECT_ROOT)/flow/xattn_top
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = xattn_top
export DESIGN_NICKNAME = xattn_top
export PLATFORM = asap7

# TILE VIEWS
# The tile flow's abstract replaces the placeholder once it exists.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/xattn_top_placeholder
export TILE_LEF ?= $(TILE_VIEWS)/xattn_tile.lef

# Until the top's tree is built its clocks are ideal, so the tile is timed by
# the placed tile's views, whose arcs start at an ideal clock too. The routed
# tile's arcs carry its 225 ps of insertion, which with ideal top clocks made
# every tile output look that much late and every input that much early.
TILE_IDEAL_VIEWS ?= $(TILE_VIEWS)
export TILE_LIB_SLOW ?= $(TILE_IDEAL_VIEWS)/xattn_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_IDEAL_VIEWS)/xattn_tile_fast.lib

RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(RAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIBS) $(TILE_LIB_SLOW)
export GDS_ALLOW_EMPTY = fakeram.*|xattn_tile

# SYNTHESIS
TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
# The tile is read from its Liberty view alone. Its RTL would hand the black
# box its generate loop variables as parameters, which the Liberty cell lacks.
TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/xattn_top.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(TOP_RTL_DIR)/,$(filter-out xattn_tile.sv tile_%.sv,$(notdir $(TOP_FILES))))
export SDC_FILE = $(TOP_FLOW)/xattn_top.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_REPEATABLE_BUILD = 1

# Both corners carry the macros, so that repair sees their pins at each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_LIB_FAST)

# FLOORPLAN
export TOP_CHANNEL = 12
export TOP_SOUTH_STRIP = 10
# The inner-bank cut needs a 162 um spine (Top floorplan, Spine height). The first
# pass routed at 58.2% with 829 overflow beside bank 1, and the specification
# counts 52% over the core, so the spine is raised by 52 um to 214. The ratio
# drops to 3.0:1, because the width is fixed by the tiles and channels.
export TOP_SPINE = 214
export TOP_CENTRE_BLOCK = 100
export TOP_PIN_GAP = 8
export TOP_STRIP_WINDOW = 80
export DIE_AREA := $(shell python3 $(TOP_FLOW)/outline.py --tile-lef $(TILE_LEF) --channel $(TOP_CHANNEL) --south-strip $(TOP_SOUTH_STRIP) --spine $(TOP_SPINE))
export CORE_AREA := $(shell python3 $(TOP_FLOW)/outline.py --tile-lef $(TILE_LEF) --channel $(TOP_CHANNEL) --south-strip $(TOP_SOUTH_STRIP) --spine $(TOP_SPINE) --core)
# Timing repair waits for placement, where the wires are known.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# PLACEMENT
# The strip is blocked for global placement, and the POST hook puts the
# port buffers back at their pins before it stitches the chains.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/gplace_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
export PLACE_DENSITY = 0.55
# Routability inflation kept global placement from converging (overflow
# between 0.3 and 0.6 after 2,500 iterations), and the mostly empty spine has
# no local congestion for it to relieve.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export TOP_SETUP_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# WIRE ESTIMATE
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl
