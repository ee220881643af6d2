# CLOCK WIRES
# The tree will be routed on M4 and M5, and the platform's average clock
# resistance is about 2.7 times that of M5.
set_wire_rc -clock -layer M5
