# CLOCK TREE
# With the stock buffer list and spacing, the register tree's leaves spread
# over 740 to 860 ps at the slow corner. The strongest two buffers, 100 um
# between them and clusters of up to 30 sinks in 60 um gave 712 to 864, with
# the gated branches within 86 ps of each other. The arguments replace the
# flow's list, so the stock two come first.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -distance_between_buffers 100 \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -balance_levels
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl

# Port budgets count from the mean clock arrival, so the stock repair is
# skipped and redone in the hook once the SDC is read on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_SDC_FILE = $(TOP_FLOW)/xattn_top.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
