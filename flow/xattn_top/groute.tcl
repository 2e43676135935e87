source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# The stock stage routes again after its power recovery without allowing
# congestion, and stops on the overflow that this first pass leaves for the
# detailed router (GRT-0116). This script keeps the stock steps but that one.
source $::env(TOP_FLOW)/groute_pre.tcl

# SLEW REPAIR
# Slew and load are repaired on the placement estimate before the route. Run
# after the route, the repair reroutes each net it changes, and on the eighth
# pass it had done a third of the nets after 1 h 20 min; the ninth pass's
# trial this way took 55 min for the whole stage and read -188.2 ps against
# the fourth pass's -178.9 ps. What the routed detours leave is repaired by
# the routed ECO.
#
# The flow holds test_mode at 0 by case analysis, and the repair skips a
# constant net, which left the port driving 16 tiles and the reset bypass at
# 1.5 ns of slew on the first pass. It is released for the slew repair only.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

# The row bus's repeaters are sized before the route, so that the balance
# reads the final cells, and outside the setup repair's session, which
# stops with EST-0104 after any resize of its own.
source $::env(TOP_FLOW)/row_repeaters.tcl
detailed_placement

# GLOBAL ROUTE
pin_access
# Without -resistance_aware. Routed again with it, the fourth pass's DR-14
# path was only 7 ps better (-271.9 against -278.9 ps), and the fifth pass's
# slew repair stopped in the incremental 3D maze route with GRT-0183 (heap
# underflow), a fault of the router that its own tracker lists open and ties
# to resistance-aware edge handling.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The clock is balanced again on the routed parasitics, and the setup repair
# follows in a session of its own (groute_repair.tcl).
estimate_parasitics -global_routing
set ::balance_moves 1
set ::balance_report 5_1_grt_balance.rpt
source $::env(TOP_FLOW)/groute_balance.tcl
orfs_write_db $::env(RESULTS_DIR)/5_0_grt_balance.odb
