# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the input of the
# nearest leaf buffer of the register tree, so that the macro is clocked with
# the registers around it. Joined to a leaf net itself, the pin took the
# macro tree's leaves too and was clocked up to 400 ps early or 300 ps late.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL" || ![string match *clk_core_regs* [$output_net getName]]} continue
  lappend leaves [list $inst {*}[$inst getLocation]]
}
if {[llength $leaves] == 0} {
  utl::error FLW 991 "No leaf buffer of the clk_core register tree found to clock the SRAMs."
}
set ram_index 0
foreach iterm $::top_ram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_leaf NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_leaf eq "NULL" || $distance < $best_distance} {
      set best_leaf $inst
      set best_distance $distance
    }
  }

  set feed [[$best_leaf findITerm A] getNet]
  set name clkbuf_ram_$ram_index
  incr ram_index
  set buffer [odb::dbInst_create $block [$best_leaf getMaster] $name]
  set ram_net [odb::dbNet_create $block ${name}_clk_core]
  $ram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $ram_net
  $iterm connect $ram_net

  # Placed just outside the macro's pin edge, then legalized below.
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + 2000}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - 2000 - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 992 "[[$iterm getInst] getName] clock by $name from [$feed getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its leaf buffer."
}
detailed_placement

# BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Every sign-off mode holds scan_en by case analysis, so its setup paths exist
# only here. They end on the clock gates' early clock pins and stall the
# repair, so they are cut for the rest of the flow. Hold stays, for shift.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
source $::env(TOP_FLOW)/cts_balance.tcl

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
