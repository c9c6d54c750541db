# Resistance of the power layers

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021). The figures are the extraction rules' minimum-width
# wires.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
