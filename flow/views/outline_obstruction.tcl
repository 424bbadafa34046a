# ==========================================================================
# outline_obstruction.tcl: tile abstract blocked over its whole outline
# ==========================================================================

# write_abstract_lef -bloat_occupied_layers blocks the bounding box of the
# tile's content on each layer, and that box moves with the content: it
# grew by 0.18 um after the clock tree in run T6, and the top, routed
# against the earlier abstract, then reached into the final one. Each
# obstruction is set to the whole outline, so that the clock-tree and
# final abstracts block the same area.
proc outline_obstruction {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "outline_obstruction: no SIZE in $path"
    }
    set start [string first "\n  OBS" $text]
    set end   [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "outline_obstruction: no OBS section in $path"
    }
    set section [string range $text $start $end]
    set count [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $section \
                   "RECT  0 0 $width $height ;" section]
    if {$count == 0} {
        error "outline_obstruction: no obstruction in $path"
    }
    set handle [open $path w]
    puts -nonewline $handle [string replace $text $start $end $section]
    close $handle
    puts "outline_obstruction: $count obstructions set to 0 0 $width $height"
}
