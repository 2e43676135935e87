# TILE CLOCK PINS BALANCED TO THE REGISTERS
# The tree builder balances the tile clock pins and the top's registers
# against each other, but on the first pass it left the top's registers
# 180 ps after the tiles' flops. Each tile pin therefore gets a chain of
# clock buffers, so that the pin's arrival plus the tile's own insertion
# meets the median arrival of the top's registers at the slow corner.
set tile_lib $::env(TILE_LIB_SLOW)
set channel [open $tile_lib]
set text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> tile_insertion]} {
  utl::error FLW 993 "No max_clock_tree_path in $tile_lib."
}

proc top_register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  if {[llength $arrivals] == 0} {
    utl::error FLW 994 "No register of clk_core found to balance the tiles against."
  }
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set stage_delay 15.0
set chain_index 0
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xattn_tile"} {
    lappend tile_pins [$inst findITerm clk_core]
  }
}

# Two rounds, because each stage's delay is only known once it is placed.
for {set round 0} {$round < 2} {incr round} {
  set target [expr {[top_register_median] - $tile_insertion}]
  set added 0
  foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    set arrival [get_property [get_pins $tile/clk_core] arrival_max_rise]
    set stages [expr {int(floor(($target - $arrival) / $stage_delay))}]
    if {$stages <= 0} continue
    set pin_box [$iterm getBBox]
    set x [$pin_box xMin]
    set tile_box [[$iterm getInst] getBBox]
    if {[$pin_box yMin] > ([$tile_box yMin] + [$tile_box yMax]) / 2} {
      set y [expr {[$tile_box yMax] + 1000}]
    } else {
      set y [expr {[$tile_box yMin] - 2000}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name clkbuf_tile_delay_$chain_index
      incr chain_index
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_clk_core]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation [expr {$x + $stage * 1000}] $y
      $buffer setPlacementStatus PLACED
    }
    incr added $stages
    utl::info FLW 995 "$tile clock at [format %.1f $arrival] ps, target [format %.1f $target] ps, $stages stages added."
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 996 "Balance round $round: $added stages, register median [format %.1f [top_register_median]] ps, tile insertion $tile_insertion ps."
}
