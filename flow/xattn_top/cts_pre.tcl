# CLOCK SINKS
# The top's clk_core tree is built in two parts. Clock tree synthesis builds
# only the subtrees below the taps: one tap buffer for each cluster of free
# registers and each clock gate's output. clock_tree.tcl then lays the
# distribution from the port to the taps, the tile pins and the SRAM clock
# pins, and balances every branch to the tiles' measured insertion.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
  utl::error FLW 990 "No clk_core net."
}

set ::top_tile_pins {}
set ::top_ram_pins {}
set ::top_gate_pins {}
set free_registers {}
set select_copies {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "xattn_tile"} {
    lappend ::top_tile_pins $iterm
  } elseif {[string match fakeram7_* $master]} {
    lappend ::top_ram_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend ::top_gate_pins $iterm
  } elseif {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} $master]
            && [string match {u_collector.g_lane*.g_select*.u_copy_select/q*} [string map {\\ {}} [$inst getName]]]} {
    lappend select_copies $iterm
  } elseif {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    lappend free_registers $iterm
  } else {
    utl::error FLW 991 "Unexpected clk_core sink [$inst getName] ($master)."
  }
}
foreach iterm [concat $::top_tile_pins $::top_ram_pins] {
  $iterm disconnect
}
utl::info FLW 992 "clk_core sinks: [llength $::top_tile_pins] tiles, [llength $::top_ram_pins] SRAMs,\
 [llength $::top_gate_pins] clock gates, [llength $free_registers] free registers."

# REGISTER TAPS
# Free registers are grouped by tile column (eight columns of one tile pitch)
# and by spine half, south or north of the SRAM row's centre line.
set tile_master [[ord::get_db] findMaster xattn_tile]
set tile_pitch [expr {floor(([$tile_master getWidth] / double($dbu) + $::env(TOP_CHANNEL)) / 0.432) * 0.432 * $dbu}]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clusters [dict create]
foreach iterm $free_registers {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min(7, int($x / $tile_pitch))}]
  set half [expr {$y < $middle_y ? "south" : "north"}]
  dict lappend clusters "${half}_$column" $iterm
}

# A cluster of fewer than 32 registers joins the nearest larger one, unless
# that one's centre lies more than 60 um away, in which case the cluster keeps
# a tap of its own. On the twenty-fourth pass the crossbar's valid register
# for tile 3, alone in its column, joined the tap 170 um east of it and was
# clocked 70 ps after the rest of that tap, the latest top register in the
# flat timing run.
proc cluster_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
dict for {name sinks} $clusters {
  if {[llength $sinks] >= 32} continue
  lassign [cluster_centre $sinks] x y
  set best ""
  dict for {other other_sinks} $clusters {
    if {$other eq $name || [llength $other_sinks] < 32} continue
    lassign [cluster_centre $other_sinks] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best_distance > 60 * $dbu} continue
  dict lappend clusters $best {*}$sinks
  dict unset clusters $name
}

set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::top_tap_pins {}
set tap_nets {}
dict for {name sinks} $clusters {
  set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
  set net [odb::dbNet_create $block clock_tap_${name}_net]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $net
  $tap setLocation {*}[cluster_centre $sinks]
  $tap setPlacementStatus PLACED
  lappend ::top_tap_pins [$tap findITerm A]
  lappend tap_nets [$net getName]
  utl::info FLW 993 "Tap clock_tap_$name holds [llength $sinks] registers."
}

# SELECT COPY TAPS
# The collector's select copies lie up to 300 um apart beside their mux
# gates, and in a register cluster the tree builder gave them one leaf
# buffer with 135 ps of input slew, which clocked them 60 to 100 ps after the
# rest of the tap at global route on the sixteenth pass. Each copy gets a tap
# of its own, so that the distribution feeds it and the balance pads it.
if {[llength $select_copies] != 16} {
  utl::error FLW 937 "Expected 16 collector select copies on clk_core, found [llength $select_copies]."
}
set index 0
foreach iterm $select_copies {
  set tap [odb::dbInst_create $block $tap_master clock_tap_select_$index]
  set net [odb::dbNet_create $block clock_tap_select_${index}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $net
  $tap setLocation {*}[[$iterm getInst] getLocation]
  $tap setPlacementStatus PLACED
  lappend ::top_tap_pins [$tap findITerm A]
  incr index
}

# PCLK ENTRY
# pclk's root buffer would sit at its sinks' centre in the spine, and the
# port's driver would see the whole climb from the south edge (143 ps of
# slew at SS on the fourth pass). A buffer beside the pin starts the tree.
set apb_port [$block findBTerm pclk]
set apb_net [$apb_port getNet]
set pin_box [[lindex [$apb_port getBPins] 0] getBBox]
set apb_entry [odb::dbInst_create $block $tap_master clock_pclk_entry]
set apb_tree [odb::dbNet_create $block clock_pclk_entry_net]
$apb_tree setSigType CLOCK
foreach iterm [$apb_net getITerms] {
  $iterm disconnect
  $iterm connect $apb_tree
}
[$apb_entry findITerm A] connect $apb_net
[$apb_entry findITerm Y] connect $apb_tree
$apb_entry setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 1000}]
$apb_entry setPlacementStatus PLACED

# GATES AT THEIR SINKS
# Each clock gate goes to the centre of the registers it clocks, as the tree
# builder would move it, so that its subtree starts there. The eighteenth
# pass's first tree held the gates where placement had left them, and the
# crossbar's group gates then drove their first subtree buffer over up to
# 352 ps of slew at SS.
foreach iterm $::top_gate_pins {
  set gate [$iterm getInst]
  set sinks {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks $load
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 969 "Clock gate [$gate getName] clocks nothing."
  }
  $gate setLocation {*}[cluster_centre $sinks]
}
detailed_placement

# ROOTS HELD
# The tree builder copies a root cell whose sinks lie in far groups and moves
# the far sinks onto the copy, unless the root is fixed. The distribution
# must see every root, so the taps, the gates and pclk's entry are held
# until it is laid.
foreach iterm [concat $::top_tap_pins $::top_gate_pins] {
  [$iterm getInst] setPlacementStatus FIRM
}
$apb_entry setPlacementStatus FIRM

# SUBTREES
# The tree builder takes the tap nets, each clock gate's output and pclk's.
set gated_nets {}
foreach iterm $::top_gate_pins {
  set output [[$iterm getInst] findITerm GCLK]
  if {[$output getNet] ne "NULL"} {
    lappend gated_nets [[$output getNet] getName]
  }
}
# Names go in as one plain string, since the builder splits it at spaces
# and would take a list's braces as part of a name.
set ::env(CTS_ARGS) [concat -clk_nets [list [join [concat $tap_nets $gated_nets clock_pclk_entry_net] " "]] \
  -sink_clustering_enable -repair_clock_nets \
  -buf_list {{BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}} -distance_between_buffers 100 \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60]

# CLOCK WIRES
# The platform estimates clock wires at the average of all layers, while the
# trunk runs on M5.
set_wire_rc -clock -layer M5
