source $::env(FLOW_DIR)/legalize.tcl

# TREE SETTINGS
# The pick loop of the ready set allows 25 ps of skew between its registers
# (Kunene-TXSCH design plan, section Derived sizes). The stock settings left
# 41 ps across the ready-set region (run r18, SS), from the upper levels of the
# tree and not from the leaves, whose sinks are within 1 ps of each other.
# Buffers every 50 um along the branches even out the long runs from the
# north-centre root to the west end. Built on r18's placement, this took the
# region from 39.7 to 26.7 ps and the worst setup slack after the tree from
# -87 to -70 ps, while the skew over all registers rose from 80 to 89 ps.
# CTS_ARGS replaces the flow's own flags, so all of them are given here.

set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -distance_between_buffers 50]
