set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set pin_pitch 0.432
set group_pitch 0.144   ;# three M5 tracks, to keep a stream group near its channel

proc pin_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  return $names
}

# CHANNELS
# Tiles block M1 to M6, so a port wire can only cross the south tile row in a
# channel or on M7 over a tile. Each pin group is centred under a channel,
# because groups under the tiles overflowed M7 there.
set tile_master [[ord::get_db] findMaster xattn_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_pitch [expr {floor(($tile_width + $::env(TOP_CHANNEL)) / $pin_pitch) * $pin_pitch}]
proc channel_centre {channel pitch width} {
  return [expr {$channel * $pitch + ($width + $pitch) / 2.0}]
}

# CLOCK ENTRY
# clk_core enters at the centre of the south edge, under the spine's clock
# trunk, which is also the middle of the centre channel.
set centre [channel_centre 3 $tile_pitch $tile_width]
place_pin -pin_name clk_core -layer M5 -location [list $centre 0] -pin_size {0.024 0.5} -force_to_die_boundary

# CENTRE CHANNEL
# Resets and test pins west of the clock, APB east of it
set test_ports [get_ports {rst_core_n scan_en test_mode scan_in* scan_out*}]
set apb_ports [get_ports {pclk presetn apb_* irq}]
set span [expr {[llength $test_ports] * $pin_pitch}]
set_io_pin_constraint -pin_names [pin_names $test_ports] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 2 * $pin_pitch - $span}] [expr {$centre - 2 * $pin_pitch}]]

# The encoder stream's handshake pins sit west of the test pins. Their
# registers (beat and row counts, ready) are part of the central block, and
# from the stream's own channel kv_valid crossed about 450 um to them, 189 ps
# over its budget at global route on the sixteenth pass.
set handshake_ports [get_ports {kv_valid kv_ready kv_last}]
set handshake_end [expr {$centre - 4 * $pin_pitch - $span}]
set_io_pin_constraint -pin_names [pin_names $handshake_ports] \
  -region [format "bottom:%.3f-%.3f" [expr {$handshake_end - [llength $handshake_ports] * $pin_pitch}] $handshake_end]
set span [expr {[llength $apb_ports] * $pin_pitch}]
set_io_pin_constraint -pin_names [pin_names $apb_ports] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre + 2 * $pin_pitch}] [expr {$centre + 2 * $pin_pitch + $span}]]

# STREAMS
# Encoder stream under channel 1, query stream under channel 2, results under
# channel 4
foreach {channel ports} [list \
    1 [get_ports {kv_data*}] \
    2 [get_ports {qry_valid qry_ready qry_last qry_head* qry_data*}] \
    4 [get_ports {out_valid out_ready out_last out_head* out_data*}]] {
  set middle [channel_centre $channel $tile_pitch $tile_width]
  set half [expr {[llength $ports] * $group_pitch / 2.0}]
  set_io_pin_constraint -pin_names [pin_names $ports] \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - $half}] [expr {$middle + $half}]]
}
