# CLK_CORE DISTRIBUTION
# The trunk runs from the clk_core pin up the centre channel to the spine
# centre, splits to a south and a north band between the SRAM row and the
# tile rows, and runs along each band as an H-tree to one node for each pair
# of tiles. Every tile pin, register tap, clock gate and SRAM clock pin is fed
# from its nearest node through its own chain, which also pads the branch so
# that all leaves meet the arrival of the tiles' flops.
set ::clock_block [ord::get_db_block]
set block $::clock_block
set dbu [$block getDbUnitsPerMicron]
set ::clock_dbu $dbu
set clock_net [$block findNet clk_core]
set die [$block getDieArea]
set ::clock_repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
# A pad drives only the next pad or its root, so the smallest buffer will
# do. In a chain at SS, BUFx2 gives 16.3 ps a stage against 14.5 ps for
# BUFx12f at a fifth of its power, and the eighteenth pass had 246 BUFx12f
# pads within 20 um among the central clock gates, an IR drop hot spot.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
# At 120 um the distribution's worst input slew read 55 ps at SS on the
# p3t trial and its insertion 53 ps less than at 80 um.
set ::clock_segment [expr {120 * $dbu}]

# NON-DEFAULT RULE
# Double width and spacing on the distribution's layers
set ::clock_ndr [odb::dbTechNonDefaultRule_create $block clock_distribution]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set rule [odb::dbTechLayerRule_create $::clock_ndr $layer]
  $rule setWidth [expr {2 * [$layer getWidth]}]
  $rule setSpacing [expr {2 * [$layer getSpacing]}]
}

set ::top_clock_buffers 0
proc clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::clock_block $master $name]
  set net [odb::dbNet_create $::clock_block ${name}_net]
  $net setSigType CLOCK
  $net setNonDefaultRule $::clock_ndr
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr ::top_clock_buffers
  return $net
}

# A buffered wire from one point to another, horizontal first, with
# repeaters at most a segment apart. A path into a node ends with a repeater
# at the node, so that the node's loads hang on a short net, and a branch
# starts with one at its node.
# A branch's repeaters are shifted along its wire by its stagger (in um),
# within what keeps every segment under the limit. On the twenty-second
# pass 16 branches left one node westward along the same line, and their
# BUFx16f repeaters, placed at the same two points, were the block's worst
# IR drop spot (2.57% against 2.5%).
proc clock_path {name input_net x0 y0 x1 y1 anchor {stagger 0.0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($::clock_segment))))}]
  if {$anchor eq "start"} {
    set steps [lrange [clock_steps $count] 0 end-1]
  } else {
    set steps [lrange [clock_steps $count] 1 end]
  }
  set shift [expr {$stagger * $::clock_dbu}]
  set room [expr {min($::clock_segment - $length / double($count), $length / double($count) / 2)}]
  set shift [expr {max(-$room, min($room, $shift))}]
  set net $input_net
  set index 0
  foreach step $steps {
    set along [expr {$length * $step / double($count)}]
    if {$step == 0} {
      # The first repeater moves off the node by 0 to 16 um in turn.
      set along [expr {min(max(0.0, ($stagger + 16.0) / 2.0) * $::clock_dbu, $length / 2.0)}]
    } else {
      set along [expr {$along + $shift}]
    }
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set net [clock_buffer ${name}_$index $::clock_repeater $x $y $net]
    incr index
  }
  return $net
}

