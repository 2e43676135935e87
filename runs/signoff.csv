name,figure,value
xattn_tile,bench_tile_scan_cycles,1040
xattn_tile,cell_area_um2,8193.52
xattn_tile,core_area_um2,14358.7
xattn_tile,die_area_um2,14891.5
xattn_tile,excepted_endpoints,0
xattn_tile,exceptions,2
xattn_tile,hold_slack_ns,0.010133
xattn_tile,period_ns,1.111
xattn_tile,power_mw,2.37758
xattn_tile,setup_slack_ns,0.020297
xattn_tile,synth_cells,59809
xattn_tile,timed_endpoints,22766
xattn_tile,wire_length_um,282883
xattn_top,bench_interleaved_cycles,4392
xattn_top,bench_late_head_cycles,1049
xattn_top,bench_late_head_lag_cycles,45
xattn_top,bench_late_others_cycles,1102
xattn_top,bench_midscan_cycles,1202
xattn_top,bench_out_of_phase_cycles,2241
xattn_top,bench_out_of_phase_total_cycles,3015
xattn_top,bench_reset_points,115
xattn_top,bench_scan_cycles,1040
xattn_top,bench_step_period_cycles,1216
xattn_top,cell_area_um2,15063.3
xattn_top,core_area_um2,538936
xattn_top,die_area_um2,539622
xattn_top,excepted_endpoints,320
xattn_top,exceptions,13
xattn_top,hold_slack_ns,-0.002082
xattn_top,max_delays_ns,11.111
xattn_top,period_ns,1.111
xattn_top,power_mw,1205.63
xattn_top,setup_slack_ns,-0.144383
xattn_top,synth_cells,54292
xattn_top,timed_endpoints,63845
xattn_top,wire_length_um,3.63752e+06
