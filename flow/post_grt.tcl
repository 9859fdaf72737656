# After the flow's repair at global route: the setup and hold repair that follows its slew repair clones gates
# and adds hold buffers without looking at slew, which left 161 pins over the limit at sign-off (run ct13).
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "Slew violations after the global-route repair: [sta::max_slew_violation_count]"
