# clock tree
# The tree builder sizes from the largest buffer of its list and builds the tree of BUFx24, whose worst sink slew is
# 56 ps at the slow corner against the 60 ps clock slew limit at the typical one. A tree of BUFx12f left 99 ps.
# Leaf clusters of at most 16 sinks within 24 um load a leaf buffer with about 20 fF, for a sink slew near 40 ps at
# the typical corner. The stock clusters of 20 within 50 um left the worst sink at 56 to 79 ps.
export PRE_CTS_TCL = $(IW_ROOT)/flow/cts.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 24 \
  -balance_levels -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IW_ROOT)/flow/post_cts.tcl
export IW_SDC_FILE = $(IW_FLOW_SDC)

# timing repair, margins in ps
# The hold margin sits on top of the constraints' 10 ps hold uncertainty. At 15 ps it doubled the hold buffers,
# most of them on scan hops between leaves. At 5 ps, hold at FF went from +5.0 ps at global route to -0.5 ps after
# extraction (run 08), so the margin covers that step with 4 ps to spare.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(IW_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(IW_ROOT)/flow/stage_report.tcl

# final
export POST_FINAL_REPORT_TCL = $(IW_ROOT)/flow/final_report.tcl
