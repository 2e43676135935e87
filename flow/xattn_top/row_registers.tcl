# GROUP ROW REGISTERS
# The crossbar sits ahead of the row registers, so each register bit ends one
# long wire (from the farthest bank's output pin) and starts the next (to the
# bit's farthest tile pin). Global placement pulls a bit toward its four tile
# pins, which would leave the SRAM stage with most of the wire. Each bit is
# moved to where both stages have equal slack, on the strip of the spine that
# faces its group, with its output inverter, before repair and legalization.
# Placement's trial buffers between the two are removed first (select_copies.tcl
# defines output_chain and drop_buffers). The point lies 116 um nearer the
# banks than halfway. With the bus rebuilt as straight chains (row_buses.tcl)
# the fifteenth pass read +246.2 ps from the register to its far tile and
# -131.6 ps from the far bank to the register at global route, and the bus
# chain takes about 0.75 ps per um against about 1.25 for the SRAM stage, so
# the balance lies about 190 um toward the banks; 150 um of it is taken, for
# the route's spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strips between each tile row and the SRAM row
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set ram_low $spine_high
set ram_high 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "xattn_tile"} {
    if {[$inst getOrient] eq "R0"} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  } elseif {[string match fakeram7_* $master]} {
    set ram_low [expr {min($ram_low, [$box yMin])}]
    set ram_high [expr {max($ram_high, [$box yMax])}]
  }
}
set strip_y(south) [expr {($spine_low + $ram_low) / 2}]
set strip_y(north) [expr {($ram_high + $spine_high) / 2}]

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# SRAM output pins in the fan-in of a register input, through the select
proc sram_pins {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match fakeram7_* [$master getName]]} {
      lappend found $iterm
    } elseif {$depth < 12 && ![$master isSequential]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[sram_pins [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Tile pins behind the register's output inverter
proc tile_pins {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "xattn_tile"} {
      if {[string match row_* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      }
    } elseif {$depth < 12 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tile_pins [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set bias [expr {-116 * $dbu}]
set moved 0
set offsets {}
set far_ram [dict create]
foreach flop [$block getInsts] {
  set name [string map {\\ {}} [$flop getName]]
  if {![regexp {^u_row_path\.u_crossbar\.g_group\[(\d)\]\.row_register\[\d+\]} $name -> group]} continue

  lassign [::output_chain $flop] buffers inverter
  ::drop_buffers $flop $buffers
  set tile_pins [tile_pins [[$flop findITerm QN] getNet] 0]
  set ram_pins [sram_pins [[$flop findITerm D] getNet] 0]
  if {[llength $tile_pins] != 4 || [llength $ram_pins] == 0} {
    utl::error FLW 908 "Row register $name reaches [llength $tile_pins] tile pins and [llength $ram_pins] SRAM pins."
  }

  # Groups 0 and 2 lie west of the banks, groups 1 and 3 east of them.
  set tile_x {}
  foreach iterm $tile_pins {
    lappend tile_x [iterm_x $iterm]
  }
  set ram_x {}
  foreach iterm $ram_pins {
    lappend ram_x [iterm_x $iterm]
  }
  set tile_x [lsort -integer $tile_x]
  set ram_x [lsort -integer $ram_x]
  if {$group % 2 == 0} {
    set x [expr {([lindex $tile_x 0] + [lindex $ram_x end]) / 2 - $bias}]
    set far [lindex $ram_x end]
    if {[dict exists $far_ram $group]} {
      set far [expr {max($far, [dict get $far_ram $group])}]
    }
  } else {
    set x [expr {([lindex $tile_x end] + [lindex $ram_x 0]) / 2 + $bias}]
    set far [lindex $ram_x 0]
    if {[dict exists $far_ram $group]} {
      set far [expr {min($far, [dict get $far_ram $group])}]
    }
  }
  dict set far_ram $group $far
  set side [expr {$group < 2 ? "south" : "north"}]
  set box [$flop getBBox]
  lappend offsets [expr {abs($x - [$box xMin]) / double($dbu)}]
  $flop setLocation $x $strip_y($side)
  if {$inverter ne ""} {
    $inverter setLocation [expr {$x + [[$flop getMaster] getWidth]}] $strip_y($side)
  }
  incr moved
}
if {$moved != 4 * 544} {
  utl::error FLW 909 "Expected [expr {4 * 544}] group row register bits, found $moved."
}
set offsets [lsort -real $offsets]
utl::info FLW 911 [format "Moved %d row register bits, median %.0f um and at most %.0f um along the spine." \
  $moved [lindex $offsets [expr {$moved / 2}]] [lindex $offsets end]]

# BUS CONTROL REGISTERS
# Each group's kind register and its tiles' valid registers drive the same
# tile pins as the row bits, so they sit with the row register. Their inputs
# come from the edge-3 registers at the centre, with the whole cycle.
set control 0
foreach flop [$block getInsts] {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp {^u_row_path\.u_crossbar\.row_kind\[(\d+)\]} $name -> bit]} {
    set group [expr {$bit / 2}]
  } elseif {[regexp {^u_row_path\.u_crossbar\.row_valid\[(\d+)\]} $name -> head]} {
    set group [expr {$head / 4}]
  } else {
    continue
  }
  lassign [::output_chain $flop] buffers inverter
  ::drop_buffers $flop $buffers
  set tile_x {}
  foreach iterm [tile_pins [[$flop findITerm QN] getNet] 0] {
    lappend tile_x [iterm_x $iterm]
  }
  if {[llength $tile_x] == 0} {
    utl::error FLW 913 "Bus control register $name reaches no tile pin."
  }
  set tile_x [lsort -integer $tile_x]
  if {$group % 2 == 0} {
    set x [expr {([lindex $tile_x 0] + [dict get $far_ram $group]) / 2 - $bias}]
  } else {
    set x [expr {([lindex $tile_x end] + [dict get $far_ram $group]) / 2 + $bias}]
  }
  set side [expr {$group < 2 ? "south" : "north"}]
  $flop setLocation $x $strip_y($side)
  if {$inverter ne ""} {
    $inverter setLocation [expr {$x + [[$flop getMaster] getWidth]}] $strip_y($side)
  }
  incr control
}
if {$control != 24} {
  utl::error FLW 914 "Expected 24 bus kind and valid registers, found $control."
}
utl::info FLW 915 "Moved $control bus kind and valid registers beside the row registers,\
 after removing $::dropped_buffers trial buffers behind the moved flops."
