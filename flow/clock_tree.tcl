source $::env(FLOW_DIR)/legalize.tcl

# TREE SETTINGS
# The pick loop of the ready set allows 25 ps of skew between its registers
# (Kunene-TXSCH design plan, section Derived sizes). The stock settings left
# 41 ps across the ready-set region (run r18, SS), which came from the upper
# levels of the tree and not from the leaves: sinks under one leaf buffer are
# within 1 ps. Buffers every 50 um along the branches balance the long runs
# from the north-centre root to the west end. Leaf clusters are kept to 12
# sinks within 20 um. The flow's CTS_ARGS replaces its own flags, so every
# flag is given here.

set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -distance_between_buffers 50]
