# ==========================================================================
# place.tcl: top global placement, repair and detailed placement
# ==========================================================================

set_thread_count 8
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/4_scan.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
source flow/common/corners.tcl
read_sdc constraints/stx_top.common.tcl

# ---- cell choice
# LVT is the base flavour and SLVT the only other one repair may pick. The
# platform bars the x1p and xp sizes to ease routing.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R */DFFHQx4*}]

# ---- routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, whose resistance the platform's 51
# ohm/um default overstates by more than twice.
set_wire_rc -clock -layer M5

# ==========================================================================
# Global placement
# ==========================================================================

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================

# Every port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# Margins: extraction of run P3 read 40.7 fF of wire on the 120 um net
# _11767_ (u_feeder.high_entry_low[158] to five loads), about 1.6 times what
# the layer values used here give, and 15 pins ended over the slew limit
# (worst 418 ps). Long nets are buffered here, while cells can still move.
repair_design -slew_margin 35 -cap_margin 25

repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_L/H

# A first detailed placement gives repair_timing legal positions.
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 10

# Timing repair can leave a slew just over the limit on the nets it sized.
repair_design -slew_margin 35 -cap_margin 25

# ==========================================================================
# Detailed placement
# ==========================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ---- reports
# Setup binds at the slow corner and hold at the fast one.
report_wns -max -digits 1                                          > $reports/5_place.txt
report_tns -max -digits 1                                         >> $reports/5_place.txt
report_wns -min -digits 1                                         >> $reports/5_place.txt
report_tns -min -digits 1                                         >> $reports/5_place.txt
report_design_area                                                >> $reports/5_place.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/5_place_setup_ends.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.txt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt

write_db $build/5_place.odb

# ---- picture
# save_image needs the offscreen Qt platform, which flow/top.mk sets.
save_image -resolution 0.3 $reports/5_place.png
