# ==========================================================================
# finish.tcl: top fill, final database, DEF and GDS stream
# ==========================================================================

set_thread_count 8
set build $::env(TOP_BUILD)
set final $build/final
file mkdir $final

read_db $build/$::env(TOP_ROUTED)
set tile_build $::env(TOP_TILE_BUILD)

# ---- fill
# Plain fillers only: the decap cells carry M1 shapes that can break
# spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# ---- channel blockages
# The placement blockages over the channels served placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ---- final database
write_def $final/final.def
write_verilog $final/final.v

set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              [file normalize $tile_build/views/stx_tile.lef]]
foreach sram $srams {
    lappend lefs $platform/lef/$sram.lef
}

# The stages through routing read the abstract of the tile's clock-tree
# database. The final abstract has the same size and pins, but its blocked
# rectangle follows the final tile's content (0.18 um taller in run T6).
# The final database is therefore read again from the DEF, with the final
# abstract in place of the earlier one, so that it names the abstract
# that the stream and the integration views carry.

# A DEF has no core area, and read_def takes the rows' bounding box, which
# leaves out the tiles; the floorplan's core is set again.
set core [[ord::get_db_block] getCoreArea]
set relink [open $final/relink.tcl w]
foreach lef $lefs {
    puts $relink [list read_lef $lef]
}
puts $relink [list read_def $final/final.def]
puts $relink "set core \[odb::Rect\]"
puts $relink "\$core init [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $relink {[ord::get_db_block] setCoreArea $core}
puts $relink [list write_db $final/final.odb]
close $relink
exec openroad -threads 1 -no_init -no_splash -exit $final/relink.tcl >@ stdout 2>@ stderr

# ---- stream
# The tile's own stream is merged with the cells'. The SRAMs have no
# layout in the kit, so their cells stay empty.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $final/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $final \
    >@ stdout 2>@ stderr
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz \
    -rd design_name=stx_top \
    -rd in_def=$final/final.def \
    -rd in_files=[join [list \
        $platform/gds/asap7sc7p5t_28_L_220121a.gds \
        $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
        $platform/gds/asap7sc7p5t_28_R_220121a.gds \
        [file normalize $tile_build/final/final.gds]]] \
    -rd seal_file= \
    -rd out_file=$final/final.gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr
