# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of clk_core's own tree, so
# that the macro is clocked with the registers around it.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![string match *clk_core* [$net getName]]} continue
  lappend leaves [list $net {*}[$inst getLocation]]
}
if {[llength $leaves] == 0} {
  utl::error FLW 991 "No leaf buffer of clk_core found to clock the SRAMs."
}
foreach iterm $::top_ram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  $iterm connect $best_net
  utl::info FLW 992 "[[$iterm getInst] getName] clock on [$best_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its leaf buffer."
}

# BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Every sign-off mode holds scan_en by case analysis, so its setup paths exist
# only here. They end on the clock gates' early clock pins and stall the
# repair, so they are cut for the rest of the flow. Hold stays, for shift.
set_false_path -setup -from [get_ports scan_en]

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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
