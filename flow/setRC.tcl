# Wire values of the platform, and values for the M8 and M9 power straps,
# which the platform leaves out and the power analysis needs
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates scaled from M7 by width and thickness
set_layer_rc -layer M8 -resistance 7.50E-03 -capacitance 1.40E-01
set_layer_rc -layer M9 -resistance 7.50E-03 -capacitance 1.40E-01

# Clock nets are estimated on M5, where the tree is routed, in place of
# the platform's mean, which is nearly three times as resistive
set_wire_rc -clock -layer M5