proc clock_steps {count} {
  set steps {}
  for {set step 0} {$step <= $count} {incr step} {
    lappend steps $step
  }
  return $steps
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GEOMETRY
# Bands are the middle of the rows between the SRAM row and each tile row.
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach iterm $::top_tile_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set ram_low $spine_high
set ram_high $spine_low
foreach iterm $::top_ram_pins {
  set box [[$iterm getInst] getBBox]
  set ram_low [expr {min($ram_low, [$box yMin])}]
  set ram_high [expr {max($ram_high, [$box yMax])}]
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {($ram_low + $ram_high) / 2}]
set band(south) [expr {($spine_low + $ram_low) / 2}]
set band(north) [expr {($ram_high + $spine_high) / 2}]

# Tile pins by row, west to east
foreach side {south north} {
  set row_pins($side) {}
}
foreach iterm $::top_tile_pins {
  set side [expr {[[$iterm getInst] getOrient] eq "R0" ? "south" : "north"}]
  lappend row_pins($side) [list $iterm {*}[pin_centre $iterm]]
}
foreach side {south north} {
  set row_pins($side) [lsort -integer -index 1 $row_pins($side)]
  if {[llength $row_pins($side)] != 8} {
    utl::error FLW 960 "Expected 8 tile clock pins in the $side row, found [llength $row_pins($side)]."
  }
}

# PORT SIDE
# The tree builder's long-wire repair buffers clk_core from the port to the
# taps and gates. The distribution replaces those buffers, so they are
# removed once the taps are connected to it. The taps and gates were held
# (FIRM) through the tree builder, which otherwise copies a root cell and
# moves far sinks onto the copy: on the thirteenth to sixteenth passes
# clone_1_clock_tap_south_5 clocked five far registers, the select copies of
# collector lane 3 among them, about 370 ps ahead of the tree at FF, because
# the distribution did not know it. Any other load here is an error.
set known_roots [dict create]
foreach iterm [concat $::top_tap_pins $::top_gate_pins] {
  dict set known_roots [[$iterm getInst] getName] 1
  [$iterm getInst] setPlacementStatus PLACED
}
[$block findInst clock_pclk_entry] setPlacementStatus PLACED
set port_buffers {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $known_roots [$inst getName]]} continue
    if {[string match BUF* $master] && [regexp {^(wire|max_length|load_slew|split)} [$inst getName]]} {
      lappend port_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      utl::error FLW 934 "Unexpected load [$inst getName] ($master) between clk_core and the taps."
    }
  }
}
utl::info FLW 935 "Removing [llength $port_buffers] repair buffers between clk_core and the taps."

# TRUNK AND H-TREE
# The trunk starts beside the pin, in the strip, so that the port's driver
# sees a short net, and crosses the centre channel, which has no rows, in one
# segment of about 110 um.
lassign [pin_centre [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]] pin_x pin_y
set trunk [clock_buffer clock_trunk_pin $::clock_repeater $centre_x [expr {$pin_y + 1000}] $clock_net]
set trunk [clock_buffer clock_trunk_spine $::clock_repeater $centre_x [expr {$spine_low + 1000}] $trunk]
set trunk [clock_path clock_trunk $trunk $centre_x [expr {$spine_low + 1000}] $centre_x $centre_y end]
set ::clock_nodes {}
foreach side {south north} {
  set y $band($side)
  set side_net [clock_path clock_${side} $trunk $centre_x $centre_y $centre_x $y end]
  foreach half {west east} first {0 4} {
    set pins [lrange $row_pins($side) $first [expr {$first + 3}]]
    set pair_x {}
    foreach pair {0 2} {
      lappend pair_x [expr {([lindex $pins $pair 1] + [lindex $pins [expr {$pair + 1}] 1]) / 2}]
    }
    set quarter_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
    set half_net [clock_path clock_${side}_$half $side_net $centre_x $y $quarter_x $y end]
    foreach pair {0 1} {
      set x [lindex $pair_x $pair]
      set node_net [clock_path clock_${side}_${half}_$pair $half_net $quarter_x $y $x $y end]
      lappend ::clock_nodes [list $node_net $x $y]
    }
  }
}

# BRANCHES
# Each branch is a root pin with the leaves below it, whose latest arrival
# the balance reads. A tile's leaves are its flops, at the pin's arrival plus
# the insertion that its timing view gives.
set tile_lib $::env(TILE_LIB_SLOW)
set channel [open $tile_lib]
set text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> ::clock_tile_insertion]} {
  utl::error FLW 961 "No max_clock_tree_path in $tile_lib."
}

set channel [open $::env(TILE_LIB_FAST)]
set text [read $channel]
close $channel
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> ::clock_tile_insertion_fast]} {
  utl::error FLW 966 "No min_clock_tree_path in $::env(TILE_LIB_FAST)."
}

set branches {}
foreach iterm $::top_tile_pins {
  lappend branches [list tile $iterm [list $iterm]]
}
foreach iterm $::top_ram_pins {
  lappend branches [list ram $iterm [list $iterm]]
}
foreach iterm [concat $::top_tap_pins $::top_gate_pins] {
  $iterm disconnect
  lappend branches [list tree $iterm {}]
}

proc nearest_node {x y} {
  set best {}
  foreach node $::clock_nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $node $distance]
    }
  }
  return [lindex $best 0]
}

