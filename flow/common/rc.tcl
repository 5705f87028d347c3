# Wire parasitics for placement estimates

# platform layer and wire values
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# clock wires
# The platform's clock wire (51 ohm/um) is far above M5's 19 ohm/um, where the tree is routed.
set_wire_rc -clock -layer M5

# M8 and M9
# The platform gives them no resistance, which stops grid analysis: take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
