# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, where M5 has 19, so the tree builder would size for a
# slower tree than the one that is routed.
set_wire_rc -clock -layer M5
