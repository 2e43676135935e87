# GLOBAL ROUTE
# The first pass to GDS routes what placement and the tree repaired, by
# groute.tcl. Repair on the global route's parasitics ran past half an hour
# in every earlier run, so it is left to the routed ECO.

# The routes that lost most against placement were long spine nets laid on
# M2 and M3, which have two to four times the resistance of M4 to M7. The
# router therefore picks layers by resistance for timing-critical nets
# (-resistance_aware in groute.tcl). Each congestion round takes three to
# four minutes on the top, so it stops after five and leaves what overflow
# remains for detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# DETAILED ROUTE
# The router stops after a bounded number of passes, so that a congested
# first pass still ends with a database whose markers can be read.
export DETAILED_ROUTE_END_ITERATION = 20
