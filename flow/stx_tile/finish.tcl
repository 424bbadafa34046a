# ==========================================================================
# finish.tcl: tile fill, final database, DEF and GDS stream
# ==========================================================================

set_thread_count 5
set build $::env(TILE_BUILD)
set final $build/final
file mkdir $final

read_db $build/$::env(TILE_ROUTED)

# ---- fill
# Plain fillers only: the decap cells carry M1 shapes that can break
# spacing to the routed wires. Each gap takes the threshold implant of
# its neighbours, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# ---- keep-out
# The soft keep-out in front of the pins served placement alone. Left in,
# the stream would carry it as a shape on a layer that the kit lacks.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ---- final database
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

# ---- stream
# The layer map is the one in the platform's KLayout technology. Its LEF
# paths count from the DEF's folder, so the copy is made for that folder.
set platform $::env(FLOW_HOME)/platforms/asap7
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $final/klayout.lyt \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --reference-dir $final \
    >@ stdout 2>@ stderr
exec klayout -zz \
    -rd design_name=stx_tile \
    -rd in_def=$final/final.def \
    -rd in_files=[join [list \
        $platform/gds/asap7sc7p5t_28_L_220121a.gds \
        $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
        $platform/gds/asap7sc7p5t_28_R_220121a.gds]] \
    -rd seal_file= \
    -rd out_file=$final/final.gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr
