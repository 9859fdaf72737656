# Routing and finishing
export PRE_FINAL_REPORT_TCL = $(TGR_ROOT)/flow/final_report.tcl
# The kit has no layout for the SRAM abstract, so its cell stays empty in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*
export POST_GLOBAL_ROUTE_TCL = $(TGR_ROOT)/flow/post_grt.tcl
