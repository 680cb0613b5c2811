source $::env(PLATFORM_DIR)/setRC.tcl

# top mesh layers
# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

# clock wires
# The tree is routed mainly on M5, whose resistance is a third of the
# platform's average clock estimate.
set_wire_rc -clock -layer M5
