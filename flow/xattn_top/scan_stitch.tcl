set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 970 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Flops that share a clock net are kept together, each group in a
# serpentine, and the groups follow each other from west to east. A link
# between two clock branches is a hold path across their skew, and on the
# second pass such links were most of the hold misses.
proc by_clock {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set starts {}
  dict for {net members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend starts [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach start [lsort -real -index 1 $starts] {
    lappend order {*}[serpentine [dict get $groups [lindex $start 0]]]
  }
  return $order
}

proc serpentine {flops} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / 1.08))}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set in_row [lsort -real -index 1 [dict get $rows $row]]
    if {$turn} {
      set in_row [lreverse $in_row]
    }
    set turn [expr {!$turn}]
    foreach flop $in_row {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# The order, turned so that its named end lies nearer the port
proc toward_port {block order port_name end} {
  if {[llength $order] < 2} {
    return $order
  }
  set box [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set distance {}
  foreach inst [list [lindex $order 0] [lindex $order end]] {
    lassign [$inst getLocation] x y
    lappend distance [expr {abs($x - $port_x) + abs($y - [$box yMin])}]
  }
  set first_nearer [expr {[lindex $distance 0] <= [lindex $distance 1]}]
  if {($end eq "first") != $first_nearer} {
    return [lreverse $order]
  }
  return $order
}

# The flop of a list nearest a pin, taken out of the list: {flop rest distance}
proc nearest_flop {order iterm} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $order {
    set flop_box [$inst getBBox]
    set x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
    set y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list [lindex $order $best] [lreplace $order $best $best] $best_distance]
}

# BUFFERS BETWEEN PORTS AND TILES
# Timing-driven placement buffers each scan port's net to its tile like any
# long wire, and those repeaters lay toward the port. Left in place they
# became the first and last hops of each tile's part of its chain: on the
# twenty-fourth pass's first try, 8 and more repeaters lay between a north
# tile's scan_out and the south strip. They are removed before stitching,
# so that each hop is a wire from one chain cell to the next, which the
# repair after stitching buffers on its own.
proc buffer_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc remove_buffers {buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

# From a tile's scan input back to its port: returns the port's net, with
# the buffers removed and the tile's input disconnected.
proc input_from_port {block tile_input port_name} {
  set net [$tile_input getNet]
  set buffers {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [buffer_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [input_count $net] != 1 || [llength $buffers] > 256} {
      utl::error FLW 994 "Scan input [[$tile_input getInst] getName]/[[$tile_input getMTerm] getName] does not reach $port_name through single-load buffers."
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne $port_name} {
    utl::error FLW 996 "Scan input [[$tile_input getInst] getName]/[[$tile_input getMTerm] getName] reaches [[lindex [$net getBTerms] 0] getName], not $port_name."
  }
  $tile_input disconnect
  remove_buffers $buffers
  return [list $net [llength $buffers]]
}

# From a scan output port back to its tile: returns the tile's output pin,
# with the buffers removed and the port disconnected.
proc output_to_tile {block port tile} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    utl::error FLW 995 "Scan port [$port getName] has no net."
  }
  set buffers {}
  while {1} {
    set driver [buffer_driver $net]
    if {$driver ne "" && [$driver getInst] eq $tile} break
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [input_count $net] > 1 || [llength $buffers] > 256} {
      utl::error FLW 997 "Scan port [$port getName] does not reach tile [$tile getName] through single-load buffers."
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $port disconnect
  remove_buffers $buffers
  return [list $driver [llength $buffers]]
}

proc stitch {block first_net order} {
  set previous $first_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }
  return $previous
}

# COLLECT FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$clock_net getName]]
  switch [clock_source [$inst findITerm CLK]] {
    clk_core { lappend core_flops $flop }
    pclk { lappend apb_flops $flop }
    default { utl::error FLW 971 "Scan flop [$inst getName] has no clock port behind it." }
  }
}
if {[llength $core_flops] < 16 || [llength $apb_flops] < 1} {
  utl::error FLW 972 "Too few scan flops: [llength $core_flops] clk_core, [llength $apb_flops] pclk."
}

# TILES BY HEAD
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xattn_tile"} {
    if {![regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> head]} {
      utl::error FLW 976 "No head index in [$inst getName]."
    }
    dict set tiles $head $inst
  }
}
if {[dict size $tiles] != 16} {
  utl::error FLW 977 "Expected 16 tiles, found [dict size $tiles]."
}

