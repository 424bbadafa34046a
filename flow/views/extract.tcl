# ==========================================================================
# extract.tcl: SPEF of one final database
# ==========================================================================

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_ODB)

# The kit has one rule set, so one extraction serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
