# After the flow's repair at global route: the setup and hold repair that follows its slew repair clones gates
# and adds hold buffers without looking at slew, which left 161 pins over the limit at sign-off (run ct13).
#
# This repair keeps a larger slew margin than the flow's 20%. On run ct16 the slew that sign-off read at SS on
# the routed wires was up to 1.39 times this stage's estimate on the pins above 300 ps, and up to 1.52 times on
# the pins above 200 ps; with 20% (256 ps) four pins on two long nets ended between 326 and 338 ps against the
# 320 ps limit. With 35% every pin here stays at or under 208 ps, and 208 ps times 1.52 is 316 ps.
set grt_slew_margin 35
proc grt_slew_repair {margin} {
  puts "Global-route slew repair with a margin of $margin%"
  repair_design -slew_margin $margin -cap_margin $::env(CAP_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
  estimate_parasitics -global_routing
}
grt_slew_repair $grt_slew_margin

# The buffers and sizes of the slew repair come after the flow's hold repair and speed up some short paths: tried
# on the global route of ct16, they left a scan link at -3.3 ps, a flop-to-flop path that the routed-database ECO
# cannot slow. The hold repair runs again with the flow's margin, and the slew repair once more after its buffers.
puts "Hold repair after the slew repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
estimate_parasitics -global_routing
grt_slew_repair $grt_slew_margin

check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
puts "Slew violations after the global-route repair: [sta::max_slew_violation_count]"
