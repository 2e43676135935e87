# COLLECTOR PACK REGISTERS
# Global placement pulled every lane's pack registers to the hold and output
# registers beside the result stream's pins (x about 800 um), so a west
# group's far tile reached them over about 900 um of wire, and collector
# lane 2 read -120.0 ps at global route on the sixteenth pass. Moving the
# bits after global placement left their mux gates behind (the seventeenth
# pass read -314.6 ps at placement through a 600 um detour). So the bits are
# laid out as a block before global placement and held there while it runs,
# on the strip that faces the lane's group, halfway between the far tile's
# result pins and the result stream's pins. The hold register then takes
# the rest of the way in a cycle of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set pack_y(south) [expr {($spine_low + $ram_low) / 2}]
set pack_y(north) [expr {($ram_high + $spine_high) / 2}]

proc mean {values} {
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Result stream pins
set stream_x {}
foreach port [$block getBTerms] {
  if {![string match out_data* [$port getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  lappend stream_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[llength $stream_x] != 256} {
  utl::error FLW 938 "Found [llength $stream_x] out_data pins, expected 256."
}
set stream [mean $stream_x]

# Tile result pins by lane
foreach lane {0 1 2 3} {
  set result_x($lane) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> tile]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match res_data* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 939 "Tile $name has no res_data pins."
  }
  lappend result_x([expr {$tile / 4}]) [mean $pins]
}

# Pack bits by lane
foreach lane {0 1 2 3} {
  set bits($lane) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_collector\.g_lane\[(\d)\]\.pack_q\[\d+\]} $name -> lane]} {
    lappend bits($lane) $inst
  }
}

# BLOCKS
# Sixteen bits to a row, rows upward from the strip's centre line, on the
# row grid so that legalization has little to do.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed 0
foreach lane {0 1 2 3} {
  if {[llength $result_x($lane)] != 4 || [llength $bits($lane)] != 256} {
    utl::error FLW 947 "Collector lane $lane has [llength $result_x($lane)] tiles and [llength $bits($lane)] pack bits."
  }
  set far [lindex $result_x($lane) 0]
  foreach x $result_x($lane) {
    if {abs($x - $stream) > abs($far - $stream)} {
      set far $x
    }
  }
  set width 0
  foreach inst $bits($lane) {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set pitch [expr {(($width + $site_width - 1) / $site_width + 2) * $site_width}]
  set centre_x [expr {($far + $stream) / 2}]
  set start_x [expr {(int($centre_x - 8 * $pitch) / $site_width) * $site_width}]
  set side [expr {$lane < 2 ? "south" : "north"}]
  set start_y [expr {(int($pack_y($side)) / $row_height) * $row_height}]
  set index 0
  foreach inst $bits($lane) {
    set x [expr {$start_x + ($index % 16) * $pitch}]
    set y [expr {$start_y + ($index / 16) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
    incr placed
  }
  utl::info FLW 948 [format "Collector lane %d pack bits held at (%.1f, %.1f), far tile pins at %.1f um." $lane \
    [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] [expr {$far / double($dbu)}]]
}
utl::info FLW 949 "Held $placed collector pack bits for global placement."
