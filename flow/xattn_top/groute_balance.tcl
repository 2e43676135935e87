# CLOCK BALANCE ON THE ROUTE
# The tree is balanced on the placement estimate, but routed long clock wires
# read two to three times its delay, and on the tenth pass the branches
# spread from 722 to 832 ps at global route against 57 ps after the tree.
# Each branch is moved to a common target here, by its pads: one late branch
# loses pads next to its root, one early branch gets more. The design is
# routed again in a session of its own (groute_repair.tcl), because the setup
# repair refused the parasitics of a second route in this one (EST-0104).
# That session sources this script again with ::balance_moves at 0, for the
# report alone. The routed ECO sources it with its own pad names and leaves
# the legalization to its own placement step.
set block [ord::get_db_block]
set balance_pad [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

set channel [open $::env(TILE_LIB_SLOW)]
set text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> tile_insertion]} {
  utl::error FLW 917 "No max_clock_tree_path in $::env(TILE_LIB_SLOW)."
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc balance_leaves {root} {
  set inst [$root getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "xattn_tile" || [string match fakeram7_* $master]} {
    return [list $root]
  }
  set leaves {}
  set pending [list [balance_output $inst]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $load_master]} {
        lappend pending [balance_output $load]
      } elseif {[string match ICG* $load_master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc balance_arrival {leaves insertion} {
  set values {}
  foreach iterm $leaves {
    set inst [$iterm getInst]
    set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[[$inst getMaster] getName] eq "xattn_tile"} {
      set arrival [expr {$arrival + $insertion}]
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Pads between a root and its chain, nearest the root first
proc balance_pads {root} {
  set pads {}
  set net [$root getNet]
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![string match clock_pad_* [$driver getName]]} break
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
  return $pads
}

# BRANCHES
# A root is a load of a distribution chain's net that is not itself part of
# the chain (clock_branch_*, clock_pad_*).
report_worst_slack -max -digits 1
set branches {}
foreach net [$block getNets] {
  set driver [balance_driver $net]
  if {$driver eq "NULL" || ![regexp {^clock_(branch|pad)_} [$driver getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^clock_(branch|pad)_} [[$iterm getInst] getName]]} {
      set leaves [balance_leaves $iterm]
      if {[llength $leaves] > 0} {
        lappend branches [list $iterm $leaves [balance_arrival $leaves $tile_insertion] [balance_pads $iterm]]
      }
    }
  }
}
if {[llength $branches] < 40} {
  utl::error FLW 918 "Found only [llength $branches] clock branches at global route."
}

# PAD DELAY
# The routed delay of a pad that drives the next pad, median over the design
set pad_delays {}
foreach branch $branches {
  foreach pad [lrange [lindex $branch 3] 1 end] {
    lappend pad_delays [expr {[get_property [get_pins [$pad getName]/Y] arrival_max_rise] -
                              [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
  }
}
if {[llength $pad_delays] < 20} {
  utl::error FLW 919 "Found only [llength $pad_delays] chained clock pads."
}
set pad_delays [lsort -real $pad_delays]
set pad_delay [lindex $pad_delays [expr {[llength $pad_delays] / 2}]]

# TARGET
# The latest arrival that each branch can reach by losing all its pads sets
# the floor of the target, and the median arrival its aim, so that the
# insertion stays near the tree's.
set floor 0.0
set arrivals {}
foreach branch $branches {
  lassign $branch root leaves arrival pads
  set floor [expr {max($floor, $arrival - [llength $pads] * $pad_delay)}]
  lappend arrivals $arrival
}
set arrivals [lsort -real $arrivals]
set target [expr {max($floor, [lindex $arrivals [expr {[llength $arrivals] / 2}]])}]

set report [open $::env(REPORTS_DIR)/$::balance_report w]
puts $report [format "pad delay %.1f ps, branches %.1f to %.1f ps, floor %.1f ps, target %.1f ps" \
  $pad_delay [lindex $arrivals 0] [lindex $arrivals end] $floor $target]
puts $report [format "%-56s %6s %8s %5s %6s" root leaves arrival pads change]

# MOVES
set removed 0
set added 0
set pad_index 0
set pad_stem [expr {[info exists ::balance_stem] ? $::balance_stem : "clock_pad_route"}]
foreach branch [lsort -real -index 2 $branches] {
  lassign $branch root leaves arrival pads
  set change [expr {$::balance_moves ? int(round(($target - $arrival) / $pad_delay)) : 0}]
  if {$change < 0} {
    set change [expr {max($change, -[llength $pads])}]
    foreach pad [lrange $pads 0 [expr {-$change - 1}]] {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      if {[llength [$output getITerms]] != 2} {
        utl::error FLW 926 "Clock pad [$pad getName] drives more than one load."
      }
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      incr removed
    }
  } elseif {$change > 0} {
    set box [$root getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$root getNet]
    $root disconnect
    for {set stage 0} {$stage < $change} {incr stage} {
      set pad [odb::dbInst_create $block $balance_pad ${pad_stem}_$pad_index]
      set pad_net [odb::dbNet_create $block ${pad_stem}_${pad_index}_net]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      $pad setLocation [expr {$x + 1000 * $stage}] $y
      $pad setPlacementStatus PLACED
      set net $pad_net
      incr pad_index
    }
    $root connect $net
    incr added $change
  }
  set inst [$root getInst]
  puts $report [format "%-56s %6d %8.1f %5d %+6d" "[$inst getName]/[[$root getMTerm] getName]" \
    [llength $leaves] $arrival [llength $pads] $change]
}
close $report
if {$::balance_moves && !([info exists ::balance_legalize] && !$::balance_legalize)} {
  detailed_placement
}
utl::info FLW 916 [format "Clock balance on the route: %d branches %.1f to %.1f ps, target %.1f ps, %d pads removed, %d added." \
  [llength $branches] [lindex $arrivals 0] [lindex $arrivals end] $target $removed $added]
