# ============================================================================
# wires.tcl
# Bank wire estimates ahead of global routing
# ============================================================================

# The platform takes every signal wire at 32 ohm/um, its M2 and M3 figure.
# The bank's long wires are the edge-to-edge buses, whose pins stand on M4
# and M6 (20 and 12 ohm/um), so the estimate uses the layers they route on:
# M4 and M6 across, M3 and M5 up. Short wires hardly change, since their
# delay is the driver's.
set_wire_rc -signal -layers {M3 M4 M5 M6}
set_wire_rc -clock -layer M5
