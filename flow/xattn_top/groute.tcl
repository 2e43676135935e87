source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# The stock stage routes again after its power recovery without allowing
# congestion, and stops on the overflow that this first pass leaves for the
# detailed router (GRT-0116). This script keeps the stock steps less that one.
source $::env(TOP_FLOW)/groute_pre.tcl
pin_access

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The kit has no antenna rules, so no antenna repair runs here.
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# REPORTS
source $::env(TOP_FLOW)/groute_report.tcl
