source $::env(PLATFORM_DIR)/setRC.tcl

# routing layers and vias
# Fitted to the extraction of release_s11's routed database by
# scripts/fit_wire_rc.py (runs/wire_rc.rst). M2 and M3 carry 30 and 31 ohm/um
# there, against the platform's 46 and 36.
set_layer_rc -layer M2 -resistance 2.9738e-02 -capacitance 1.7273e-01
set_layer_rc -layer M3 -resistance 3.1283e-02 -capacitance 1.7176e-01
set_layer_rc -layer M4 -resistance 1.8021e-02 -capacitance 1.8398e-01
set_layer_rc -layer M5 -resistance 1.8981e-02 -capacitance 1.8498e-01
set_layer_rc -layer M6 -resistance 1.1867e-02 -capacitance 1.6637e-01
set_layer_rc -layer M7 -resistance 1.2493e-02 -capacitance 1.9052e-01
set_layer_rc -via V1 -resistance 1.7495e-02
set_layer_rc -via V2 -resistance 1.7725e-02
set_layer_rc -via V3 -resistance 1.7713e-02
set_layer_rc -via V4 -resistance 1.2110e-02
set_layer_rc -via V5 -resistance 1.2208e-02
set_layer_rc -via V6 -resistance 8.6533e-03

# top mesh layers
# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

# placement estimates
# Signal wires carry the routing detours and every via in their per-um
# figures, about 18% more resistance and 7% more capacitance than the
# platform's. Clock wires leave the leaf vias out, since each sits in series
# with one sink only, so their resistance stays near M5's.
set_wire_rc -signal -h_resistance 4.0343e-02 -v_resistance 3.6421e-02 -h_capacitance 1.9332e-01 -v_capacitance 1.8104e-01
set_wire_rc -clock -h_resistance 2.1925e-02 -v_resistance 2.4567e-02 -h_capacitance 1.6995e-01 -v_capacitance 1.3171e-01
