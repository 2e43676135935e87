# STRIP BLOCKAGES LIFTED
set block [ord::get_db_block]
foreach blockage $::strip_blockages {
  odb::dbBlockage_destroy $blockage
}

# PORT BUFFER INSERTION
# A port that buffer_ports leaves alone (test_mode, which the flow holds by
# case analysis, and the scan ports once they are stitched) gets a buffer of
# the kind that placement put on the other ports, at its pin.
proc pin_site {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 500}]]
}

proc single_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

proc insert_port_buffer {block port master} {
  set net [$port getNet]
  set stem "port_buffer_[string map {[ _ ] {}} [$port getName]]"
  set buffer [odb::dbInst_create $block $master $stem]
  set inner [odb::dbNet_create $block ${stem}_net]
  $port disconnect
  set outer [odb::dbNet_create $block ${stem}_port]
  $port connect $outer
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  odb::dbNet_destroy $net

  # write_verilog joins an input port to its net only when the net has the
  # port's name, so the buffer's input was left floating in the netlist.
  $outer rename [$port getName]
  $buffer setLocation {*}[pin_site $port]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set ::port_master ""
foreach iterm [[[$block findBTerm kv_valid] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::port_master [[$iterm getInst] getMaster]
  }
}
if {$::port_master eq ""} {
  utl::error FLW 985 "No port buffer on kv_valid to copy."
}
set test_port [$block findBTerm test_mode]
if {![single_buffer [$test_port getNet]]} {
  insert_port_buffer $block $test_port $::port_master
}

# PORT BUFFERS AT THEIR PINS
# Every port but the clocks and the scan ports, which are buffered after
# stitching, must meet a single buffer, which goes back beside its pin.
set moved 0
set unbuffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue   ;# unread inputs
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[regexp {^(clk_core|pclk|scan_(in|out)\[[0-9]+\])$} [$port getName]]} continue
  if {![single_buffer $net]} {
    lappend unbuffered [$port getName]
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  $buffer setLocation {*}[pin_site $port]
  incr moved
}
if {[llength $unbuffered] > 0} {
  utl::error FLW 983 "Ports without a single buffer: [lrange $unbuffered 0 9]"
}

# INPUT BUFFER SIZE
# An input buffer in the strip drives 100 to 250 um of wire to its register
# in the spine, partly on M7 over a south tile. The fifth pass left such nets
# on BUFx2, and the slew repair at global route put a buffer on one of them
# over tile 2, where the incremental router stopped (GRT-0183, heap
# underflow). Every input buffer whose net spans more than 40 um is made
# strong enough to drive it alone.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set resized 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || ![single_buffer $net]} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  set inner [[$buffer findITerm Y] getNet]
  if {$inner eq "NULL"} continue
  set box [$buffer getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y_low [$box yMin]
  set y_high [$box yMax]
  foreach iterm [$inner getITerms] {
    set load [[$iterm getInst] getBBox]
    set x_low [expr {min($x_low, [$load xMin])}]
    set x_high [expr {max($x_high, [$load xMax])}]
    set y_low [expr {min($y_low, [$load yMin])}]
    set y_high [expr {max($y_high, [$load yMax])}]
  }
  if {($x_high - $x_low) + ($y_high - $y_low) > 40 * [$block getDbUnitsPerMicron]} {
    $buffer swapMaster $strong
    incr resized
  }
}
utl::info FLW 907 "Made $resized input port buffers BUFx12f."
utl::info FLW 986 "Moved $moved port buffers to their pins."

# STRIP FENCE
# From here on the windows are an exclusive region for the port buffers, so
# that legalization and the later repairs put nothing else there. The fourth
# pass lifted the blockages without a fence, and legalization then moved 25
# flops into the windows, whose scan-enable net global route laid straight
# over tile 2 on M3.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(ceil($::env(TOP_SOUTH_STRIP) / 0.27) * 0.27 * $dbu)}]
set region [odb::dbRegion_create $block port_strip]
$region setRegionType EXCLUSIVE
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $strip} continue
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set ::port_fence [odb::dbGroup_create $region port_buffers]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![single_buffer $net]} continue
  $::port_fence addInst [[lindex [$net getITerms] 0] getInst]
}

# PACK BITS RELEASED
# The collector's pack bits were held where collector_packs.tcl laid them
# out, and legalization may now move them.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_collector.g_lane*.pack_q*} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 1024} {
  utl::error FLW 959 "Released $released collector pack bits, expected 1024."
}

source $::env(TOP_FLOW)/select_copies.tcl
source $::env(TOP_FLOW)/row_registers.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
