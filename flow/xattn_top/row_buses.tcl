# ROW BUS TREES
# Placement's repair buffers each group bus bit as a tree that it grows from
# the row register outward, and on the twelfth pass bit 90 of group 1 ran
# 180 um west to the last repeater of tile 4's branch before it turned east
# for 420 um to tile 7, so the path took 950 ps. Each bit's repeaters are
# replaced here by two straight chains along the strip, one toward the west
# tiles and one toward the east tiles, with a repeater every segment and a
# short stub down to each tile pin. A bit whose tree holds anything but
# buffers and tile pins keeps its repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bus_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set bus_segment [expr {60 * $dbu}]

proc bus_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc bus_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree below a source net: its buffers and its other loads
proc bus_tree {net} {
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [bus_output $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

# SOURCES
# The inverter that follows each row register bit, which row_registers.tcl
# placed beside it
set sources {}
foreach inst [$block getInsts] {
  if {![string match *row_register* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
        lappend sources [$load getInst]
      }
    }
  }
}
if {[llength $sources] < 2176} {
  utl::error FLW 929 "Found [llength $sources] row register inverters, expected 2,176."
}

# CHAINS
set rebuilt 0
set kept 0
set removed 0
set added 0
foreach source $sources {
  set net [bus_output $source]
  lassign [bus_tree $net] buffers loads
  set tile_loads 1
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] ne "xattn_tile"} {
      set tile_loads 0
    }
  }
  if {!$tile_loads || [llength $loads] == 0} {
    incr kept
    continue
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [bus_output $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }

  lassign [$source getLocation] source_x source_y
  set sides [dict create west {} east {}]
  foreach iterm $loads {
    lassign [bus_centre $iterm] x y
    dict lappend sides [expr {$x < $source_x ? "west" : "east"}] [list [expr {abs($x - $source_x)}] $iterm]
  }
  set index 0
  foreach side {west east} {
    set direction [expr {$side eq "west" ? -1 : 1}]
    set chain_net $net
    set reach 0
    foreach item [lsort -integer -index 0 [dict get $sides $side]] {
      lassign $item distance iterm
      while {$distance > $reach + $bus_segment} {
        set reach [expr {$reach + $bus_segment}]
        set name "[$source getName]_bus_$index"
        set repeater [odb::dbInst_create $block $bus_repeater $name]
        set repeater_net [odb::dbNet_create $block ${name}_net]
        [$repeater findITerm A] connect $chain_net
        [$repeater findITerm Y] connect $repeater_net
        $repeater setLocation [expr {$source_x + $direction * $reach}] $source_y
        $repeater setPlacementStatus PLACED
        set chain_net $repeater_net
        incr index
        incr added
      }
      $iterm connect $chain_net
    }
  }
  incr rebuilt
}
utl::info FLW 933 "Row bus trees: $rebuilt bits rebuilt, $kept kept, $removed repeaters removed, $added added."
