# ==========================================================================
# check.tcl: supply check on two cells, joined as CASE says
# ==========================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/supply/cells.v
link_design supply_cells

set block [ord::get_db_block]
set vdd [odb::dbNet_create $block VDD]
set vss [odb::dbNet_create $block VSS]
$vdd setSpecial
$vdd setSigType POWER
$vss setSpecial
$vss setSigType GROUND

# ---- joins
switch $::env(CASE) {
    good {
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    }
    no_ground {
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    }
    one_cell {
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern u_first -pin_pattern {^VSS$} -ground
    }
    swapped {
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VSS$} -power
        add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VDD$} -ground
    }
    empty {
        foreach inst [$block getInsts] {
            odb::dbInst_destroy $inst
        }
    }
}
global_connect

source flow/common/supply_check.tcl
check_supplies $::env(SUPPLY_LOG)
