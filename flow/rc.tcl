source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), whose wire has about
# a third of the resistance of the kit's clock estimate. Without this the tree
# is overbuffered and its insertion delay is overstated.
set_wire_rc -clock -layers {M4 M5}
