# Pair tile clock tree settings

# Estimate clock wires on M5
# The platform prices every clock wire at 51 ohm/um, while M5, which carries
# the tree, has 19.
set_wire_rc -clock -layer M5
