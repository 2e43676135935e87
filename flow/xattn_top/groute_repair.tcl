source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_0_grt_balance.odb 4_cts.sdc
source $::env(TOP_FLOW)/groute_pre.tcl

# SECOND ROUTE
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set ::balance_moves 0
set ::balance_report 5_1_grt_branches.rpt
source $::env(TOP_FLOW)/groute_balance.tcl
set before_report $::env(REPORTS_DIR)/5_1_grt_before_repair.rpt
report_worst_slack -max -digits 1 > $before_report
report_tns -digits 1 >> $before_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $before_report

# SETUP REPAIR
# The setup repair keeps every buffer. With buffer removal, the first try
# took out 333 repeaters of the long group-bus nets and ended at -801.6 ps
# from -430.3 ps. Hold is left to the tree's repair and to the routed ECO,
# because here it placed about 20 buffers a minute against 3,044 endpoints.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 200 -skip_buffer_removal -skip_gate_cloning -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# The kit has no antenna rules, so no antenna repair runs here.
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# REPORTS
source $::env(TOP_FLOW)/groute_report.tcl
