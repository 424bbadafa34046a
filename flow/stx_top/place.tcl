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
read_sdc constraints/stx_top.common.tcl

# ---- cell choice
# LVT is the base flavour and SLVT the only other one repair may pick. The
# platform bars the x1p and xp sizes to ease routing.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R */DFFHQx4*}]

# ---- routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/stx_top/wire_rc.tcl

# ==========================================================================
# Global placement
# ==========================================================================

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# ---- SRAM read pins
# The SRAM views give a fixed clock-to-output delay whatever the load, so
# the charge of a long read net shows only as wire delay, which repair
# does not size for. Each read pin drives a buffer just outside the
# macro's halo, and the buffer drives the net.
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set read_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        if {$x < $middle / $dbu} {
            set x [expr {[$box xMin] / double($dbu) - 3.0}]
        } else {
            set x [expr {[$box xMax] / double($dbu) + 3.0}]
        }
        set name [string map {. _ [ _ ] _} "[$inst getName]_[[$term getMTerm] getName]"]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name ${name}_read -net_name ${name}_pin
        incr read_buffers
    }
}
puts "place: $read_buffers SRAM read pins buffered"

estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================

# Every port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# ---- ports far from their first cell
# Timing-driven placement buffers long port nets itself, and buffer_ports
# then leaves them alone. Seven ahb_hwdata and seven scan inputs so
# reached their first repeater over up to 45 um of wire (run C5), which
# the top's Liberty view, timing a port from an ideal source, read 4 to
# 8 ps pessimistically.
# Such a port gets a buffer at its pin, and its net is held.
set port_buffers 0
foreach port [all_inputs] {
    set term [$block findBTerm [get_full_name $port]]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set repeater [[lindex $loads 0] getInst]
    if {![string match BUF* [[$repeater getMaster] getName]]} {
        continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set origin [$repeater getLocation]
    if {abs([lindex $origin 0] / double($dbu) - $x) + abs([lindex $origin 1] / double($dbu) - $y) < 10.0} {
        continue
    }
    set name [string map {[ _ ] _} [$term getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
        -load_pins [get_pins [$repeater getName]/[[[lindex $loads 0] getMTerm] getName]] \
        -location [list $x $y] -buffer_name port_${name}_ -net_name port_${name}_out
    $net setDoNotTouch 1
    puts "place: [$term getName] buffered at its pin, [$repeater getName] was its first cell"
    incr port_buffers
}
puts "place: $port_buffers ports buffered at their pins"

# Margins: the wire values above sit within 14% of the global routes'
# capacitance in every length class, and at most 10% under their
# resistance from 20 um up. Long nets are buffered here, while cells can
# still move.
repair_design -slew_margin 20 -cap_margin 15

repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_L/H

# A first detailed placement gives repair_timing legal positions.
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -skip_buffer_removal

# Timing repair can leave a slew just over the limit on the nets it sized.
repair_design -slew_margin 20 -cap_margin 15

# ==========================================================================
# Detailed placement
# ==========================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ---- supplies
# The repair's new cells join VDD and VSS; then every supply terminal of
# every instance, tiles and SRAMs too, must be on its supply net, or the
# stage fails (flow/common/supply_check.tcl).
global_connect
source flow/common/supply_check.tcl
check_supplies $reports/5_place_supply.txt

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
