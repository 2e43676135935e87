# STRIP BLOCKAGES
# On the second pass placement pulled the encoder stream's 316 input flops
# into the strip window under channel 1, next to their pins, and the router
# left 231 of its 263 markers and the shorts that LVS found there. The
# windows are blocked for global placement, so the port registers are placed
# in the spine at the channels' mouths, about 110 um from their pins. The
# POST hook lifts the blockages, moves the port buffers back to their pins
# and fences them there. A fence alone would not serve here, because
# timing-driven placement removes every buffer, fenced ones included, before
# it places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(ceil($::env(TOP_SOUTH_STRIP) / 0.27) * 0.27 * $dbu)}]
set ::strip_blockages {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $strip} continue
  lappend ::strip_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::info FLW 984 "Blocked [llength $::strip_blockages] strip rows for global placement."


source $::env(TOP_FLOW)/collector_packs.tcl
