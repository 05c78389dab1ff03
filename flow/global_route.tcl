# LAYER ADJUSTMENTS
# M2 carries the rails and most pin access, M3 the pin escapes, so they lose
# more capacity than the layers above. 0.5 on M2 and 0.2 above left an
# overflow of 19,775 on run r09a's placement, 0.4 and 0.1 left 4,790. Set here and not in the floorplan,
# because the placer would read them as congestion and spread the cells.

set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The repair after global routing is bounded like the one after the tree, and
# aims at its own stage margin.
source $::env(FLOW_DIR)/repair_bound.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_GLOBAL_ROUTE)

# HOLD MARGIN
# Global route's estimate reads data paths slower than the routed extraction
# (by 15.2 ps on average over the 200 worst setup endpoints of run r22), so
# its hold slack reads better than the routed database's. At a 10 ps margin
# r22's routed database read -0.5 ps at FF, and the ECO round then had an
# endpoint within its own 5 ps margin. This repair holds hold to 15 ps.
set ::env(HOLD_SLACK_MARGIN) 15
source $::env(FLOW_DIR)/legalize.tcl

# CLOCK NET RULES
# With the overflow kept, the global router drops the tree's double-spacing
# rule one clock net at a time and starts its congestion rounds again after
# each (GRT-0273, run r10), so the rule is taken off every net here.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "global route: non-default rule taken off $ruled nets"

# SLEW MARGIN
# The repair after global routing holds every pin 20% under its Liberty
# slew limit (320 ps at SS, so 256 ps). On run r21 the register port flop
# reg_port.cdc_wdata[9] drove its net to 290 ps on this stage's estimate and
# to 330.6 ps on the routed extraction (14% more), which broke the limit at
# sign-off; an ECO buffer on the routed database could not be routed there.
# About ten nets, 84 pins, stood over 250 ps on r21's estimate.
set ::env(SLEW_MARGIN) 20
