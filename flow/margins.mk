# STAGE SETUP MARGINS
# Each is the largest loss of any of the 1,000 worst sign-off endpoints from
# its stage to sign-off in run r17h, rounded up to 5 ps (Kunene-TXSCH design
# plan, section Stage margins). The repair of each stage aims at its own
# margin, so that the routed database meets setup before the ECO round. The
# clock-gate enables lose more from placement, because the tree reaches the
# gates ahead of the registers, and have their own margin there.

export STAGE_MARGIN_PLACE = 105
export STAGE_MARGIN_PLACE_GATE = 230
export STAGE_MARGIN_CTS = 80
export STAGE_MARGIN_GLOBAL_ROUTE = 40
