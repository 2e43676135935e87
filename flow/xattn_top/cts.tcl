# BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Every sign-off mode holds scan_en by case analysis, so its setup paths exist
# only here. They end on the clock gates' early clock pins and stall the
# repair, so they are cut for the rest of the flow. Hold stays, for shift.
set_false_path -setup -from [get_ports scan_en]

# Scan inputs keep their setup check. The scan flops' SI arc does not depend
# on SE in the library, so sign-off times it at 1.111 ns in func mode too, and
# on the twenty-second pass the tile scan outputs into the collector's scan
# inputs missed by up to 200.8 ps there, after the flow had cut them.

estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_tree.tcl

# The group bus's repeater trees are rebuilt as straight chains before the
# repair, which then sees them.
source $::env(TOP_FLOW)/row_buses.tcl
detailed_placement
estimate_parasitics -placement

set before_report $::env(REPORTS_DIR)/4_cts_before_repair.rpt
report_worst_slack -max -digits 1 > $before_report
report_tns -digits 1 >> $before_report
report_worst_slack -min -digits 1 >> $before_report
report_clock_latency -digits 1 >> $before_report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $before_report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $before_report

# REPAIR AT BOTH CORNERS
# Setup passes are capped, because one unreachable endpoint can hold the
# repair for an hour.
# Without gate cloning. It was turned off when a copy of a register tap was
# found on the port's net on the thirteenth pass, but that copy came from
# the tree builder (cts_pre.tcl, roots held), and cloning has not been tried
# here since.
source $::env(COMMON_FLOW)/port_nets.tcl
keep_port_nets 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 300 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
keep_port_nets 0
detailed_placement
global_connect
check_placement -verbose

# TREE AND TIMING AFTER REPAIR
estimate_parasitics -placement
set cts_report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $cts_report
report_tns -digits 1 >> $cts_report
report_worst_slack -min -digits 1 >> $cts_report
report_clock_latency -digits 1 >> $cts_report
report_clock_skew -setup -digits 1 >> $cts_report
report_clock_skew -hold -digits 1 >> $cts_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $cts_report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $cts_report
