# M8 AND M9
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The resistances are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
