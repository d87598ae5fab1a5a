# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the final drop analysis stops on the
# straps there. They take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
