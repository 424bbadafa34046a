`verilator_config
// ============================================================================
// lint.vlt: lint waivers for the crossing and memory units
// ============================================================================

// NONSEQ and SEQ are taken alike, so htrans[0] is not used
lint_off -rule UNUSEDSIGNAL -file "*/stx_ahb.sv" -match "*ahb_htrans*"

// Each unit uses only part of the package
lint_off -rule UNUSEDPARAM -file "*/stx_pkg.sv"
