# M8 AND M9
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The resistances are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PORT NET NAMES
# write_verilog joins an input port to its net only when the net has the
# port's name. Passes before the port buffer fix named the nets of
# test_mode's and scan_in[16]'s buffers otherwise, and sign-off read those
# buffer inputs as floating, so every port's net takes its port's name here.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getName] eq [$port getName] || [$net isSpecial]} continue
  if {[llength [$net getBTerms]] != 1 || [$block findNet [$port getName]] ne "NULL"} {
    utl::error FLW 979 "Port [$port getName] cannot give its name to net [$net getName]."
  }
  $net rename [$port getName]
  incr renamed
}
utl::info FLW 987 "$renamed port nets renamed after their ports."
