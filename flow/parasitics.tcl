source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires at 31.0 ohm/um and 0.148 fF/um, the values at which the clock trunks'
# estimated resistance and capacitance match their extraction in sum on the routed base
# database of 5ca3a69 (runs/correlation.rst); the platform's 51 ohm/um and M5's own
# 19.3 ohm/um both missed it, the latter by 19.0 ps of mean arrival at the slow corner
set_wire_rc -clock -resistance 3.10e-2 -capacitance 1.48e-1

# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
