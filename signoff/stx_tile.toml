# ==========================================================================
# stx_tile.toml: sign-off configuration of the segment-cost tile
# ==========================================================================

include = "signoff/stx_tile.limits.toml"
design  = "designs/stx_tile.json"

# The build folder can be another, for a trial of the flow beside the main
# one (-D build=build/NAME).
[vars]
build = "build/stx_tile"

[files]
synth = "$build/synth/1_2_yosys.v"
odb   = "$build/final/final.odb"
gds   = "$build/final/final.gds"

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

# ---- power -------------------------------------------------------------------
# The top feeds the M6 straps from its M7 straps, which cross every one of
# them. The points are those of u_tile0, the copy that the workload runs,
# mirrored as it stands: VDD at x = 0.852 + 12.96 k on the VDD straps
# (y = 2.544 + 6.48 j), VSS at x = 7.332 + 12.96 k on the VSS straps
# (y = 2.16 + 6.48 j). The column at x = 0.852 misses the straps' ends.
[power]
sources.VDD = [["M6", 13.812, 2.544], ["M6", 26.772, 2.544], ["M6", 39.732, 2.544], ["M6", 52.692, 2.544], ["M6", 65.652, 2.544], ["M6", 78.612, 2.544], ["M6", 91.572, 2.544], ["M6", 104.532, 2.544], ["M6", 13.812, 9.024], ["M6", 26.772, 9.024], ["M6", 39.732, 9.024], ["M6", 52.692, 9.024], ["M6", 65.652, 9.024], ["M6", 78.612, 9.024], ["M6", 91.572, 9.024], ["M6", 104.532, 9.024], ["M6", 13.812, 15.504], ["M6", 26.772, 15.504], ["M6", 39.732, 15.504], ["M6", 52.692, 15.504], ["M6", 65.652, 15.504], ["M6", 78.612, 15.504], ["M6", 91.572, 15.504], ["M6", 104.532, 15.504], ["M6", 13.812, 21.984], ["M6", 26.772, 21.984], ["M6", 39.732, 21.984], ["M6", 52.692, 21.984], ["M6", 65.652, 21.984], ["M6", 78.612, 21.984], ["M6", 91.572, 21.984], ["M6", 104.532, 21.984], ["M6", 13.812, 28.464], ["M6", 26.772, 28.464], ["M6", 39.732, 28.464], ["M6", 52.692, 28.464], ["M6", 65.652, 28.464], ["M6", 78.612, 28.464], ["M6", 91.572, 28.464], ["M6", 104.532, 28.464], ["M6", 13.812, 34.944], ["M6", 26.772, 34.944], ["M6", 39.732, 34.944], ["M6", 52.692, 34.944], ["M6", 65.652, 34.944], ["M6", 78.612, 34.944], ["M6", 91.572, 34.944], ["M6", 104.532, 34.944], ["M6", 13.812, 41.424], ["M6", 26.772, 41.424], ["M6", 39.732, 41.424], ["M6", 52.692, 41.424], ["M6", 65.652, 41.424], ["M6", 78.612, 41.424], ["M6", 91.572, 41.424], ["M6", 104.532, 41.424], ["M6", 13.812, 47.904], ["M6", 26.772, 47.904], ["M6", 39.732, 47.904], ["M6", 52.692, 47.904], ["M6", 65.652, 47.904], ["M6", 78.612, 47.904], ["M6", 91.572, 47.904], ["M6", 104.532, 47.904], ["M6", 13.812, 54.384], ["M6", 26.772, 54.384], ["M6", 39.732, 54.384], ["M6", 52.692, 54.384], ["M6", 65.652, 54.384], ["M6", 78.612, 54.384], ["M6", 91.572, 54.384], ["M6", 104.532, 54.384], ["M6", 13.812, 60.864], ["M6", 26.772, 60.864], ["M6", 39.732, 60.864], ["M6", 52.692, 60.864], ["M6", 65.652, 60.864], ["M6", 78.612, 60.864], ["M6", 91.572, 60.864], ["M6", 104.532, 60.864], ["M6", 13.812, 67.344], ["M6", 26.772, 67.344], ["M6", 39.732, 67.344], ["M6", 52.692, 67.344], ["M6", 65.652, 67.344], ["M6", 78.612, 67.344], ["M6", 91.572, 67.344], ["M6", 104.532, 67.344]]
sources.VSS = [["M6", 7.332, 2.16], ["M6", 20.292, 2.16], ["M6", 33.252, 2.16], ["M6", 46.212, 2.16], ["M6", 59.172, 2.16], ["M6", 72.132, 2.16], ["M6", 85.092, 2.16], ["M6", 98.052, 2.16], ["M6", 7.332, 8.64], ["M6", 20.292, 8.64], ["M6", 33.252, 8.64], ["M6", 46.212, 8.64], ["M6", 59.172, 8.64], ["M6", 72.132, 8.64], ["M6", 85.092, 8.64], ["M6", 98.052, 8.64], ["M6", 7.332, 15.12], ["M6", 20.292, 15.12], ["M6", 33.252, 15.12], ["M6", 46.212, 15.12], ["M6", 59.172, 15.12], ["M6", 72.132, 15.12], ["M6", 85.092, 15.12], ["M6", 98.052, 15.12], ["M6", 7.332, 21.6], ["M6", 20.292, 21.6], ["M6", 33.252, 21.6], ["M6", 46.212, 21.6], ["M6", 59.172, 21.6], ["M6", 72.132, 21.6], ["M6", 85.092, 21.6], ["M6", 98.052, 21.6], ["M6", 7.332, 28.08], ["M6", 20.292, 28.08], ["M6", 33.252, 28.08], ["M6", 46.212, 28.08], ["M6", 59.172, 28.08], ["M6", 72.132, 28.08], ["M6", 85.092, 28.08], ["M6", 98.052, 28.08], ["M6", 7.332, 34.56], ["M6", 20.292, 34.56], ["M6", 33.252, 34.56], ["M6", 46.212, 34.56], ["M6", 59.172, 34.56], ["M6", 72.132, 34.56], ["M6", 85.092, 34.56], ["M6", 98.052, 34.56], ["M6", 7.332, 41.04], ["M6", 20.292, 41.04], ["M6", 33.252, 41.04], ["M6", 46.212, 41.04], ["M6", 59.172, 41.04], ["M6", 72.132, 41.04], ["M6", 85.092, 41.04], ["M6", 98.052, 41.04], ["M6", 7.332, 47.52], ["M6", 20.292, 47.52], ["M6", 33.252, 47.52], ["M6", 46.212, 47.52], ["M6", 59.172, 47.52], ["M6", 72.132, 47.52], ["M6", 85.092, 47.52], ["M6", 98.052, 47.52], ["M6", 7.332, 54.0], ["M6", 20.292, 54.0], ["M6", 33.252, 54.0], ["M6", 46.212, 54.0], ["M6", 59.172, 54.0], ["M6", 72.132, 54.0], ["M6", 85.092, 54.0], ["M6", 98.052, 54.0], ["M6", 7.332, 60.48], ["M6", 20.292, 60.48], ["M6", 33.252, 60.48], ["M6", 46.212, 60.48], ["M6", 59.172, 60.48], ["M6", 72.132, 60.48], ["M6", 85.092, 60.48], ["M6", 98.052, 60.48], ["M6", 7.332, 66.96], ["M6", 20.292, 66.96], ["M6", 33.252, 66.96], ["M6", 46.212, 66.96], ["M6", 59.172, 66.96], ["M6", 72.132, 66.96], ["M6", 85.092, 66.96], ["M6", 98.052, 66.96]]

# ---- own bench ---------------------------------------------------------------
# Drives the tile's ports alone and checks every candidate against the data
# cost and running minimum of the specification, sections 3.2, 3.3 and 7.1.
[[extra_bench]]
top      = "stx_tile_tb"
files    = ["tests/tile/stx_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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
