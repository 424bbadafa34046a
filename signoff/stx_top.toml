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

# ---- modes -------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stx_top.shift.sdc"]

# ---- scan --------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the chains are stitched after the floorplan; the RTL ties scan_out[16] low and passes the other scan ports straight to the tiles"

# ---- crossings ---------------------------------------------------------------
# In shift mode scan_mode bypasses the reset synchronizers, so the reset
# pins reach the registers directly; that mode is listed first.
[[crossing]]
scheme = "other"
from   = ["comp_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "test mode: scan_mode routes each reset pin past its synchronizer, and the tester holds it steady while shifting"

[[crossing]]
scheme = "reset"
from   = ["comp_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted into the two-flop reset synchronizers u_comp_rst and u_fab_rst"

[[crossing]]
scheme = "synchroniser"
from   = ["u_comp_rst.release_late*"]
stages = 2
reason = "compute reset flag into the fabric domain (u_comp_rst_at_fab)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fab_rst.release_late*"]
stages = 2
reason = "fabric reset flag into the compute domain (u_fab_rst_at_comp)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_queue.wgray*"]
stages   = 3
gated_by = ["u_comp_rst_at_fab.stage*"]
reason   = "Gray-coded queue write pointer into the fabric domain, cleared while the compute reset flag is high"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_queue.rgray*", "u_queue.rbin[6]"]
stages   = 3
gated_by = ["u_fab_rst_at_comp.stage*"]
reason   = "Gray-coded queue read pointer into the compute domain, cleared while the fabric reset flag is high; synthesis merges the Gray code's top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.br_req*"]
stages = 4
reason = "bridge request toggle into the compute domain (u_regs.u_req_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.br_ack*"]
stages = 4
reason = "bridge acknowledge toggle into the fabric domain (u_ahb.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.br_addr*", "u_ahb.br_write*", "u_ahb.br_size*", "u_ahb.br_wdata*"]
reason = "access fields held by the fabric side from the request toggle until the acknowledge, read once the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.br_rdata*", "u_regs.br_err*"]
reason = "read data and error held by the compute side with the acknowledge toggle, read once the synchronized acknowledge changes"

# The queue words cross inside the register file u_sram_queue.u_macro,
# which takes both clocks. The crossing check does not look inside a macro,
# so they need no entry: a read is issued only below the synchronized write
# pointer, and the stixel testbench covers the words themselves.

# ---- power -------------------------------------------------------------------
# Bumps of 16 um on a 38.88 x 50.4 um grid, VDD and VSS in a checkerboard,
# feed the M9 straps under them (flow/stx_top/power_sources.py).
[power]
sources.VDD = [["M9", 17.118, 26.16], ["M9", 94.878, 26.16], ["M9", 172.638, 26.16], ["M9", 250.398, 26.16], ["M9", 328.158, 26.16], ["M9", 55.998, 76.56], ["M9", 133.758, 76.56], ["M9", 211.518, 76.56], ["M9", 289.278, 76.56], ["M9", 367.038, 76.56], ["M9", 17.118, 126.96], ["M9", 94.878, 126.96], ["M9", 172.638, 126.96], ["M9", 250.398, 126.96], ["M9", 328.158, 126.96], ["M9", 55.998, 177.36], ["M9", 133.758, 177.36], ["M9", 211.518, 177.36], ["M9", 289.278, 177.36], ["M9", 367.038, 177.36], ["M9", 17.118, 227.76], ["M9", 94.878, 227.76], ["M9", 172.638, 227.76], ["M9", 250.398, 227.76], ["M9", 328.158, 227.76], ["M9", 55.998, 278.16], ["M9", 133.758, 278.16], ["M9", 211.518, 278.16], ["M9", 289.278, 278.16], ["M9", 367.038, 278.16]]
sources.VSS = [["M9", 49.518, 26.16], ["M9", 127.278, 26.16], ["M9", 205.038, 26.16], ["M9", 282.798, 26.16], ["M9", 360.558, 26.16], ["M9", 10.638, 76.56], ["M9", 88.398, 76.56], ["M9", 166.158, 76.56], ["M9", 243.918, 76.56], ["M9", 321.678, 76.56], ["M9", 49.518, 126.96], ["M9", 127.278, 126.96], ["M9", 205.038, 126.96], ["M9", 282.798, 126.96], ["M9", 360.558, 126.96], ["M9", 10.638, 177.36], ["M9", 88.398, 177.36], ["M9", 166.158, 177.36], ["M9", 243.918, 177.36], ["M9", 321.678, 177.36], ["M9", 49.518, 227.76], ["M9", 127.278, 227.76], ["M9", 205.038, 227.76], ["M9", 282.798, 227.76], ["M9", 360.558, 227.76], ["M9", 10.638, 278.16], ["M9", 88.398, 278.16], ["M9", 166.158, 278.16], ["M9", 243.918, 278.16], ["M9", 321.678, 278.16]]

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
