# ==========================================================================
# stx_tile.toml: sign-off configuration of the segment-cost tile
# ==========================================================================

include = "signoff/stx_tile.limits.toml"
design  = "designs/stx_tile.json"

[files]
synth = "build/stx_tile/synth/1_2_yosys.v"
odb   = "build/stx_tile/final/final.odb"
gds   = "build/stx_tile/final/final.gds"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stx_tile.shift.sdc"]

# ---- port budgets ------------------------------------------------------------
# Every input ends at a register and every output starts at one, so the
# tile keeps 40% of the period on its side of a port path and the top 60%.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ---- scan ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into two chains after synthesis"

# ---- memories of the top's bench -------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
