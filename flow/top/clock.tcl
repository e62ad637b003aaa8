# Clock tree settings

# Clock wires are estimated on M5, where the router puts the tree's trunks, rather than at
# the platform's average clock resistance, which is three times higher.
set_wire_rc -clock -layer M5

# Tile scan nets
source $::env(TOP_SCAN_ROUTING)
