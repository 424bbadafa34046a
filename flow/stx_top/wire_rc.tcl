# ==========================================================================
# wire_rc.tcl: placement wire estimates of the top
# ==========================================================================

# The kit's values scaled by what global routing gave against them on the
# same clock-tree database (run X1, scripts/wire_rc.py, median per micron
# of net outline). Signal nets of 20 to 400 um took 1.03 to 1.16 times the
# capacitance and 0.74 to 1.37 times the resistance, and the short ones
# 1.32 and 2.1 times, for their vias.
set_wire_rc -signal -resistance 0.040 -capacitance 0.200

# Clock nets took 1.14 to 1.30 times the M5 capacitance and 1.2 to 2.3
# times its resistance per micron, but the launch and capture latencies
# only 12% more than the M5 figures gave. Scales of 1.8 and 1.25 made the
# tree 50% longer than that (run C1), so the clock takes 1.2 and 1.15.
set_wire_rc -clock -resistance 0.0232 -capacitance 0.197
