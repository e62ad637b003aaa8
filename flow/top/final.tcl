# Resistance of the mesh layers

# The platform gives M8 and M9 no resistance, and the drop analysis stops on them; these are
# the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
