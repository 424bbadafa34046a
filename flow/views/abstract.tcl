# ==========================================================================
# abstract.tcl: LEF abstract of the final top
# ==========================================================================

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_TOP_ODB)
set output $::env(VIEWS_LEF)

write_abstract_lef -bloat_occupied_layers $output.full

# ---- obstructions
# The abstract obstructs every layer that holds a shape, M8 and M9 too.
# Those two carry only the supply straps, which are the VDD and VSS pins,
# so obstructions above M7 are dropped and the chip may route between the
# straps.
set tech  [ord::get_db_tech]
set limit [[$tech findLayer M7] getNumber]
set source [open $output.full]
set lines  [split [read $source] \n]
close $source

set kept    {}
set inside  0
set skip    0
set dropped 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set inside 1
    } elseif {$inside && $words eq "END"} {
        set inside 0
        set skip   0
    } elseif {$inside && [regexp {^LAYER (\S+) ;} $words -> name]} {
        set layer [$tech findLayer $name]
        set skip  [expr {$layer ne "NULL" && [$layer getNumber] > $limit}]
        incr dropped $skip
    }
    if {!$skip} {
        lappend kept $line
    }
}
if {!$dropped} {
    error "no obstruction above M7 in $output.full"
}

set handle [open $output w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $output.full