# The branches of one node are staggered in turn over nine positions 4 um
# apart, so that at most every ninth branch of a node places its repeaters
# at the same points.
# Each group of five branches also runs its horizontal wire on its own line,
# 2.16 um (eight rows) apart, alternately above and below the node. On the
# twenty-fourth pass the stagger alone left the first repeaters of 23
# branches that left one node westward in five rows within 22 um, and that
# strip was the block's worst IR drop (3.37% on VSS).
set ::clock_line_pitch [expr {2.16 * $dbu}]
set chains {}
set index 0
set node_branches [dict create]
foreach branch $branches {
  lassign $branch kind root
  lassign [pin_centre $root] x y
  lassign [nearest_node $x $y] node_net node_x node_y
  if {$kind eq "tile"} {
    set y [expr {$y > $centre_y ? $y - 2000 : $y + 2000}]
  }
  dict incr node_branches [$node_net getName]
  set order [expr {[dict get $node_branches [$node_net getName]] - 1}]
  set turn [expr {$order % 9}]
  set level [expr {$order / 5}]
  set line [expr {($level + 1) / 2 * ($level % 2 ? 1 : -1)}]
  set line_y [expr {$node_y + $line * $::clock_line_pitch}]
  set net [clock_path clock_branch_$index $node_net $node_x $line_y $x $y start [expr {4.0 * ($turn - 4)}]]

  # A tile's chain ends in a repeater at the pin. On the tenth pass the wire
  # of up to 120 um from the node into the pin read 90 ps and 299 ps of slew
  # at global route, against 26 ps by the estimate.
  if {$kind eq "tile"} {
    set net [clock_buffer clock_branch_${index}_pin $::clock_repeater $x $y $net]
  }
  $root connect $net
  lappend chains [list $index $root $net $x $y 0]
  incr index
}
set port_nets {}
foreach inst $port_buffers {
  lappend port_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach net $port_nets {
  if {[llength [$net getITerms]] > 0} {
    utl::error FLW 936 "Net [$net getName] still has loads after its repair buffer was removed."
  }
  odb::dbNet_destroy $net
}
utl::info FLW 962 "Clock distribution: [llength $::clock_nodes] nodes, [llength $chains] branches, $::top_clock_buffers buffers."
detailed_placement

# SUBTREE SPLIT
# The tree builder drove up to ten leaf buffers spread over 170 um from one
# buffer, and the write gate's leaf inputs read 147 ps of slew at SS on the
# fifth pass. Every subtree net that drives three or more buffers (and
# perhaps some flops) over more than 80 um has its loads bisected along the
# longer side until each group spans at most 60 um, and each group gets a
# buffer of its own at its centre.
# The new buffers are split again in later rounds while three or more of
# them still span more than 80 um.
proc load_box {iterms} {
  set x_values {}
  set y_values {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend x_values $x
    lappend y_values $y
  }
  set x_values [lsort -integer $x_values]
  set y_values [lsort -integer $y_values]
  return [list [lindex $x_values 0] [lindex $y_values 0] [lindex $x_values end] [lindex $y_values end]]
}

proc split_groups {iterms limit} {
  lassign [load_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] <= 1 || ($x1 - $x0) + ($y1 - $y0) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [pin_centre $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_groups $low $limit] [split_groups $high $limit]]
}

# A leaf net, which drives no buffer, qualifies once its loads span more
# than 100 um. On the twenty-second pass the tree builder left two leaf nets
# of collector lane 3's hold registers over 232 and 154 um, and one of a
# north register tap over 106 um, each on one BUFx16f; their 61 flops were
# every clock pin over sign-off's 60 ps slew limit at TT (177.2 ps worst).
proc split_qualifies {loads} {
  set buffer_loads 0
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffer_loads
    }
  }
  lassign [load_box $loads] x0 y0 x1 y1
  set span [expr {($x1 - $x0) + ($y1 - $y0)}]
  if {$buffer_loads == 0} {
    return [expr {[llength $loads] > 1 && $span > 100 * $::clock_dbu}]
  }
  if {$buffer_loads < 3} {
    return 0
  }
  return [expr {$span > 80 * $::clock_dbu}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Subtree nets by root and level, through the tree builder's buffers
proc subtree_levels {root_net} {
  set levels [list [list $root_net]]
  while {1} {
    set next {}
    foreach net [lindex $levels end] {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    if {[llength $next] == 0} {
      return $levels
    }
    lappend levels $next
  }
}

# A level in which any net is split gets one more stage on every net, the
# others through one buffer at their loads' centre, so that the subtree's
# leaves stay at one depth.
set ::clock_dbu $dbu
set roots {}
foreach iterm [concat $::top_tap_pins $::top_gate_pins] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend roots [$output getNet]
    }
  }
}
lappend roots [$block findNet clock_pclk_entry_net]
set split_nets 0
set split_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set split_round 0
  foreach root $roots {
    foreach level [subtree_levels $root] {
      set qualifies 0
      foreach net $level {
        if {[split_qualifies [net_loads $net]]} {
          set qualifies 1
        }
      }
      if {!$qualifies} continue
      foreach net $level {
        set loads [net_loads $net]
        if {[split_qualifies $loads]} {
          set groups [split_groups $loads [expr {60 * $dbu}]]
          incr split_nets
        } else {
          set groups [list $loads]
        }
        foreach group $groups {
          lassign [load_box $group] x0 y0 x1 y1
          foreach iterm $group {
            $iterm disconnect
          }
          set group_net [clock_buffer clkbuf_split_$split_buffers $::clock_repeater \
            [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $net]
          foreach iterm $group {
            $iterm connect $group_net
          }
          incr split_buffers
        }
      }
      incr split_round
      break
    }
  }
  if {$split_round == 0} break
}
utl::info FLW 968 "Subtree split: $split_nets nets, $split_buffers buffers."
detailed_placement

