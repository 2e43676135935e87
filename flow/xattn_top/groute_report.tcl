# TIMING AT GLOBAL ROUTE
# The stage's SDC is the flow mode's as written after the tree, with the
# setup cut from scan_en, which leaves every func path timed.
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set groute_report $report_dir/5_1_grt_timing.rpt
report_worst_slack -max -digits 1 > $groute_report
report_tns -digits 1 >> $groute_report
report_worst_slack -min -digits 1 >> $groute_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $groute_report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $groute_report

# BOUNDARY PATHS
# SRAM to group row register, row register to tile row input, and tile
# request to its queue, through the tile's own timing model.
set tile_cells [get_cells -filter "ref_name == xattn_tile" *]
set row_pins [get_pins -of_objects $tile_cells -filter "direction == input && name =~ row_data*"]
set request_pins [get_pins -of_objects $tile_cells -filter "direction == output && name =~ req_*"]
set row_registers [get_cells -hierarchical *row_register*]
set boundary_report $report_dir/5_1_grt_boundary.rpt
report_checks -path_delay max -corner slow -from $row_registers -to $row_pins -digits 1 -fields {fanout cap slew} > $boundary_report
report_checks -path_delay max -corner slow -from [get_cells -filter "ref_name =~ fakeram7_*" -hierarchical *] -to $row_registers \
  -digits 1 -fields {fanout cap slew} >> $boundary_report
report_checks -path_delay max -corner slow -through $request_pins -digits 1 -fields {fanout cap slew} >> $boundary_report

# INNER-BANK CUTS
# Each cut is a vertical line through the middle of an inner bank's K macro.
# A net crosses when its horizontal guides reach both sides of the line
# inside the spine.
proc inner_cut {block bank} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match fakeram7_256x256 [[$inst getMaster] getName]] &&
        [regexp "bank\[^0-9\]*${bank}\[^0-9\]" $name] && [string match *u_k* $name]} {
      set box [$inst getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  error "groute_report.tcl: no K macro of bank $bank"
}

set tile_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xattn_tile"} {
    set tile_height [[$inst getMaster] getHeight]
    break
  }
}
set spine_low [expr {round(ceil($::env(TOP_SOUTH_STRIP) / 0.27) * 0.27 * $dbu) + $tile_height}]
set spine_high [expr {[[$block getDieArea] yMax] - $tile_height}]

set horizontal {M2 M4 M6}
foreach bank {1 2} {
  lassign [inner_cut $block $bank] cut_x macro_low macro_high
  set crossing 0
  foreach layer $horizontal {
    set used($layer) 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set crosses 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] < $spine_high && [$box yMax] > $spine_low
          && $layer in $horizontal} {
        incr used($layer)
        set crosses 1
      }
    }
    incr crossing $crosses
  }

  # Tracks on the cut, less the power straps and the macro's own M1-M4
  set tracks_line "top_groute: cut bank $bank at x [format %.1f [expr {$cut_x / double($dbu)}]] um:"
  foreach layer $horizontal {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set count 0
    foreach y [$grid getGridY] {
      if {$y < $spine_low || $y > $spine_high} continue
      if {$layer ne "M6" && $y >= $macro_low && $y <= $macro_high} continue
      incr count
    }
    append tracks_line " $layer $used($layer)/$count"
  }
  puts "$tracks_line, $crossing nets cross"
}

# OVERFLOW NEAR THE CUTS
set markers [$block findMarkerCategory "Global route"]
if {$markers eq "NULL"} {
  set markers [$block findMarkerCategory "GRT"]
}
puts "top_groute: congestion markers [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]"

