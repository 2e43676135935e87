# SETUP REPAIR
# Both corners are loaded, so repair keeps the fast corner's hold in view.
# Iterations are capped, because with an earlier arbiter's 600 ps of logic
# depth an uncapped repair was still at -400 ps on 2,700 endpoints after
# 700 iterations.
# Every sign-off mode holds scan_en by case analysis, so its setup paths
# exist only here. On the seventeenth pass the repair took a buffer out of
# its tree to the collector's pack registers, which had moved 400 um, and
# left a 560 um wire with 3.5 ns of slew (-1,096 ps).
set_false_path -setup -from [get_ports scan_en]

# The stock detailed placement step loads the platform's wire estimate again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -max_iterations 1000 -verbose
detailed_placement
utl::info FLW 980 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# PLACED TIMING
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# BOUNDARY PATHS
# SRAM to group row register, row register to tile row input, and tile
# request to its queue, through the tile's own timing model.
set tile_cells [get_cells -filter "ref_name == xattn_tile" *]
set row_pins [get_pins -of_objects $tile_cells -filter "direction == input && name =~ row_data*"]
set request_pins [get_pins -of_objects $tile_cells -filter "direction == output && name =~ req_*"]
set boundary_report $::env(REPORTS_DIR)/3_place_boundary.rpt
set row_registers [get_cells -hierarchical *row_register*]
report_checks -path_delay max -corner slow -to $row_pins -fields {fanout cap slew} -digits 1 > $boundary_report
report_checks -path_delay max -corner slow -from $row_registers -to $row_pins -fields {fanout cap slew} -digits 1 >> $boundary_report
report_checks -path_delay max -corner slow -from [get_cells -filter "ref_name =~ fakeram7_*" -hierarchical *] -to $row_registers \
  -fields {fanout cap slew} -digits 1 >> $boundary_report
report_checks -path_delay max -corner slow -through $request_pins -fields {fanout cap slew} -digits 1 >> $boundary_report
