# Resistance of M8 and M9 for the final report
# The platform gives the top two layers none, which stops the drop analysis
# (PSM-0021). Resistance is taken from the kit's extraction rules, and capacitance
# from M7, since no signal uses these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