# BALANCE
# Each branch's leaves are found through its buffers and clock gates. Every
# branch short of the latest one gets pad buffers ahead of its root, sized by
# the measured stage delay, in three rounds because placement moves them.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 965 "[$inst getName] has no output."
}

proc branch_leaves {root} {
  set inst [$root getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "xattn_tile" || [string match fakeram7_* $master]} {
    return [list $root]
  }
  set leaves {}
  set pending [list [output_net $inst]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads drive nothing
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $load_master]} {
        lappend pending [output_net $load]
      } elseif {[string match ICG* $load_master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc leaf_arrival {iterm} {
  set inst [$iterm getInst]
  set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {[[$inst getMaster] getName] eq "xattn_tile"} {
    set arrival [expr {$arrival + $::clock_tile_insertion}]
  }
  return $arrival
}

proc leaf_arrival_fast {iterm} {
  set inst [$iterm getInst]
  set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
  if {[[$inst getMaster] getName] eq "xattn_tile"} {
    set arrival [expr {$arrival + $::clock_tile_insertion_fast}]
  }
  return $arrival
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set leaf_lists {}
foreach chain $chains {
  set leaves [branch_leaves [lindex $chain 1]]
  if {[llength $leaves] == 0} {
    utl::error FLW 963 "Clock branch [[[lindex $chain 1] getInst] getName] has no leaves."
  }
  lappend leaf_lists $leaves
}

set pad_delay 16.0
set pad_index 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach leaves $leaf_lists {
    set values {}
    foreach leaf $leaves {
      lappend values [leaf_arrival $leaf]
    }
    lappend arrivals [median $values]
  }
  set target [lindex [lsort -real $arrivals] end]
  set added 0
  foreach chain $chains arrival $arrivals {
    set stages [expr {int(floor(0.8 * ($target - $arrival) / $pad_delay + 0.5))}]
    if {$stages <= 0} continue
    set root [lindex $chain 1]
    lassign [pin_centre $root] x y
    set net [$root getNet]
    $root disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [clock_buffer clock_pad_$pad_index $pad_master [expr {$x + 1000 * $stage}] $y $net]
      incr pad_index
    }
    $root connect $net
    incr added $stages
  }
  detailed_placement
  utl::info FLW 964 "Clock balance round $round: target [format %.1f $target] ps, earliest branch\
 [format %.1f [lindex [lsort -real $arrivals] 0]] ps, $added pad buffers added."
}

# BRANCH REPORT
# Leaf arrivals per branch, late at the slow corner and early at the fast one
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_cts_branches.rpt w]
puts $report [format "%-48s %6s %8s %8s %8s %8s %8s %8s" branch leaves slow_min slow_med slow_max fast_min fast_med fast_max]
foreach chain $chains leaves $leaf_lists {
  set slow {}
  set fast {}
  foreach leaf $leaves {
    lappend slow [leaf_arrival $leaf]
    lappend fast [leaf_arrival_fast $leaf]
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [[[lindex $chain 1] getInst] getName] \
    [llength $slow] [lindex $slow 0] [median $slow] [lindex $slow end] [lindex $fast 0] [median $fast] [lindex $fast end]]
}
close $report

# CLOCK SLEW
# Every input pin on a clock net, at SS
set clock_slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend clock_slews [list [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
}
set clock_slews [lsort -real -decreasing -index 1 $clock_slews]
set over 0
foreach item $clock_slews {
  if {[lindex $item 1] > 60.0} {
    incr over
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_branches.rpt a]
puts $report "\nclock pins [llength $clock_slews], over 60 ps at SS $over"
foreach item [lrange $clock_slews 0 19] {
  puts $report [format "%-64s %8.1f" {*}$item]
}
close $report
utl::info FLW 967 "Clock pins [llength $clock_slews], over 60 ps at SS $over, worst [lindex $clock_slews 0]."
