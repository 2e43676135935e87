# GLOBAL ROUTE
# On the sixteenth pass five congestion rounds left 493 overflows, 478 of
# them on M6 in the centre block, and the whole route took 3 min 19 s, so
# the router gets 20 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# REPAIR ON THE GLOBAL ROUTE
# groute.tcl repairs slew and capacitance with these margins, then setup
# with a bounded number of moves.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
