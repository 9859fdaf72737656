# Clock tree and repair
# cts.tcl places the leaf drivers (cloned clock gates and buffers) and the trunk, and the tree builder builds one
# tree per region over the leaf drivers. A ratio of 1 lets each branch take its nearest sinks.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 10 -sink_clustering_max_diameter 30 -clustering_unbalance_ratio 1.0
export TNS_END_PERCENT = 20
export HOLD_SLACK_MARGIN = 10
# Setup margin: the routed ct13 lost 21.7 ps against the global-route estimate of its last repair.
export SETUP_SLACK_MARGIN = 20
export PRE_CTS_TCL = $(TGR_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TGR_ROOT)/flow/post_cts.tcl
