# ==========================================================================
# stx_top.toml: sign-off configuration of the top level
# ==========================================================================

include = "signoff/stx_top.limits.toml"
design  = "designs/stx_top.json"
patience = 4

[files]
synth = "build/stx_top/synth/1_synth.v"
odb   = "build/stx_top/final/final.odb"
gds   = "build/stx_top/final/final.gds"

# ---- macros ----------------------------------------------------------------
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

[[macro]]
name = "stx_tile"
lef  = "build/stx_tile/views/stx_tile.lef"
gds  = "build/stx_tile/final/final.gds"
lib  = { slow = "build/stx_tile/views/stx_tile_slow.lib", fast = "build/stx_tile/views/stx_tile_fast.lib", typical = "build/stx_tile/views/stx_tile_typical.lib" }
