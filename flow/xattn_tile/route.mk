export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/groute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The extracted routing adds about 40 ps of slew to the scan-enable tree's
# long nets, which pushed 58 SE pins over the fast corner's 320 ps limit.
# Repair at global route therefore keeps 20% below each limit.
export SLEW_MARGIN = 20
