# ROW BUS REPEATERS
# The placement's repair sized the group bus's repeaters on the estimate,
# which rated their routed wires at about half their load. On the tenth
# pass a BUFx2 drove 38 fF at global route, read 222 ps of slew at SS, and
# the row register into tile 7 missed by 144.6 ps. Every buffer below
# BUFx6f and every inverter below INVx4 in a row register's fan-out is sized
# up, keeping its Vt.
set block [ord::get_db_block]
set pending {}
foreach inst [$block getInsts] {
  if {[string match *row_register* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
if {[llength $pending] < 2176} {
  utl::error FLW 927 "Found [llength $pending] row register outputs, expected at least 2,176."
}

set visited [dict create]
set resized 0
set repeaters 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_([RLS]L?)$} $master -> kind size fast vt]} continue
    if {[dict exists $visited [$inst getName]]} continue
    dict set visited [$inst getName] 1
    incr repeaters
    lappend pending [[$inst findITerm Y] getNet]
    if {$kind eq "BUF" && $size < 6} {
      set target BUFx6f_ASAP7_75t_$vt
    } elseif {$kind eq "INV" && $size < 4} {
      set target INVx4_ASAP7_75t_$vt
    } else {
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
    incr resized
  }
}
utl::info FLW 928 "Row bus: $repeaters repeaters, $resized sized up."
