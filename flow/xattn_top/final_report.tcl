# EXTRACTED TIMING
# The stock report reads the SPEF once for all corners. Each corner reads it
# on its own here, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set final_report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $final_report
report_tns -digits 1 >> $final_report
report_worst_slack -min -digits 1 >> $final_report
report_clock_latency -digits 1 >> $final_report
report_clock_skew -setup -digits 1 >> $final_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $final_report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $final_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final_report
