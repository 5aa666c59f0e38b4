# M8 and M9 resistance

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). Take the extraction rules' values, with M7's
# capacitance, since no signal is routed there.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
