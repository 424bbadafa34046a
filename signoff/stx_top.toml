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
# Bumps of 16 um on a 38.88 x 43.2 um grid, VDD and VSS in a checkerboard,
# feed the M9 straps under them along the pad's whole 16 um, one point a
# strap width (written by flow/stx_top/power_sources.py from 3_pdn.odb).
[power]
sources.VDD = [["M9", 15.498, 16.71], ["M9", 15.498, 18.31], ["M9", 15.498, 19.91], ["M9", 15.498, 21.51], ["M9", 15.498, 23.11], ["M9", 15.498, 24.71], ["M9", 15.498, 26.31], ["M9", 15.498, 27.91], ["M9", 15.498, 29.51], ["M9", 15.498, 31.11], ["M9", 21.978, 16.71], ["M9", 21.978, 18.31], ["M9", 21.978, 19.91], ["M9", 21.978, 21.51], ["M9", 21.978, 23.11], ["M9", 21.978, 24.71], ["M9", 21.978, 26.31], ["M9", 21.978, 27.91], ["M9", 21.978, 29.51], ["M9", 21.978, 31.11], ["M9", 93.258, 16.71], ["M9", 93.258, 18.31], ["M9", 93.258, 19.91], ["M9", 93.258, 21.51], ["M9", 93.258, 23.11], ["M9", 93.258, 24.71], ["M9", 93.258, 26.31], ["M9", 93.258, 27.91], ["M9", 93.258, 29.51], ["M9", 93.258, 31.11], ["M9", 99.738, 16.71], ["M9", 99.738, 18.31], ["M9", 99.738, 19.91], ["M9", 99.738, 21.51], ["M9", 99.738, 23.11], ["M9", 99.738, 24.71], ["M9", 99.738, 26.31], ["M9", 99.738, 27.91], ["M9", 99.738, 29.51], ["M9", 99.738, 31.11], ["M9", 171.018, 16.71], ["M9", 171.018, 18.31], ["M9", 171.018, 19.91], ["M9", 171.018, 21.51], ["M9", 171.018, 23.11], ["M9", 171.018, 24.71], ["M9", 171.018, 26.31], ["M9", 171.018, 27.91], ["M9", 171.018, 29.51], ["M9", 171.018, 31.11], ["M9", 177.498, 16.71], ["M9", 177.498, 18.31], ["M9", 177.498, 19.91], ["M9", 177.498, 21.51], ["M9", 177.498, 23.11], ["M9", 177.498, 24.71], ["M9", 177.498, 26.31], ["M9", 177.498, 27.91], ["M9", 177.498, 29.51], ["M9", 177.498, 31.11], ["M9", 248.778, 16.71], ["M9", 248.778, 18.31], ["M9", 248.778, 19.91], ["M9", 248.778, 21.51], ["M9", 248.778, 23.11], ["M9", 248.778, 24.71], ["M9", 248.778, 26.31], ["M9", 248.778, 27.91], ["M9", 248.778, 29.51], ["M9", 248.778, 31.11], ["M9", 255.258, 16.71], ["M9", 255.258, 18.31], ["M9", 255.258, 19.91], ["M9", 255.258, 21.51], ["M9", 255.258, 23.11], ["M9", 255.258, 24.71], ["M9", 255.258, 26.31], ["M9", 255.258, 27.91], ["M9", 255.258, 29.51], ["M9", 255.258, 31.11], ["M9", 326.538, 16.71], ["M9", 326.538, 18.31], ["M9", 326.538, 19.91], ["M9", 326.538, 21.51], ["M9", 326.538, 23.11], ["M9", 326.538, 24.71], ["M9", 326.538, 26.31], ["M9", 326.538, 27.91], ["M9", 326.538, 29.51], ["M9", 326.538, 31.11], ["M9", 333.018, 16.71], ["M9", 333.018, 18.31], ["M9", 333.018, 19.91], ["M9", 333.018, 21.51], ["M9", 333.018, 23.11], ["M9", 333.018, 24.71], ["M9", 333.018, 26.31], ["M9", 333.018, 27.91], ["M9", 333.018, 29.51], ["M9", 333.018, 31.11], ["M9", 54.378, 59.91], ["M9", 54.378, 61.51], ["M9", 54.378, 63.11], ["M9", 54.378, 64.71], ["M9", 54.378, 66.31], ["M9", 54.378, 67.91], ["M9", 54.378, 69.51], ["M9", 54.378, 71.11], ["M9", 54.378, 72.71], ["M9", 54.378, 74.31], ["M9", 60.858, 59.91], ["M9", 60.858, 61.51], ["M9", 60.858, 63.11], ["M9", 60.858, 64.71], ["M9", 60.858, 66.31], ["M9", 60.858, 67.91], ["M9", 60.858, 69.51], ["M9", 60.858, 71.11], ["M9", 60.858, 72.71], ["M9", 60.858, 74.31], ["M9", 132.138, 59.91], ["M9", 132.138, 61.51], ["M9", 132.138, 63.11], ["M9", 132.138, 64.71], ["M9", 132.138, 66.31], ["M9", 132.138, 67.91], ["M9", 132.138, 69.51], ["M9", 132.138, 71.11], ["M9", 132.138, 72.71], ["M9", 132.138, 74.31], ["M9", 138.618, 59.91], ["M9", 138.618, 61.51], ["M9", 138.618, 63.11], ["M9", 138.618, 64.71], ["M9", 138.618, 66.31], ["M9", 138.618, 67.91], ["M9", 138.618, 69.51], ["M9", 138.618, 71.11], ["M9", 138.618, 72.71], ["M9", 138.618, 74.31], ["M9", 209.898, 59.91], ["M9", 209.898, 61.51], ["M9", 209.898, 63.11], ["M9", 209.898, 64.71], ["M9", 209.898, 66.31], ["M9", 209.898, 67.91], ["M9", 209.898, 69.51], ["M9", 209.898, 71.11], ["M9", 209.898, 72.71], ["M9", 209.898, 74.31], ["M9", 216.378, 59.91], ["M9", 216.378, 61.51], ["M9", 216.378, 63.11], ["M9", 216.378, 64.71], ["M9", 216.378, 66.31], ["M9", 216.378, 67.91], ["M9", 216.378, 69.51], ["M9", 216.378, 71.11], ["M9", 216.378, 72.71], ["M9", 216.378, 74.31], ["M9", 287.658, 59.91], ["M9", 287.658, 61.51], ["M9", 287.658, 63.11], ["M9", 287.658, 64.71], ["M9", 287.658, 66.31], ["M9", 287.658, 67.91], ["M9", 287.658, 69.51], ["M9", 287.658, 71.11], ["M9", 287.658, 72.71], ["M9", 287.658, 74.31], ["M9", 294.138, 59.91], ["M9", 294.138, 61.51], ["M9", 294.138, 63.11], ["M9", 294.138, 64.71], ["M9", 294.138, 66.31], ["M9", 294.138, 67.91], ["M9", 294.138, 69.51], ["M9", 294.138, 71.11], ["M9", 294.138, 72.71], ["M9", 294.138, 74.31], ["M9", 365.418, 59.91], ["M9", 365.418, 61.51], ["M9", 365.418, 63.11], ["M9", 365.418, 64.71], ["M9", 365.418, 66.31], ["M9", 365.418, 67.91], ["M9", 365.418, 69.51], ["M9", 365.418, 71.11], ["M9", 365.418, 72.71], ["M9", 365.418, 74.31], ["M9", 371.898, 59.91], ["M9", 371.898, 61.51], ["M9", 371.898, 63.11], ["M9", 371.898, 64.71], ["M9", 371.898, 66.31], ["M9", 371.898, 67.91], ["M9", 371.898, 69.51], ["M9", 371.898, 71.11], ["M9", 371.898, 72.71], ["M9", 371.898, 74.31], ["M9", 15.498, 103.11], ["M9", 15.498, 104.71], ["M9", 15.498, 106.31], ["M9", 15.498, 107.91], ["M9", 15.498, 109.51], ["M9", 15.498, 111.11], ["M9", 15.498, 112.71], ["M9", 15.498, 114.31], ["M9", 15.498, 115.91], ["M9", 15.498, 117.51], ["M9", 21.978, 103.11], ["M9", 21.978, 104.71], ["M9", 21.978, 106.31], ["M9", 21.978, 107.91], ["M9", 21.978, 109.51], ["M9", 21.978, 111.11], ["M9", 21.978, 112.71], ["M9", 21.978, 114.31], ["M9", 21.978, 115.91], ["M9", 21.978, 117.51], ["M9", 93.258, 103.11], ["M9", 93.258, 104.71], ["M9", 93.258, 106.31], ["M9", 93.258, 107.91], ["M9", 93.258, 109.51], ["M9", 93.258, 111.11], ["M9", 93.258, 112.71], ["M9", 93.258, 114.31], ["M9", 93.258, 115.91], ["M9", 93.258, 117.51], ["M9", 99.738, 103.11], ["M9", 99.738, 104.71], ["M9", 99.738, 106.31], ["M9", 99.738, 107.91], ["M9", 99.738, 109.51], ["M9", 99.738, 111.11], ["M9", 99.738, 112.71], ["M9", 99.738, 114.31], ["M9", 99.738, 115.91], ["M9", 99.738, 117.51], ["M9", 171.018, 103.11], ["M9", 171.018, 104.71], ["M9", 171.018, 106.31], ["M9", 171.018, 107.91], ["M9", 171.018, 109.51], ["M9", 171.018, 111.11], ["M9", 171.018, 112.71], ["M9", 171.018, 114.31], ["M9", 171.018, 115.91], ["M9", 171.018, 117.51], ["M9", 177.498, 103.11], ["M9", 177.498, 104.71], ["M9", 177.498, 106.31], ["M9", 177.498, 107.91], ["M9", 177.498, 109.51], ["M9", 177.498, 111.11], ["M9", 177.498, 112.71], ["M9", 177.498, 114.31], ["M9", 177.498, 115.91], ["M9", 177.498, 117.51], ["M9", 248.778, 103.11], ["M9", 248.778, 104.71], ["M9", 248.778, 106.31], ["M9", 248.778, 107.91], ["M9", 248.778, 109.51], ["M9", 248.778, 111.11], ["M9", 248.778, 112.71], ["M9", 248.778, 114.31], ["M9", 248.778, 115.91], ["M9", 248.778, 117.51], ["M9", 255.258, 103.11], ["M9", 255.258, 104.71], ["M9", 255.258, 106.31], ["M9", 255.258, 107.91], ["M9", 255.258, 109.51], ["M9", 255.258, 111.11], ["M9", 255.258, 112.71], ["M9", 255.258, 114.31], ["M9", 255.258, 115.91], ["M9", 255.258, 117.51], ["M9", 326.538, 103.11], ["M9", 326.538, 104.71], ["M9", 326.538, 106.31], ["M9", 326.538, 107.91], ["M9", 326.538, 109.51], ["M9", 326.538, 111.11], ["M9", 326.538, 112.71], ["M9", 326.538, 114.31], ["M9", 326.538, 115.91], ["M9", 326.538, 117.51], ["M9", 333.018, 103.11], ["M9", 333.018, 104.71], ["M9", 333.018, 106.31], ["M9", 333.018, 107.91], ["M9", 333.018, 109.51], ["M9", 333.018, 111.11], ["M9", 333.018, 112.71], ["M9", 333.018, 114.31], ["M9", 333.018, 115.91], ["M9", 333.018, 117.51], ["M9", 54.378, 146.31], ["M9", 54.378, 147.91], ["M9", 54.378, 149.51], ["M9", 54.378, 151.11], ["M9", 54.378, 152.71], ["M9", 54.378, 154.31], ["M9", 54.378, 155.91], ["M9", 54.378, 157.51], ["M9", 54.378, 159.11], ["M9", 54.378, 160.71], ["M9", 60.858, 146.31], ["M9", 60.858, 147.91], ["M9", 60.858, 149.51], ["M9", 60.858, 151.11], ["M9", 60.858, 152.71], ["M9", 60.858, 154.31], ["M9", 60.858, 155.91], ["M9", 60.858, 157.51], ["M9", 60.858, 159.11], ["M9", 60.858, 160.71], ["M9", 132.138, 146.31], ["M9", 132.138, 147.91], ["M9", 132.138, 149.51], ["M9", 132.138, 151.11], ["M9", 132.138, 152.71], ["M9", 132.138, 154.31], ["M9", 132.138, 155.91], ["M9", 132.138, 157.51], ["M9", 132.138, 159.11], ["M9", 132.138, 160.71], ["M9", 138.618, 146.31], ["M9", 138.618, 147.91], ["M9", 138.618, 149.51], ["M9", 138.618, 151.11], ["M9", 138.618, 152.71], ["M9", 138.618, 154.31], ["M9", 138.618, 155.91], ["M9", 138.618, 157.51], ["M9", 138.618, 159.11], ["M9", 138.618, 160.71], ["M9", 209.898, 146.31], ["M9", 209.898, 147.91], ["M9", 209.898, 149.51], ["M9", 209.898, 151.11], ["M9", 209.898, 152.71], ["M9", 209.898, 154.31], ["M9", 209.898, 155.91], ["M9", 209.898, 157.51], ["M9", 209.898, 159.11], ["M9", 209.898, 160.71], ["M9", 216.378, 146.31], ["M9", 216.378, 147.91], ["M9", 216.378, 149.51], ["M9", 216.378, 151.11], ["M9", 216.378, 152.71], ["M9", 216.378, 154.31], ["M9", 216.378, 155.91], ["M9", 216.378, 157.51], ["M9", 216.378, 159.11], ["M9", 216.378, 160.71], ["M9", 287.658, 146.31], ["M9", 287.658, 147.91], ["M9", 287.658, 149.51], ["M9", 287.658, 151.11], ["M9", 287.658, 152.71], ["M9", 287.658, 154.31], ["M9", 287.658, 155.91], ["M9", 287.658, 157.51], ["M9", 287.658, 159.11], ["M9", 287.658, 160.71], ["M9", 294.138, 146.31], ["M9", 294.138, 147.91], ["M9", 294.138, 149.51], ["M9", 294.138, 151.11], ["M9", 294.138, 152.71], ["M9", 294.138, 154.31], ["M9", 294.138, 155.91], ["M9", 294.138, 157.51], ["M9", 294.138, 159.11], ["M9", 294.138, 160.71], ["M9", 365.418, 146.31], ["M9", 365.418, 147.91], ["M9", 365.418, 149.51], ["M9", 365.418, 151.11], ["M9", 365.418, 152.71], ["M9", 365.418, 154.31], ["M9", 365.418, 155.91], ["M9", 365.418, 157.51], ["M9", 365.418, 159.11], ["M9", 365.418, 160.71], ["M9", 371.898, 146.31], ["M9", 371.898, 147.91], ["M9", 371.898, 149.51], ["M9", 371.898, 151.11], ["M9", 371.898, 152.71], ["M9", 371.898, 154.31], ["M9", 371.898, 155.91], ["M9", 371.898, 157.51], ["M9", 371.898, 159.11], ["M9", 371.898, 160.71], ["M9", 15.498, 189.51], ["M9", 15.498, 191.11], ["M9", 15.498, 192.71], ["M9", 15.498, 194.31], ["M9", 15.498, 195.91], ["M9", 15.498, 197.51], ["M9", 15.498, 199.11], ["M9", 15.498, 200.71], ["M9", 15.498, 202.31], ["M9", 15.498, 203.91], ["M9", 21.978, 189.51], ["M9", 21.978, 191.11], ["M9", 21.978, 192.71], ["M9", 21.978, 194.31], ["M9", 21.978, 195.91], ["M9", 21.978, 197.51], ["M9", 21.978, 199.11], ["M9", 21.978, 200.71], ["M9", 21.978, 202.31], ["M9", 21.978, 203.91], ["M9", 93.258, 189.51], ["M9", 93.258, 191.11], ["M9", 93.258, 192.71], ["M9", 93.258, 194.31], ["M9", 93.258, 195.91], ["M9", 93.258, 197.51], ["M9", 93.258, 199.11], ["M9", 93.258, 200.71], ["M9", 93.258, 202.31], ["M9", 93.258, 203.91], ["M9", 99.738, 189.51], ["M9", 99.738, 191.11], ["M9", 99.738, 192.71], ["M9", 99.738, 194.31], ["M9", 99.738, 195.91], ["M9", 99.738, 197.51], ["M9", 99.738, 199.11], ["M9", 99.738, 200.71], ["M9", 99.738, 202.31], ["M9", 99.738, 203.91], ["M9", 171.018, 189.51], ["M9", 171.018, 191.11], ["M9", 171.018, 192.71], ["M9", 171.018, 194.31], ["M9", 171.018, 195.91], ["M9", 171.018, 197.51], ["M9", 171.018, 199.11], ["M9", 171.018, 200.71], ["M9", 171.018, 202.31], ["M9", 171.018, 203.91], ["M9", 177.498, 189.51], ["M9", 177.498, 191.11], ["M9", 177.498, 192.71], ["M9", 177.498, 194.31], ["M9", 177.498, 195.91], ["M9", 177.498, 197.51], ["M9", 177.498, 199.11], ["M9", 177.498, 200.71], ["M9", 177.498, 202.31], ["M9", 177.498, 203.91], ["M9", 248.778, 189.51], ["M9", 248.778, 191.11], ["M9", 248.778, 192.71], ["M9", 248.778, 194.31], ["M9", 248.778, 195.91], ["M9", 248.778, 197.51], ["M9", 248.778, 199.11], ["M9", 248.778, 200.71], ["M9", 248.778, 202.31], ["M9", 248.778, 203.91], ["M9", 255.258, 189.51], ["M9", 255.258, 191.11], ["M9", 255.258, 192.71], ["M9", 255.258, 194.31], ["M9", 255.258, 195.91], ["M9", 255.258, 197.51], ["M9", 255.258, 199.11], ["M9", 255.258, 200.71], ["M9", 255.258, 202.31], ["M9", 255.258, 203.91], ["M9", 326.538, 189.51], ["M9", 326.538, 191.11], ["M9", 326.538, 192.71], ["M9", 326.538, 194.31], ["M9", 326.538, 195.91], ["M9", 326.538, 197.51], ["M9", 326.538, 199.11], ["M9", 326.538, 200.71], ["M9", 326.538, 202.31], ["M9", 326.538, 203.91], ["M9", 333.018, 189.51], ["M9", 333.018, 191.11], ["M9", 333.018, 192.71], ["M9", 333.018, 194.31], ["M9", 333.018, 195.91], ["M9", 333.018, 197.51], ["M9", 333.018, 199.11], ["M9", 333.018, 200.71], ["M9", 333.018, 202.31], ["M9", 333.018, 203.91], ["M9", 54.378, 232.71], ["M9", 54.378, 234.31], ["M9", 54.378, 235.91], ["M9", 54.378, 237.51], ["M9", 54.378, 239.11], ["M9", 54.378, 240.71], ["M9", 54.378, 242.31], ["M9", 54.378, 243.91], ["M9", 54.378, 245.51], ["M9", 54.378, 247.11], ["M9", 60.858, 232.71], ["M9", 60.858, 234.31], ["M9", 60.858, 235.91], ["M9", 60.858, 237.51], ["M9", 60.858, 239.11], ["M9", 60.858, 240.71], ["M9", 60.858, 242.31], ["M9", 60.858, 243.91], ["M9", 60.858, 245.51], ["M9", 60.858, 247.11], ["M9", 132.138, 232.71], ["M9", 132.138, 234.31], ["M9", 132.138, 235.91], ["M9", 132.138, 237.51], ["M9", 132.138, 239.11], ["M9", 132.138, 240.71], ["M9", 132.138, 242.31], ["M9", 132.138, 243.91], ["M9", 132.138, 245.51], ["M9", 132.138, 247.11], ["M9", 138.618, 232.71], ["M9", 138.618, 234.31], ["M9", 138.618, 235.91], ["M9", 138.618, 237.51], ["M9", 138.618, 239.11], ["M9", 138.618, 240.71], ["M9", 138.618, 242.31], ["M9", 138.618, 243.91], ["M9", 138.618, 245.51], ["M9", 138.618, 247.11], ["M9", 209.898, 232.71], ["M9", 209.898, 234.31], ["M9", 209.898, 235.91], ["M9", 209.898, 237.51], ["M9", 209.898, 239.11], ["M9", 209.898, 240.71], ["M9", 209.898, 242.31], ["M9", 209.898, 243.91], ["M9", 209.898, 245.51], ["M9", 209.898, 247.11], ["M9", 216.378, 232.71], ["M9", 216.378, 234.31], ["M9", 216.378, 235.91], ["M9", 216.378, 237.51], ["M9", 216.378, 239.11], ["M9", 216.378, 240.71], ["M9", 216.378, 242.31], ["M9", 216.378, 243.91], ["M9", 216.378, 245.51], ["M9", 216.378, 247.11], ["M9", 287.658, 232.71], ["M9", 287.658, 234.31], ["M9", 287.658, 235.91], ["M9", 287.658, 237.51], ["M9", 287.658, 239.11], ["M9", 287.658, 240.71], ["M9", 287.658, 242.31], ["M9", 287.658, 243.91], ["M9", 287.658, 245.51], ["M9", 287.658, 247.11], ["M9", 294.138, 232.71], ["M9", 294.138, 234.31], ["M9", 294.138, 235.91], ["M9", 294.138, 237.51], ["M9", 294.138, 239.11], ["M9", 294.138, 240.71], ["M9", 294.138, 242.31], ["M9", 294.138, 243.91], ["M9", 294.138, 245.51], ["M9", 294.138, 247.11], ["M9", 365.418, 232.71], ["M9", 365.418, 234.31], ["M9", 365.418, 235.91], ["M9", 365.418, 237.51], ["M9", 365.418, 239.11], ["M9", 365.418, 240.71], ["M9", 365.418, 242.31], ["M9", 365.418, 243.91], ["M9", 365.418, 245.51], ["M9", 365.418, 247.11], ["M9", 371.898, 232.71], ["M9", 371.898, 234.31], ["M9", 371.898, 235.91], ["M9", 371.898, 237.51], ["M9", 371.898, 239.11], ["M9", 371.898, 240.71], ["M9", 371.898, 242.31], ["M9", 371.898, 243.91], ["M9", 371.898, 245.51], ["M9", 371.898, 247.11], ["M9", 15.498, 275.91], ["M9", 15.498, 277.51], ["M9", 15.498, 279.11], ["M9", 15.498, 280.71], ["M9", 15.498, 282.31], ["M9", 15.498, 283.91], ["M9", 15.498, 285.51], ["M9", 15.498, 287.11], ["M9", 15.498, 288.71], ["M9", 15.498, 290.31], ["M9", 21.978, 275.91], ["M9", 21.978, 277.51], ["M9", 21.978, 279.11], ["M9", 21.978, 280.71], ["M9", 21.978, 282.31], ["M9", 21.978, 283.91], ["M9", 21.978, 285.51], ["M9", 21.978, 287.11], ["M9", 21.978, 288.71], ["M9", 21.978, 290.31], ["M9", 93.258, 275.91], ["M9", 93.258, 277.51], ["M9", 93.258, 279.11], ["M9", 93.258, 280.71], ["M9", 93.258, 282.31], ["M9", 93.258, 283.91], ["M9", 93.258, 285.51], ["M9", 93.258, 287.11], ["M9", 93.258, 288.71], ["M9", 93.258, 290.31], ["M9", 99.738, 275.91], ["M9", 99.738, 277.51], ["M9", 99.738, 279.11], ["M9", 99.738, 280.71], ["M9", 99.738, 282.31], ["M9", 99.738, 283.91], ["M9", 99.738, 285.51], ["M9", 99.738, 287.11], ["M9", 99.738, 288.71], ["M9", 99.738, 290.31], ["M9", 171.018, 275.91], ["M9", 171.018, 277.51], ["M9", 171.018, 279.11], ["M9", 171.018, 280.71], ["M9", 171.018, 282.31], ["M9", 171.018, 283.91], ["M9", 171.018, 285.51], ["M9", 171.018, 287.11], ["M9", 171.018, 288.71], ["M9", 171.018, 290.31], ["M9", 177.498, 275.91], ["M9", 177.498, 277.51], ["M9", 177.498, 279.11], ["M9", 177.498, 280.71], ["M9", 177.498, 282.31], ["M9", 177.498, 283.91], ["M9", 177.498, 285.51], ["M9", 177.498, 287.11], ["M9", 177.498, 288.71], ["M9", 177.498, 290.31], ["M9", 248.778, 275.91], ["M9", 248.778, 277.51], ["M9", 248.778, 279.11], ["M9", 248.778, 280.71], ["M9", 248.778, 282.31], ["M9", 248.778, 283.91], ["M9", 248.778, 285.51], ["M9", 248.778, 287.11], ["M9", 248.778, 288.71], ["M9", 248.778, 290.31], ["M9", 255.258, 275.91], ["M9", 255.258, 277.51], ["M9", 255.258, 279.11], ["M9", 255.258, 280.71], ["M9", 255.258, 282.31], ["M9", 255.258, 283.91], ["M9", 255.258, 285.51], ["M9", 255.258, 287.11], ["M9", 255.258, 288.71], ["M9", 255.258, 290.31], ["M9", 326.538, 275.91], ["M9", 326.538, 277.51], ["M9", 326.538, 279.11], ["M9", 326.538, 280.71], ["M9", 326.538, 282.31], ["M9", 326.538, 283.91], ["M9", 326.538, 285.51], ["M9", 326.538, 287.11], ["M9", 326.538, 288.71], ["M9", 326.538, 290.31], ["M9", 333.018, 275.91], ["M9", 333.018, 277.51], ["M9", 333.018, 279.11], ["M9", 333.018, 280.71], ["M9", 333.018, 282.31], ["M9", 333.018, 283.91], ["M9", 333.018, 285.51], ["M9", 333.018, 287.11], ["M9", 333.018, 288.71], ["M9", 333.018, 290.31]]
sources.VSS = [["M9", 51.138, 16.71], ["M9", 51.138, 18.31], ["M9", 51.138, 19.91], ["M9", 51.138, 21.51], ["M9", 51.138, 23.11], ["M9", 51.138, 24.71], ["M9", 51.138, 26.31], ["M9", 51.138, 27.91], ["M9", 51.138, 29.51], ["M9", 51.138, 31.11], ["M9", 57.618, 16.71], ["M9", 57.618, 18.31], ["M9", 57.618, 19.91], ["M9", 57.618, 21.51], ["M9", 57.618, 23.11], ["M9", 57.618, 24.71], ["M9", 57.618, 26.31], ["M9", 57.618, 27.91], ["M9", 57.618, 29.51], ["M9", 57.618, 31.11], ["M9", 128.898, 16.71], ["M9", 128.898, 18.31], ["M9", 128.898, 19.91], ["M9", 128.898, 21.51], ["M9", 128.898, 23.11], ["M9", 128.898, 24.71], ["M9", 128.898, 26.31], ["M9", 128.898, 27.91], ["M9", 128.898, 29.51], ["M9", 128.898, 31.11], ["M9", 135.378, 16.71], ["M9", 135.378, 18.31], ["M9", 135.378, 19.91], ["M9", 135.378, 21.51], ["M9", 135.378, 23.11], ["M9", 135.378, 24.71], ["M9", 135.378, 26.31], ["M9", 135.378, 27.91], ["M9", 135.378, 29.51], ["M9", 135.378, 31.11], ["M9", 206.658, 16.71], ["M9", 206.658, 18.31], ["M9", 206.658, 19.91], ["M9", 206.658, 21.51], ["M9", 206.658, 23.11], ["M9", 206.658, 24.71], ["M9", 206.658, 26.31], ["M9", 206.658, 27.91], ["M9", 206.658, 29.51], ["M9", 206.658, 31.11], ["M9", 213.138, 16.71], ["M9", 213.138, 18.31], ["M9", 213.138, 19.91], ["M9", 213.138, 21.51], ["M9", 213.138, 23.11], ["M9", 213.138, 24.71], ["M9", 213.138, 26.31], ["M9", 213.138, 27.91], ["M9", 213.138, 29.51], ["M9", 213.138, 31.11], ["M9", 284.418, 16.71], ["M9", 284.418, 18.31], ["M9", 284.418, 19.91], ["M9", 284.418, 21.51], ["M9", 284.418, 23.11], ["M9", 284.418, 24.71], ["M9", 284.418, 26.31], ["M9", 284.418, 27.91], ["M9", 284.418, 29.51], ["M9", 284.418, 31.11], ["M9", 290.898, 16.71], ["M9", 290.898, 18.31], ["M9", 290.898, 19.91], ["M9", 290.898, 21.51], ["M9", 290.898, 23.11], ["M9", 290.898, 24.71], ["M9", 290.898, 26.31], ["M9", 290.898, 27.91], ["M9", 290.898, 29.51], ["M9", 290.898, 31.11], ["M9", 362.178, 16.71], ["M9", 362.178, 18.31], ["M9", 362.178, 19.91], ["M9", 362.178, 21.51], ["M9", 362.178, 23.11], ["M9", 362.178, 24.71], ["M9", 362.178, 26.31], ["M9", 362.178, 27.91], ["M9", 362.178, 29.51], ["M9", 362.178, 31.11], ["M9", 368.658, 16.71], ["M9", 368.658, 18.31], ["M9", 368.658, 19.91], ["M9", 368.658, 21.51], ["M9", 368.658, 23.11], ["M9", 368.658, 24.71], ["M9", 368.658, 26.31], ["M9", 368.658, 27.91], ["M9", 368.658, 29.51], ["M9", 368.658, 31.11], ["M9", 12.258, 59.91], ["M9", 12.258, 61.51], ["M9", 12.258, 63.11], ["M9", 12.258, 64.71], ["M9", 12.258, 66.31], ["M9", 12.258, 67.91], ["M9", 12.258, 69.51], ["M9", 12.258, 71.11], ["M9", 12.258, 72.71], ["M9", 12.258, 74.31], ["M9", 18.738, 59.91], ["M9", 18.738, 61.51], ["M9", 18.738, 63.11], ["M9", 18.738, 64.71], ["M9", 18.738, 66.31], ["M9", 18.738, 67.91], ["M9", 18.738, 69.51], ["M9", 18.738, 71.11], ["M9", 18.738, 72.71], ["M9", 18.738, 74.31], ["M9", 90.018, 59.91], ["M9", 90.018, 61.51], ["M9", 90.018, 63.11], ["M9", 90.018, 64.71], ["M9", 90.018, 66.31], ["M9", 90.018, 67.91], ["M9", 90.018, 69.51], ["M9", 90.018, 71.11], ["M9", 90.018, 72.71], ["M9", 90.018, 74.31], ["M9", 96.498, 59.91], ["M9", 96.498, 61.51], ["M9", 96.498, 63.11], ["M9", 96.498, 64.71], ["M9", 96.498, 66.31], ["M9", 96.498, 67.91], ["M9", 96.498, 69.51], ["M9", 96.498, 71.11], ["M9", 96.498, 72.71], ["M9", 96.498, 74.31], ["M9", 167.778, 59.91], ["M9", 167.778, 61.51], ["M9", 167.778, 63.11], ["M9", 167.778, 64.71], ["M9", 167.778, 66.31], ["M9", 167.778, 67.91], ["M9", 167.778, 69.51], ["M9", 167.778, 71.11], ["M9", 167.778, 72.71], ["M9", 167.778, 74.31], ["M9", 174.258, 59.91], ["M9", 174.258, 61.51], ["M9", 174.258, 63.11], ["M9", 174.258, 64.71], ["M9", 174.258, 66.31], ["M9", 174.258, 67.91], ["M9", 174.258, 69.51], ["M9", 174.258, 71.11], ["M9", 174.258, 72.71], ["M9", 174.258, 74.31], ["M9", 245.538, 59.91], ["M9", 245.538, 61.51], ["M9", 245.538, 63.11], ["M9", 245.538, 64.71], ["M9", 245.538, 66.31], ["M9", 245.538, 67.91], ["M9", 245.538, 69.51], ["M9", 245.538, 71.11], ["M9", 245.538, 72.71], ["M9", 245.538, 74.31], ["M9", 252.018, 59.91], ["M9", 252.018, 61.51], ["M9", 252.018, 63.11], ["M9", 252.018, 64.71], ["M9", 252.018, 66.31], ["M9", 252.018, 67.91], ["M9", 252.018, 69.51], ["M9", 252.018, 71.11], ["M9", 252.018, 72.71], ["M9", 252.018, 74.31], ["M9", 323.298, 59.91], ["M9", 323.298, 61.51], ["M9", 323.298, 63.11], ["M9", 323.298, 64.71], ["M9", 323.298, 66.31], ["M9", 323.298, 67.91], ["M9", 323.298, 69.51], ["M9", 323.298, 71.11], ["M9", 323.298, 72.71], ["M9", 323.298, 74.31], ["M9", 329.778, 59.91], ["M9", 329.778, 61.51], ["M9", 329.778, 63.11], ["M9", 329.778, 64.71], ["M9", 329.778, 66.31], ["M9", 329.778, 67.91], ["M9", 329.778, 69.51], ["M9", 329.778, 71.11], ["M9", 329.778, 72.71], ["M9", 329.778, 74.31], ["M9", 51.138, 103.11], ["M9", 51.138, 104.71], ["M9", 51.138, 106.31], ["M9", 51.138, 107.91], ["M9", 51.138, 109.51], ["M9", 51.138, 111.11], ["M9", 51.138, 112.71], ["M9", 51.138, 114.31], ["M9", 51.138, 115.91], ["M9", 51.138, 117.51], ["M9", 57.618, 103.11], ["M9", 57.618, 104.71], ["M9", 57.618, 106.31], ["M9", 57.618, 107.91], ["M9", 57.618, 109.51], ["M9", 57.618, 111.11], ["M9", 57.618, 112.71], ["M9", 57.618, 114.31], ["M9", 57.618, 115.91], ["M9", 57.618, 117.51], ["M9", 128.898, 103.11], ["M9", 128.898, 104.71], ["M9", 128.898, 106.31], ["M9", 128.898, 107.91], ["M9", 128.898, 109.51], ["M9", 128.898, 111.11], ["M9", 128.898, 112.71], ["M9", 128.898, 114.31], ["M9", 128.898, 115.91], ["M9", 128.898, 117.51], ["M9", 135.378, 103.11], ["M9", 135.378, 104.71], ["M9", 135.378, 106.31], ["M9", 135.378, 107.91], ["M9", 135.378, 109.51], ["M9", 135.378, 111.11], ["M9", 135.378, 112.71], ["M9", 135.378, 114.31], ["M9", 135.378, 115.91], ["M9", 135.378, 117.51], ["M9", 206.658, 103.11], ["M9", 206.658, 104.71], ["M9", 206.658, 106.31], ["M9", 206.658, 107.91], ["M9", 206.658, 109.51], ["M9", 206.658, 111.11], ["M9", 206.658, 112.71], ["M9", 206.658, 114.31], ["M9", 206.658, 115.91], ["M9", 206.658, 117.51], ["M9", 213.138, 103.11], ["M9", 213.138, 104.71], ["M9", 213.138, 106.31], ["M9", 213.138, 107.91], ["M9", 213.138, 109.51], ["M9", 213.138, 111.11], ["M9", 213.138, 112.71], ["M9", 213.138, 114.31], ["M9", 213.138, 115.91], ["M9", 213.138, 117.51], ["M9", 284.418, 103.11], ["M9", 284.418, 104.71], ["M9", 284.418, 106.31], ["M9", 284.418, 107.91], ["M9", 284.418, 109.51], ["M9", 284.418, 111.11], ["M9", 284.418, 112.71], ["M9", 284.418, 114.31], ["M9", 284.418, 115.91], ["M9", 284.418, 117.51], ["M9", 290.898, 103.11], ["M9", 290.898, 104.71], ["M9", 290.898, 106.31], ["M9", 290.898, 107.91], ["M9", 290.898, 109.51], ["M9", 290.898, 111.11], ["M9", 290.898, 112.71], ["M9", 290.898, 114.31], ["M9", 290.898, 115.91], ["M9", 290.898, 117.51], ["M9", 362.178, 103.11], ["M9", 362.178, 104.71], ["M9", 362.178, 106.31], ["M9", 362.178, 107.91], ["M9", 362.178, 109.51], ["M9", 362.178, 111.11], ["M9", 362.178, 112.71], ["M9", 362.178, 114.31], ["M9", 362.178, 115.91], ["M9", 362.178, 117.51], ["M9", 368.658, 103.11], ["M9", 368.658, 104.71], ["M9", 368.658, 106.31], ["M9", 368.658, 107.91], ["M9", 368.658, 109.51], ["M9", 368.658, 111.11], ["M9", 368.658, 112.71], ["M9", 368.658, 114.31], ["M9", 368.658, 115.91], ["M9", 368.658, 117.51], ["M9", 12.258, 146.31], ["M9", 12.258, 147.91], ["M9", 12.258, 149.51], ["M9", 12.258, 151.11], ["M9", 12.258, 152.71], ["M9", 12.258, 154.31], ["M9", 12.258, 155.91], ["M9", 12.258, 157.51], ["M9", 12.258, 159.11], ["M9", 12.258, 160.71], ["M9", 18.738, 146.31], ["M9", 18.738, 147.91], ["M9", 18.738, 149.51], ["M9", 18.738, 151.11], ["M9", 18.738, 152.71], ["M9", 18.738, 154.31], ["M9", 18.738, 155.91], ["M9", 18.738, 157.51], ["M9", 18.738, 159.11], ["M9", 18.738, 160.71], ["M9", 90.018, 146.31], ["M9", 90.018, 147.91], ["M9", 90.018, 149.51], ["M9", 90.018, 151.11], ["M9", 90.018, 152.71], ["M9", 90.018, 154.31], ["M9", 90.018, 155.91], ["M9", 90.018, 157.51], ["M9", 90.018, 159.11], ["M9", 90.018, 160.71], ["M9", 96.498, 146.31], ["M9", 96.498, 147.91], ["M9", 96.498, 149.51], ["M9", 96.498, 151.11], ["M9", 96.498, 152.71], ["M9", 96.498, 154.31], ["M9", 96.498, 155.91], ["M9", 96.498, 157.51], ["M9", 96.498, 159.11], ["M9", 96.498, 160.71], ["M9", 167.778, 146.31], ["M9", 167.778, 147.91], ["M9", 167.778, 149.51], ["M9", 167.778, 151.11], ["M9", 167.778, 152.71], ["M9", 167.778, 154.31], ["M9", 167.778, 155.91], ["M9", 167.778, 157.51], ["M9", 167.778, 159.11], ["M9", 167.778, 160.71], ["M9", 174.258, 146.31], ["M9", 174.258, 147.91], ["M9", 174.258, 149.51], ["M9", 174.258, 151.11], ["M9", 174.258, 152.71], ["M9", 174.258, 154.31], ["M9", 174.258, 155.91], ["M9", 174.258, 157.51], ["M9", 174.258, 159.11], ["M9", 174.258, 160.71], ["M9", 245.538, 146.31], ["M9", 245.538, 147.91], ["M9", 245.538, 149.51], ["M9", 245.538, 151.11], ["M9", 245.538, 152.71], ["M9", 245.538, 154.31], ["M9", 245.538, 155.91], ["M9", 245.538, 157.51], ["M9", 245.538, 159.11], ["M9", 245.538, 160.71], ["M9", 252.018, 146.31], ["M9", 252.018, 147.91], ["M9", 252.018, 149.51], ["M9", 252.018, 151.11], ["M9", 252.018, 152.71], ["M9", 252.018, 154.31], ["M9", 252.018, 155.91], ["M9", 252.018, 157.51], ["M9", 252.018, 159.11], ["M9", 252.018, 160.71], ["M9", 323.298, 146.31], ["M9", 323.298, 147.91], ["M9", 323.298, 149.51], ["M9", 323.298, 151.11], ["M9", 323.298, 152.71], ["M9", 323.298, 154.31], ["M9", 323.298, 155.91], ["M9", 323.298, 157.51], ["M9", 323.298, 159.11], ["M9", 323.298, 160.71], ["M9", 329.778, 146.31], ["M9", 329.778, 147.91], ["M9", 329.778, 149.51], ["M9", 329.778, 151.11], ["M9", 329.778, 152.71], ["M9", 329.778, 154.31], ["M9", 329.778, 155.91], ["M9", 329.778, 157.51], ["M9", 329.778, 159.11], ["M9", 329.778, 160.71], ["M9", 51.138, 189.51], ["M9", 51.138, 191.11], ["M9", 51.138, 192.71], ["M9", 51.138, 194.31], ["M9", 51.138, 195.91], ["M9", 51.138, 197.51], ["M9", 51.138, 199.11], ["M9", 51.138, 200.71], ["M9", 51.138, 202.31], ["M9", 51.138, 203.91], ["M9", 57.618, 189.51], ["M9", 57.618, 191.11], ["M9", 57.618, 192.71], ["M9", 57.618, 194.31], ["M9", 57.618, 195.91], ["M9", 57.618, 197.51], ["M9", 57.618, 199.11], ["M9", 57.618, 200.71], ["M9", 57.618, 202.31], ["M9", 57.618, 203.91], ["M9", 128.898, 189.51], ["M9", 128.898, 191.11], ["M9", 128.898, 192.71], ["M9", 128.898, 194.31], ["M9", 128.898, 195.91], ["M9", 128.898, 197.51], ["M9", 128.898, 199.11], ["M9", 128.898, 200.71], ["M9", 128.898, 202.31], ["M9", 128.898, 203.91], ["M9", 135.378, 189.51], ["M9", 135.378, 191.11], ["M9", 135.378, 192.71], ["M9", 135.378, 194.31], ["M9", 135.378, 195.91], ["M9", 135.378, 197.51], ["M9", 135.378, 199.11], ["M9", 135.378, 200.71], ["M9", 135.378, 202.31], ["M9", 135.378, 203.91], ["M9", 206.658, 189.51], ["M9", 206.658, 191.11], ["M9", 206.658, 192.71], ["M9", 206.658, 194.31], ["M9", 206.658, 195.91], ["M9", 206.658, 197.51], ["M9", 206.658, 199.11], ["M9", 206.658, 200.71], ["M9", 206.658, 202.31], ["M9", 206.658, 203.91], ["M9", 213.138, 189.51], ["M9", 213.138, 191.11], ["M9", 213.138, 192.71], ["M9", 213.138, 194.31], ["M9", 213.138, 195.91], ["M9", 213.138, 197.51], ["M9", 213.138, 199.11], ["M9", 213.138, 200.71], ["M9", 213.138, 202.31], ["M9", 213.138, 203.91], ["M9", 284.418, 189.51], ["M9", 284.418, 191.11], ["M9", 284.418, 192.71], ["M9", 284.418, 194.31], ["M9", 284.418, 195.91], ["M9", 284.418, 197.51], ["M9", 284.418, 199.11], ["M9", 284.418, 200.71], ["M9", 284.418, 202.31], ["M9", 284.418, 203.91], ["M9", 290.898, 189.51], ["M9", 290.898, 191.11], ["M9", 290.898, 192.71], ["M9", 290.898, 194.31], ["M9", 290.898, 195.91], ["M9", 290.898, 197.51], ["M9", 290.898, 199.11], ["M9", 290.898, 200.71], ["M9", 290.898, 202.31], ["M9", 290.898, 203.91], ["M9", 362.178, 189.51], ["M9", 362.178, 191.11], ["M9", 362.178, 192.71], ["M9", 362.178, 194.31], ["M9", 362.178, 195.91], ["M9", 362.178, 197.51], ["M9", 362.178, 199.11], ["M9", 362.178, 200.71], ["M9", 362.178, 202.31], ["M9", 362.178, 203.91], ["M9", 368.658, 189.51], ["M9", 368.658, 191.11], ["M9", 368.658, 192.71], ["M9", 368.658, 194.31], ["M9", 368.658, 195.91], ["M9", 368.658, 197.51], ["M9", 368.658, 199.11], ["M9", 368.658, 200.71], ["M9", 368.658, 202.31], ["M9", 368.658, 203.91], ["M9", 12.258, 232.71], ["M9", 12.258, 234.31], ["M9", 12.258, 235.91], ["M9", 12.258, 237.51], ["M9", 12.258, 239.11], ["M9", 12.258, 240.71], ["M9", 12.258, 242.31], ["M9", 12.258, 243.91], ["M9", 12.258, 245.51], ["M9", 12.258, 247.11], ["M9", 18.738, 232.71], ["M9", 18.738, 234.31], ["M9", 18.738, 235.91], ["M9", 18.738, 237.51], ["M9", 18.738, 239.11], ["M9", 18.738, 240.71], ["M9", 18.738, 242.31], ["M9", 18.738, 243.91], ["M9", 18.738, 245.51], ["M9", 18.738, 247.11], ["M9", 90.018, 232.71], ["M9", 90.018, 234.31], ["M9", 90.018, 235.91], ["M9", 90.018, 237.51], ["M9", 90.018, 239.11], ["M9", 90.018, 240.71], ["M9", 90.018, 242.31], ["M9", 90.018, 243.91], ["M9", 90.018, 245.51], ["M9", 90.018, 247.11], ["M9", 96.498, 232.71], ["M9", 96.498, 234.31], ["M9", 96.498, 235.91], ["M9", 96.498, 237.51], ["M9", 96.498, 239.11], ["M9", 96.498, 240.71], ["M9", 96.498, 242.31], ["M9", 96.498, 243.91], ["M9", 96.498, 245.51], ["M9", 96.498, 247.11], ["M9", 167.778, 232.71], ["M9", 167.778, 234.31], ["M9", 167.778, 235.91], ["M9", 167.778, 237.51], ["M9", 167.778, 239.11], ["M9", 167.778, 240.71], ["M9", 167.778, 242.31], ["M9", 167.778, 243.91], ["M9", 167.778, 245.51], ["M9", 167.778, 247.11], ["M9", 174.258, 232.71], ["M9", 174.258, 234.31], ["M9", 174.258, 235.91], ["M9", 174.258, 237.51], ["M9", 174.258, 239.11], ["M9", 174.258, 240.71], ["M9", 174.258, 242.31], ["M9", 174.258, 243.91], ["M9", 174.258, 245.51], ["M9", 174.258, 247.11], ["M9", 245.538, 232.71], ["M9", 245.538, 234.31], ["M9", 245.538, 235.91], ["M9", 245.538, 237.51], ["M9", 245.538, 239.11], ["M9", 245.538, 240.71], ["M9", 245.538, 242.31], ["M9", 245.538, 243.91], ["M9", 245.538, 245.51], ["M9", 245.538, 247.11], ["M9", 252.018, 232.71], ["M9", 252.018, 234.31], ["M9", 252.018, 235.91], ["M9", 252.018, 237.51], ["M9", 252.018, 239.11], ["M9", 252.018, 240.71], ["M9", 252.018, 242.31], ["M9", 252.018, 243.91], ["M9", 252.018, 245.51], ["M9", 252.018, 247.11], ["M9", 323.298, 232.71], ["M9", 323.298, 234.31], ["M9", 323.298, 235.91], ["M9", 323.298, 237.51], ["M9", 323.298, 239.11], ["M9", 323.298, 240.71], ["M9", 323.298, 242.31], ["M9", 323.298, 243.91], ["M9", 323.298, 245.51], ["M9", 323.298, 247.11], ["M9", 329.778, 232.71], ["M9", 329.778, 234.31], ["M9", 329.778, 235.91], ["M9", 329.778, 237.51], ["M9", 329.778, 239.11], ["M9", 329.778, 240.71], ["M9", 329.778, 242.31], ["M9", 329.778, 243.91], ["M9", 329.778, 245.51], ["M9", 329.778, 247.11], ["M9", 51.138, 275.91], ["M9", 51.138, 277.51], ["M9", 51.138, 279.11], ["M9", 51.138, 280.71], ["M9", 51.138, 282.31], ["M9", 51.138, 283.91], ["M9", 51.138, 285.51], ["M9", 51.138, 287.11], ["M9", 51.138, 288.71], ["M9", 51.138, 290.31], ["M9", 57.618, 275.91], ["M9", 57.618, 277.51], ["M9", 57.618, 279.11], ["M9", 57.618, 280.71], ["M9", 57.618, 282.31], ["M9", 57.618, 283.91], ["M9", 57.618, 285.51], ["M9", 57.618, 287.11], ["M9", 57.618, 288.71], ["M9", 57.618, 290.31], ["M9", 128.898, 275.91], ["M9", 128.898, 277.51], ["M9", 128.898, 279.11], ["M9", 128.898, 280.71], ["M9", 128.898, 282.31], ["M9", 128.898, 283.91], ["M9", 128.898, 285.51], ["M9", 128.898, 287.11], ["M9", 128.898, 288.71], ["M9", 128.898, 290.31], ["M9", 135.378, 275.91], ["M9", 135.378, 277.51], ["M9", 135.378, 279.11], ["M9", 135.378, 280.71], ["M9", 135.378, 282.31], ["M9", 135.378, 283.91], ["M9", 135.378, 285.51], ["M9", 135.378, 287.11], ["M9", 135.378, 288.71], ["M9", 135.378, 290.31], ["M9", 206.658, 275.91], ["M9", 206.658, 277.51], ["M9", 206.658, 279.11], ["M9", 206.658, 280.71], ["M9", 206.658, 282.31], ["M9", 206.658, 283.91], ["M9", 206.658, 285.51], ["M9", 206.658, 287.11], ["M9", 206.658, 288.71], ["M9", 206.658, 290.31], ["M9", 213.138, 275.91], ["M9", 213.138, 277.51], ["M9", 213.138, 279.11], ["M9", 213.138, 280.71], ["M9", 213.138, 282.31], ["M9", 213.138, 283.91], ["M9", 213.138, 285.51], ["M9", 213.138, 287.11], ["M9", 213.138, 288.71], ["M9", 213.138, 290.31], ["M9", 284.418, 275.91], ["M9", 284.418, 277.51], ["M9", 284.418, 279.11], ["M9", 284.418, 280.71], ["M9", 284.418, 282.31], ["M9", 284.418, 283.91], ["M9", 284.418, 285.51], ["M9", 284.418, 287.11], ["M9", 284.418, 288.71], ["M9", 284.418, 290.31], ["M9", 290.898, 275.91], ["M9", 290.898, 277.51], ["M9", 290.898, 279.11], ["M9", 290.898, 280.71], ["M9", 290.898, 282.31], ["M9", 290.898, 283.91], ["M9", 290.898, 285.51], ["M9", 290.898, 287.11], ["M9", 290.898, 288.71], ["M9", 290.898, 290.31], ["M9", 362.178, 275.91], ["M9", 362.178, 277.51], ["M9", 362.178, 279.11], ["M9", 362.178, 280.71], ["M9", 362.178, 282.31], ["M9", 362.178, 283.91], ["M9", 362.178, 285.51], ["M9", 362.178, 287.11], ["M9", 362.178, 288.71], ["M9", 362.178, 290.31], ["M9", 368.658, 275.91], ["M9", 368.658, 277.51], ["M9", 368.658, 279.11], ["M9", 368.658, 280.71], ["M9", 368.658, 282.31], ["M9", 368.658, 283.91], ["M9", 368.658, 285.51], ["M9", 368.658, 287.11], ["M9", 368.658, 288.71], ["M9", 368.658, 290.31]]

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