# CLK_CORE CHAINS
# Chain h runs from scan_in[h] through half of its share of the clk_core
# flops, through the four chains of tile h (which the RTL joins), and through
# the other half to scan_out[h]. The ports then meet top flops only, because a
# tile pin's 722 ps budget and a port's 500 ps cannot share one cycle.
# Eight strips of equal count from west to east are each split in a lower
# half for south tile c and an upper half for north tile c + 8.
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
for {set column 0} {$column < 8} {incr column} {
  set strip [lrange $by_x [expr {$column * $total / 8}] [expr {($column + 1) * $total / 8 - 1}]]
  set by_y [lsort -real -index 2 $strip]
  set half [expr {[llength $by_y] / 2}]
  foreach head [list $column [expr {$column + 8}]] share [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] {
    set order [by_clock $share]

    # The hop from the top into the tile and the hop out of it share a
    # cycle with the tile's own path to or from its pin, so the first half
    # ends at the share's flop nearest the tile's scan_in[0], and the second
    # half starts at the flop nearest the tile's last scan output. On the
    # twenty-third pass, with the halves only turned toward the ports, tile
    # 15's hop ran 1,109 ps of buffered wire into the collector and missed
    # setup by 417.5 ps after the tree. The longer hops that the two moved
    # flops leave lie between top flops, with a whole cycle.
    set tile [dict get $tiles $head]
    set tile_input [$tile findITerm "scan_in\[0\]"]
    if {$tile_input eq "NULL" || [$tile_input getNet] eq "NULL"} {
      utl::error FLW 973 "Tile $head has no net on scan_in\[0\]."
    }
    lassign [input_from_port $block $tile_input "scan_in\[$head\]"] source removed_in
    set port [$block findBTerm "scan_out\[$head\]"]
    lassign [output_to_tile $block $port $tile] tile_pin removed_out
    lassign [nearest_flop $order $tile_input] last_in rest in_distance
    lassign [nearest_flop $rest $tile_pin] first_out rest out_distance
    set middle [expr {[llength $rest] / 2}]
    set before [toward_port $block [lrange $rest 0 [expr {$middle - 1}]] "scan_in\[$head\]" first]
    lappend before $last_in
    $tile_input connect [stitch $block $source $before]

    # The second half starts on the tile's own output net, renamed so that
    # written Verilog cannot join it to the port again.
    set tile_output [$tile_pin getNet]
    $tile_output rename "tile_scan_out_$head"
    set after [concat [list $first_out] [toward_port $block [lrange $rest $middle end] "scan_out\[$head\]" last]]
    $port connect [stitch $block $tile_output $after]
    utl::info FLW 974 "Scan chain $head holds [llength $before] and [llength $after] top flops around tile [$tile getName],\
      [format %.1f [expr {double($in_distance) / $dbu}]] um from the last into the tile and\
      [format %.1f [expr {double($out_distance) / $dbu}]] um from the tile to the first;\
      $removed_in and $removed_out port buffers removed."
  }
}

# PCLK CHAIN
# A chain must not end on a synchronizer's first stage, so such a flop moves
# to the front.
set order [toward_port $block [by_clock $apb_flops] "scan_in\[16\]" first]
if {[string match *first_stage* [[lindex $order end] getName]]} {
  set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
}
set last [stitch $block [port_net $block "scan_in\[16\]"] $order]

# The synthesized scan_out[16] is a tie cell, which goes once the chain takes the port.
set out_port [$block findBTerm "scan_out\[16\]"]
set old_net [$out_port getNet]
if {$old_net ne "NULL"} {
  $out_port disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {![$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
}
$out_port connect $last
utl::info FLW 975 "Scan chain 16 holds [llength $order] pclk flops."

# SCAN PORT BUFFERS
# Stitching joins the chains' end flops to the ports after placement
# buffered them, so a port can be left meeting a flop directly. Each such
# port gets a buffer by the procedure of port_buffers.tcl.
set buffered 0
for {set chain 0} {$chain <= 16} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
      utl::error FLW 981 "Scan port $name has no net after stitching."
    }
    if {[single_buffer [$port getNet]]} continue
    $::port_fence addInst [insert_port_buffer $block $port $::port_master]
    incr buffered
  }
}
utl::info FLW 982 "Buffered $buffered scan ports after stitching."

# LONG HOPS
# A flop's QN drives its functional loads and the next scan input. Where the
# next scan input lies far away, repair buffered the whole net and left the
# functional load at the end of the chain: on the seventh pass a collector
# select copy reached its own inverter through four buffers, 280 ps of them
# across the spine. Each scan input more than 40 um from its driving flop is
# therefore fed through a buffer of its own beside that flop.
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hops 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set box [$inst getBBox]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "SI" && ![string match scan_in* $pin]} continue
    set load [[$iterm getInst] getBBox]
    if {abs([$load xMin] - [$box xMin]) + abs([$load yMin] - [$box yMin]) > 40 * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0 || [llength [$net getITerms]] == [llength $far] + 1} continue
  set buffer [odb::dbInst_create $block $hop_master scan_hop_$hops]
  set hop_net [odb::dbNet_create $block scan_hop_${hops}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $hop_net
  }
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr hops
}
utl::info FLW 912 "Fed $hops long scan hops through a buffer beside their flop."
