# clock tree
# The tree builder sizes from the largest buffer of its list and builds the tree of BUFx24, whose worst sink slew is
# 56 ps at the slow corner against the 60 ps clock slew limit at the typical one. A tree of BUFx12f left 99 ps.
export PRE_CTS_TCL = $(IW_ROOT)/flow/cts.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable -balance_levels -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IW_ROOT)/flow/post_cts.tcl
export IW_SDC_FILE = $(IW_FLOW_SDC)

# timing repair, margins in ps
# The hold margin sits on top of the constraints' 10 ps hold uncertainty. At 15 ps it doubled the hold buffers,
# most of them on scan hops between leaves.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# Transitions were repaired to the Liberty limit on estimated wires, and the routed scan-enable branch of one row
# reached 363 ps against 320 ps, so repair aims 20% below the limit.
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(IW_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(IW_ROOT)/flow/stage_report.tcl

# final
export POST_FINAL_REPORT_TCL = $(IW_ROOT)/flow/final_report.tcl
