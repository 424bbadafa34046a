# ==========================================================================
# stx_top.toml: sign-off configuration of the top level
# ==========================================================================

include = "signoff/stx_top.limits.toml"
design  = "designs/stx_top.json"
patience = 4

# The build folders can be others, for a trial of the flow beside the main
# one (-D build=build/NAME -D tile=build/NAME).
[vars]
build = "build/stx_top"
tile  = "build/stx_tile"

[files]
synth = "$build/synth/1_synth.v"
odb   = "$build/final/final.odb"
gds   = "$build/final/final.gds"

# ---- modes -------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stx_top.shift.sdc"]

# ---- scan --------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "stx_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the chains are stitched after the floorplan; the RTL ties scan_out[16] low and passes the other scan ports straight to the tiles, whose scan inputs the top's chains then drive, so those are held in the functional comparison"

# ---- unread inputs -------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["col_data[42]", "col_data[43]", "col_data[44]", "col_data[45]", "col_data[46]", "col_data[47]", "col_data[48]", "col_data[49]", "col_data[50]", "col_data[51]", "col_data[52]", "col_data[53]", "col_data[54]", "col_data[55]", "col_data[56]", "col_data[57]", "col_data[58]", "col_data[59]", "col_data[60]", "col_data[61]", "col_data[62]", "col_data[63]", "col_data[106]", "col_data[107]", "col_data[108]", "col_data[109]", "col_data[110]", "col_data[111]", "col_data[112]", "col_data[113]", "col_data[114]", "col_data[115]", "col_data[116]", "col_data[117]", "col_data[118]", "col_data[119]", "col_data[120]", "col_data[121]", "col_data[122]", "col_data[123]", "col_data[124]", "col_data[125]", "col_data[126]", "col_data[127]"]
reason = "bits 63 to 42 of each 64-bit cell of the column stream are reserved and ignored (specification 2.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike, so only ahb_htrans[1] decides whether a transfer is taken (interface 4.1)"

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
# so they need no entry. A word is read only below the synchronized write
# pointer.

# ---- power -------------------------------------------------------------------
# Bumps of 16 um on a 38.88 x 50.4 um grid, VDD and VSS in a checkerboard,
# feed the M9 straps under them (flow/stx_top/power_sources.py).
[power]
sources.VDD = [["M9", 17.118, 27.51], ["M9", 94.878, 27.51], ["M9", 172.638, 27.51], ["M9", 250.398, 27.51], ["M9", 328.158, 27.51], ["M9", 55.998, 77.91], ["M9", 133.758, 77.91], ["M9", 211.518, 77.91], ["M9", 289.278, 77.91], ["M9", 367.038, 77.91], ["M9", 17.118, 128.31], ["M9", 94.878, 128.31], ["M9", 172.638, 128.31], ["M9", 250.398, 128.31], ["M9", 328.158, 128.31], ["M9", 55.998, 178.71], ["M9", 133.758, 178.71], ["M9", 211.518, 178.71], ["M9", 289.278, 178.71], ["M9", 367.038, 178.71], ["M9", 17.118, 229.11], ["M9", 94.878, 229.11], ["M9", 172.638, 229.11], ["M9", 250.398, 229.11], ["M9", 328.158, 229.11], ["M9", 55.998, 279.51], ["M9", 133.758, 279.51], ["M9", 211.518, 279.51], ["M9", 289.278, 279.51], ["M9", 367.038, 279.51]]
sources.VSS = [["M9", 49.518, 27.51], ["M9", 62.478, 27.51], ["M9", 127.278, 27.51], ["M9", 140.238, 27.51], ["M9", 205.038, 27.51], ["M9", 217.998, 27.51], ["M9", 282.798, 27.51], ["M9", 295.758, 27.51], ["M9", 360.558, 27.51], ["M9", 373.518, 27.51], ["M9", 10.638, 77.91], ["M9", 23.598, 77.91], ["M9", 88.398, 77.91], ["M9", 101.358, 77.91], ["M9", 166.158, 77.91], ["M9", 179.118, 77.91], ["M9", 243.918, 77.91], ["M9", 256.878, 77.91], ["M9", 321.678, 77.91], ["M9", 334.638, 77.91], ["M9", 49.518, 128.31], ["M9", 62.478, 128.31], ["M9", 127.278, 128.31], ["M9", 140.238, 128.31], ["M9", 205.038, 128.31], ["M9", 217.998, 128.31], ["M9", 282.798, 128.31], ["M9", 295.758, 128.31], ["M9", 360.558, 128.31], ["M9", 373.518, 128.31], ["M9", 10.638, 178.71], ["M9", 23.598, 178.71], ["M9", 88.398, 178.71], ["M9", 101.358, 178.71], ["M9", 166.158, 178.71], ["M9", 179.118, 178.71], ["M9", 243.918, 178.71], ["M9", 256.878, 178.71], ["M9", 321.678, 178.71], ["M9", 334.638, 178.71], ["M9", 49.518, 229.11], ["M9", 62.478, 229.11], ["M9", 127.278, 229.11], ["M9", 140.238, 229.11], ["M9", 205.038, 229.11], ["M9", 217.998, 229.11], ["M9", 282.798, 229.11], ["M9", 295.758, 229.11], ["M9", 360.558, 229.11], ["M9", 373.518, 229.11], ["M9", 10.638, 279.51], ["M9", 23.598, 279.51], ["M9", 88.398, 279.51], ["M9", 101.358, 279.51], ["M9", 166.158, 279.51], ["M9", 179.118, 279.51], ["M9", 243.918, 279.51], ["M9", 256.878, 279.51], ["M9", 321.678, 279.51], ["M9", 334.638, 279.51]]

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
lef  = "$tile/views/stx_tile.lef"
gds  = "$tile/final/final.gds"
lib  = { slow = "$tile/views/stx_tile_slow.lib", fast = "$tile/views/stx_tile_fast.lib", typical = "$tile/views/stx_tile_typical.lib" }
