source $::env(PLATFORM_DIR)/setRC.tcl

# LAYER RC, CORRELATED WITH EXTRACTION
# The kit's values are a correlation over other designs. On run r15's routed
# wire (signal nets over 20 um, make report-rc) they read capacitance under
# OpenRCX extraction by the median of M2 -7.7%, M3 -10.8%, M4 -12.7%,
# M5 -17.1%, M6 -17.2% and M7 -15.5%, and resistance over it by M2 +17.7%,
# M3 +9.9%, M4 +7.9%, M5 +3.6%, M6 +1.8% and M7 +1.1%. Each value below is the
# kit's divided by (1 + its median error), so that placement, the tree and
# global routing repair against the wire that extraction will see.
set_layer_rc -layer M2 -resistance 3.92788E-02 -capacitance 1.99937E-01
set_layer_rc -layer M3 -resistance 3.30529E-02 -capacitance 1.72595E-01
set_layer_rc -layer M4 -resistance 1.88214E-02 -capacitance 2.16992E-01
set_layer_rc -layer M5 -resistance 1.86298E-02 -capacitance 2.06988E-01
set_layer_rc -layer M6 -resistance 1.16522E-02 -capacitance 2.12737E-01
set_layer_rc -layer M7 -resistance 1.23948E-02 -capacitance 1.74000E-01

# Before global routing a signal net is estimated as the mean of M3 and M4,
# which carry most of the signal wire (run r15: 242 and 220 mm of 823 mm).
set_wire_rc -signal -layers {M3 M4}

# The tree is routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), whose wire has about
# a third of the resistance of the kit's clock estimate. Without this the tree
# is overbuffered and its insertion delay is overstated.
set_wire_rc -clock -layers {M4 M5}
