# ==========================================================================
# wire_rc.tcl: placement wire estimates of the top
# ==========================================================================

# The kit's values scaled by what global routing gave against them on the
# same clock-tree database (run X1, scripts/wire_rc.py, median per micron
# of net outline). Signal nets of 20 to 400 um took 1.03 to 1.16 times the
# capacitance and 0.74 to 1.37 times the resistance, and the short ones
# 1.32 and 2.1 times, for their vias. Clock nets, routed on M4 to M7 with
# a via stack at every sink, took 1.14 to 1.30 times the capacitance and
# 1.2 to 2.3 times the resistance of the M5 figures.
set_wire_rc -signal -resistance 0.040 -capacitance 0.200
set_wire_rc -clock  -resistance 0.035 -capacitance 0.215
