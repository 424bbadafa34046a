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
# The package's bump map (floorplan document, section 6): bumps of 16 um on
# a 38.88 x 50.4 um grid, VDD and VSS in a checkerboard, feed the M9 straps
# under them along the pad's whole 16 um, one point a strap width (written
# by flow/stx_top/power_sources.py from 3_pdn.odb).
[power]
sources.VDD = [["M9", 15.498, 20.31], ["M9", 15.498, 21.91], ["M9", 15.498, 23.51], ["M9", 15.498, 25.11], ["M9", 15.498, 26.71], ["M9", 15.498, 28.31], ["M9", 15.498, 29.91], ["M9", 15.498, 31.51], ["M9", 15.498, 33.11], ["M9", 15.498, 34.71], ["M9", 21.978, 20.31], ["M9", 21.978, 21.91], ["M9", 21.978, 23.51], ["M9", 21.978, 25.11], ["M9", 21.978, 26.71], ["M9", 21.978, 28.31], ["M9", 21.978, 29.91], ["M9", 21.978, 31.51], ["M9", 21.978, 33.11], ["M9", 21.978, 34.71], ["M9", 93.258, 20.31], ["M9", 93.258, 21.91], ["M9", 93.258, 23.51], ["M9", 93.258, 25.11], ["M9", 93.258, 26.71], ["M9", 93.258, 28.31], ["M9", 93.258, 29.91], ["M9", 93.258, 31.51], ["M9", 93.258, 33.11], ["M9", 93.258, 34.71], ["M9", 99.738, 20.31], ["M9", 99.738, 21.91], ["M9", 99.738, 23.51], ["M9", 99.738, 25.11], ["M9", 99.738, 26.71], ["M9", 99.738, 28.31], ["M9", 99.738, 29.91], ["M9", 99.738, 31.51], ["M9", 99.738, 33.11], ["M9", 99.738, 34.71], ["M9", 171.018, 20.31], ["M9", 171.018, 21.91], ["M9", 171.018, 23.51], ["M9", 171.018, 25.11], ["M9", 171.018, 26.71], ["M9", 171.018, 28.31], ["M9", 171.018, 29.91], ["M9", 171.018, 31.51], ["M9", 171.018, 33.11], ["M9", 171.018, 34.71], ["M9", 177.498, 20.31], ["M9", 177.498, 21.91], ["M9", 177.498, 23.51], ["M9", 177.498, 25.11], ["M9", 177.498, 26.71], ["M9", 177.498, 28.31], ["M9", 177.498, 29.91], ["M9", 177.498, 31.51], ["M9", 177.498, 33.11], ["M9", 177.498, 34.71], ["M9", 248.778, 20.31], ["M9", 248.778, 21.91], ["M9", 248.778, 23.51], ["M9", 248.778, 25.11], ["M9", 248.778, 26.71], ["M9", 248.778, 28.31], ["M9", 248.778, 29.91], ["M9", 248.778, 31.51], ["M9", 248.778, 33.11], ["M9", 248.778, 34.71], ["M9", 255.258, 20.31], ["M9", 255.258, 21.91], ["M9", 255.258, 23.51], ["M9", 255.258, 25.11], ["M9", 255.258, 26.71], ["M9", 255.258, 28.31], ["M9", 255.258, 29.91], ["M9", 255.258, 31.51], ["M9", 255.258, 33.11], ["M9", 255.258, 34.71], ["M9", 326.538, 20.31], ["M9", 326.538, 21.91], ["M9", 326.538, 23.51], ["M9", 326.538, 25.11], ["M9", 326.538, 26.71], ["M9", 326.538, 28.31], ["M9", 326.538, 29.91], ["M9", 326.538, 31.51], ["M9", 326.538, 33.11], ["M9", 326.538, 34.71], ["M9", 333.018, 20.31], ["M9", 333.018, 21.91], ["M9", 333.018, 23.51], ["M9", 333.018, 25.11], ["M9", 333.018, 26.71], ["M9", 333.018, 28.31], ["M9", 333.018, 29.91], ["M9", 333.018, 31.51], ["M9", 333.018, 33.11], ["M9", 333.018, 34.71], ["M9", 54.378, 70.71], ["M9", 54.378, 72.31], ["M9", 54.378, 73.91], ["M9", 54.378, 75.51], ["M9", 54.378, 77.11], ["M9", 54.378, 78.71], ["M9", 54.378, 80.31], ["M9", 54.378, 81.91], ["M9", 54.378, 83.51], ["M9", 54.378, 85.11], ["M9", 60.858, 70.71], ["M9", 60.858, 72.31], ["M9", 60.858, 73.91], ["M9", 60.858, 75.51], ["M9", 60.858, 77.11], ["M9", 60.858, 78.71], ["M9", 60.858, 80.31], ["M9", 60.858, 81.91], ["M9", 60.858, 83.51], ["M9", 60.858, 85.11], ["M9", 132.138, 70.71], ["M9", 132.138, 72.31], ["M9", 132.138, 73.91], ["M9", 132.138, 75.51], ["M9", 132.138, 77.11], ["M9", 132.138, 78.71], ["M9", 132.138, 80.31], ["M9", 132.138, 81.91], ["M9", 132.138, 83.51], ["M9", 132.138, 85.11], ["M9", 138.618, 70.71], ["M9", 138.618, 72.31], ["M9", 138.618, 73.91], ["M9", 138.618, 75.51], ["M9", 138.618, 77.11], ["M9", 138.618, 78.71], ["M9", 138.618, 80.31], ["M9", 138.618, 81.91], ["M9", 138.618, 83.51], ["M9", 138.618, 85.11], ["M9", 209.898, 70.71], ["M9", 209.898, 72.31], ["M9", 209.898, 73.91], ["M9", 209.898, 75.51], ["M9", 209.898, 77.11], ["M9", 209.898, 78.71], ["M9", 209.898, 80.31], ["M9", 209.898, 81.91], ["M9", 209.898, 83.51], ["M9", 209.898, 85.11], ["M9", 216.378, 70.71], ["M9", 216.378, 72.31], ["M9", 216.378, 73.91], ["M9", 216.378, 75.51], ["M9", 216.378, 77.11], ["M9", 216.378, 78.71], ["M9", 216.378, 80.31], ["M9", 216.378, 81.91], ["M9", 216.378, 83.51], ["M9", 216.378, 85.11], ["M9", 287.658, 70.71], ["M9", 287.658, 72.31], ["M9", 287.658, 73.91], ["M9", 287.658, 75.51], ["M9", 287.658, 77.11], ["M9", 287.658, 78.71], ["M9", 287.658, 80.31], ["M9", 287.658, 81.91], ["M9", 287.658, 83.51], ["M9", 287.658, 85.11], ["M9", 294.138, 70.71], ["M9", 294.138, 72.31], ["M9", 294.138, 73.91], ["M9", 294.138, 75.51], ["M9", 294.138, 77.11], ["M9", 294.138, 78.71], ["M9", 294.138, 80.31], ["M9", 294.138, 81.91], ["M9", 294.138, 83.51], ["M9", 294.138, 85.11], ["M9", 365.418, 70.71], ["M9", 365.418, 72.31], ["M9", 365.418, 73.91], ["M9", 365.418, 75.51], ["M9", 365.418, 77.11], ["M9", 365.418, 78.71], ["M9", 365.418, 80.31], ["M9", 365.418, 81.91], ["M9", 365.418, 83.51], ["M9", 365.418, 85.11], ["M9", 371.898, 70.71], ["M9", 371.898, 72.31], ["M9", 371.898, 73.91], ["M9", 371.898, 75.51], ["M9", 371.898, 77.11], ["M9", 371.898, 78.71], ["M9", 371.898, 80.31], ["M9", 371.898, 81.91], ["M9", 371.898, 83.51], ["M9", 371.898, 85.11], ["M9", 15.498, 121.11], ["M9", 15.498, 122.71], ["M9", 15.498, 124.31], ["M9", 15.498, 125.91], ["M9", 15.498, 127.51], ["M9", 15.498, 129.11], ["M9", 15.498, 130.71], ["M9", 15.498, 132.31], ["M9", 15.498, 133.91], ["M9", 15.498, 135.51], ["M9", 21.978, 121.11], ["M9", 21.978, 122.71], ["M9", 21.978, 124.31], ["M9", 21.978, 125.91], ["M9", 21.978, 127.51], ["M9", 21.978, 129.11], ["M9", 21.978, 130.71], ["M9", 21.978, 132.31], ["M9", 21.978, 133.91], ["M9", 21.978, 135.51], ["M9", 93.258, 121.11], ["M9", 93.258, 122.71], ["M9", 93.258, 124.31], ["M9", 93.258, 125.91], ["M9", 93.258, 127.51], ["M9", 93.258, 129.11], ["M9", 93.258, 130.71], ["M9", 93.258, 132.31], ["M9", 93.258, 133.91], ["M9", 93.258, 135.51], ["M9", 99.738, 121.11], ["M9", 99.738, 122.71], ["M9", 99.738, 124.31], ["M9", 99.738, 125.91], ["M9", 99.738, 127.51], ["M9", 99.738, 129.11], ["M9", 99.738, 130.71], ["M9", 99.738, 132.31], ["M9", 99.738, 133.91], ["M9", 99.738, 135.51], ["M9", 171.018, 121.11], ["M9", 171.018, 122.71], ["M9", 171.018, 124.31], ["M9", 171.018, 125.91], ["M9", 171.018, 127.51], ["M9", 171.018, 129.11], ["M9", 171.018, 130.71], ["M9", 171.018, 132.31], ["M9", 171.018, 133.91], ["M9", 171.018, 135.51], ["M9", 177.498, 121.11], ["M9", 177.498, 122.71], ["M9", 177.498, 124.31], ["M9", 177.498, 125.91], ["M9", 177.498, 127.51], ["M9", 177.498, 129.11], ["M9", 177.498, 130.71], ["M9", 177.498, 132.31], ["M9", 177.498, 133.91], ["M9", 177.498, 135.51], ["M9", 248.778, 121.11], ["M9", 248.778, 122.71], ["M9", 248.778, 124.31], ["M9", 248.778, 125.91], ["M9", 248.778, 127.51], ["M9", 248.778, 129.11], ["M9", 248.778, 130.71], ["M9", 248.778, 132.31], ["M9", 248.778, 133.91], ["M9", 248.778, 135.51], ["M9", 255.258, 121.11], ["M9", 255.258, 122.71], ["M9", 255.258, 124.31], ["M9", 255.258, 125.91], ["M9", 255.258, 127.51], ["M9", 255.258, 129.11], ["M9", 255.258, 130.71], ["M9", 255.258, 132.31], ["M9", 255.258, 133.91], ["M9", 255.258, 135.51], ["M9", 326.538, 121.11], ["M9", 326.538, 122.71], ["M9", 326.538, 124.31], ["M9", 326.538, 125.91], ["M9", 326.538, 127.51], ["M9", 326.538, 129.11], ["M9", 326.538, 130.71], ["M9", 326.538, 132.31], ["M9", 326.538, 133.91], ["M9", 326.538, 135.51], ["M9", 333.018, 121.11], ["M9", 333.018, 122.71], ["M9", 333.018, 124.31], ["M9", 333.018, 125.91], ["M9", 333.018, 127.51], ["M9", 333.018, 129.11], ["M9", 333.018, 130.71], ["M9", 333.018, 132.31], ["M9", 333.018, 133.91], ["M9", 333.018, 135.51], ["M9", 54.378, 171.51], ["M9", 54.378, 173.11], ["M9", 54.378, 174.71], ["M9", 54.378, 176.31], ["M9", 54.378, 177.91], ["M9", 54.378, 179.51], ["M9", 54.378, 181.11], ["M9", 54.378, 182.71], ["M9", 54.378, 184.31], ["M9", 54.378, 185.91], ["M9", 60.858, 171.51], ["M9", 60.858, 173.11], ["M9", 60.858, 174.71], ["M9", 60.858, 176.31], ["M9", 60.858, 177.91], ["M9", 60.858, 179.51], ["M9", 60.858, 181.11], ["M9", 60.858, 182.71], ["M9", 60.858, 184.31], ["M9", 60.858, 185.91], ["M9", 132.138, 171.51], ["M9", 132.138, 173.11], ["M9", 132.138, 174.71], ["M9", 132.138, 176.31], ["M9", 132.138, 177.91], ["M9", 132.138, 179.51], ["M9", 132.138, 181.11], ["M9", 132.138, 182.71], ["M9", 132.138, 184.31], ["M9", 132.138, 185.91], ["M9", 138.618, 171.51], ["M9", 138.618, 173.11], ["M9", 138.618, 174.71], ["M9", 138.618, 176.31], ["M9", 138.618, 177.91], ["M9", 138.618, 179.51], ["M9", 138.618, 181.11], ["M9", 138.618, 182.71], ["M9", 138.618, 184.31], ["M9", 138.618, 185.91], ["M9", 209.898, 171.51], ["M9", 209.898, 173.11], ["M9", 209.898, 174.71], ["M9", 209.898, 176.31], ["M9", 209.898, 177.91], ["M9", 209.898, 179.51], ["M9", 209.898, 181.11], ["M9", 209.898, 182.71], ["M9", 209.898, 184.31], ["M9", 209.898, 185.91], ["M9", 216.378, 171.51], ["M9", 216.378, 173.11], ["M9", 216.378, 174.71], ["M9", 216.378, 176.31], ["M9", 216.378, 177.91], ["M9", 216.378, 179.51], ["M9", 216.378, 181.11], ["M9", 216.378, 182.71], ["M9", 216.378, 184.31], ["M9", 216.378, 185.91], ["M9", 287.658, 171.51], ["M9", 287.658, 173.11], ["M9", 287.658, 174.71], ["M9", 287.658, 176.31], ["M9", 287.658, 177.91], ["M9", 287.658, 179.51], ["M9", 287.658, 181.11], ["M9", 287.658, 182.71], ["M9", 287.658, 184.31], ["M9", 287.658, 185.91], ["M9", 294.138, 171.51], ["M9", 294.138, 173.11], ["M9", 294.138, 174.71], ["M9", 294.138, 176.31], ["M9", 294.138, 177.91], ["M9", 294.138, 179.51], ["M9", 294.138, 181.11], ["M9", 294.138, 182.71], ["M9", 294.138, 184.31], ["M9", 294.138, 185.91], ["M9", 365.418, 171.51], ["M9", 365.418, 173.11], ["M9", 365.418, 174.71], ["M9", 365.418, 176.31], ["M9", 365.418, 177.91], ["M9", 365.418, 179.51], ["M9", 365.418, 181.11], ["M9", 365.418, 182.71], ["M9", 365.418, 184.31], ["M9", 365.418, 185.91], ["M9", 371.898, 171.51], ["M9", 371.898, 173.11], ["M9", 371.898, 174.71], ["M9", 371.898, 176.31], ["M9", 371.898, 177.91], ["M9", 371.898, 179.51], ["M9", 371.898, 181.11], ["M9", 371.898, 182.71], ["M9", 371.898, 184.31], ["M9", 371.898, 185.91], ["M9", 15.498, 221.91], ["M9", 15.498, 223.51], ["M9", 15.498, 225.11], ["M9", 15.498, 226.71], ["M9", 15.498, 228.31], ["M9", 15.498, 229.91], ["M9", 15.498, 231.51], ["M9", 15.498, 233.11], ["M9", 15.498, 234.71], ["M9", 15.498, 236.31], ["M9", 21.978, 221.91], ["M9", 21.978, 223.51], ["M9", 21.978, 225.11], ["M9", 21.978, 226.71], ["M9", 21.978, 228.31], ["M9", 21.978, 229.91], ["M9", 21.978, 231.51], ["M9", 21.978, 233.11], ["M9", 21.978, 234.71], ["M9", 21.978, 236.31], ["M9", 93.258, 221.91], ["M9", 93.258, 223.51], ["M9", 93.258, 225.11], ["M9", 93.258, 226.71], ["M9", 93.258, 228.31], ["M9", 93.258, 229.91], ["M9", 93.258, 231.51], ["M9", 93.258, 233.11], ["M9", 93.258, 234.71], ["M9", 93.258, 236.31], ["M9", 99.738, 221.91], ["M9", 99.738, 223.51], ["M9", 99.738, 225.11], ["M9", 99.738, 226.71], ["M9", 99.738, 228.31], ["M9", 99.738, 229.91], ["M9", 99.738, 231.51], ["M9", 99.738, 233.11], ["M9", 99.738, 234.71], ["M9", 99.738, 236.31], ["M9", 171.018, 221.91], ["M9", 171.018, 223.51], ["M9", 171.018, 225.11], ["M9", 171.018, 226.71], ["M9", 171.018, 228.31], ["M9", 171.018, 229.91], ["M9", 171.018, 231.51], ["M9", 171.018, 233.11], ["M9", 171.018, 234.71], ["M9", 171.018, 236.31], ["M9", 177.498, 221.91], ["M9", 177.498, 223.51], ["M9", 177.498, 225.11], ["M9", 177.498, 226.71], ["M9", 177.498, 228.31], ["M9", 177.498, 229.91], ["M9", 177.498, 231.51], ["M9", 177.498, 233.11], ["M9", 177.498, 234.71], ["M9", 177.498, 236.31], ["M9", 248.778, 221.91], ["M9", 248.778, 223.51], ["M9", 248.778, 225.11], ["M9", 248.778, 226.71], ["M9", 248.778, 228.31], ["M9", 248.778, 229.91], ["M9", 248.778, 231.51], ["M9", 248.778, 233.11], ["M9", 248.778, 234.71], ["M9", 248.778, 236.31], ["M9", 255.258, 221.91], ["M9", 255.258, 223.51], ["M9", 255.258, 225.11], ["M9", 255.258, 226.71], ["M9", 255.258, 228.31], ["M9", 255.258, 229.91], ["M9", 255.258, 231.51], ["M9", 255.258, 233.11], ["M9", 255.258, 234.71], ["M9", 255.258, 236.31], ["M9", 326.538, 221.91], ["M9", 326.538, 223.51], ["M9", 326.538, 225.11], ["M9", 326.538, 226.71], ["M9", 326.538, 228.31], ["M9", 326.538, 229.91], ["M9", 326.538, 231.51], ["M9", 326.538, 233.11], ["M9", 326.538, 234.71], ["M9", 326.538, 236.31], ["M9", 333.018, 221.91], ["M9", 333.018, 223.51], ["M9", 333.018, 225.11], ["M9", 333.018, 226.71], ["M9", 333.018, 228.31], ["M9", 333.018, 229.91], ["M9", 333.018, 231.51], ["M9", 333.018, 233.11], ["M9", 333.018, 234.71], ["M9", 333.018, 236.31], ["M9", 54.378, 272.31], ["M9", 54.378, 273.91], ["M9", 54.378, 275.51], ["M9", 54.378, 277.11], ["M9", 54.378, 278.71], ["M9", 54.378, 280.31], ["M9", 54.378, 281.91], ["M9", 54.378, 283.51], ["M9", 54.378, 285.11], ["M9", 54.378, 286.71], ["M9", 60.858, 272.31], ["M9", 60.858, 273.91], ["M9", 60.858, 275.51], ["M9", 60.858, 277.11], ["M9", 60.858, 278.71], ["M9", 60.858, 280.31], ["M9", 60.858, 281.91], ["M9", 60.858, 283.51], ["M9", 60.858, 285.11], ["M9", 60.858, 286.71], ["M9", 132.138, 272.31], ["M9", 132.138, 273.91], ["M9", 132.138, 275.51], ["M9", 132.138, 277.11], ["M9", 132.138, 278.71], ["M9", 132.138, 280.31], ["M9", 132.138, 281.91], ["M9", 132.138, 283.51], ["M9", 132.138, 285.11], ["M9", 132.138, 286.71], ["M9", 138.618, 272.31], ["M9", 138.618, 273.91], ["M9", 138.618, 275.51], ["M9", 138.618, 277.11], ["M9", 138.618, 278.71], ["M9", 138.618, 280.31], ["M9", 138.618, 281.91], ["M9", 138.618, 283.51], ["M9", 138.618, 285.11], ["M9", 138.618, 286.71], ["M9", 209.898, 272.31], ["M9", 209.898, 273.91], ["M9", 209.898, 275.51], ["M9", 209.898, 277.11], ["M9", 209.898, 278.71], ["M9", 209.898, 280.31], ["M9", 209.898, 281.91], ["M9", 209.898, 283.51], ["M9", 209.898, 285.11], ["M9", 209.898, 286.71], ["M9", 216.378, 272.31], ["M9", 216.378, 273.91], ["M9", 216.378, 275.51], ["M9", 216.378, 277.11], ["M9", 216.378, 278.71], ["M9", 216.378, 280.31], ["M9", 216.378, 281.91], ["M9", 216.378, 283.51], ["M9", 216.378, 285.11], ["M9", 216.378, 286.71], ["M9", 287.658, 272.31], ["M9", 287.658, 273.91], ["M9", 287.658, 275.51], ["M9", 287.658, 277.11], ["M9", 287.658, 278.71], ["M9", 287.658, 280.31], ["M9", 287.658, 281.91], ["M9", 287.658, 283.51], ["M9", 287.658, 285.11], ["M9", 287.658, 286.71], ["M9", 294.138, 272.31], ["M9", 294.138, 273.91], ["M9", 294.138, 275.51], ["M9", 294.138, 277.11], ["M9", 294.138, 278.71], ["M9", 294.138, 280.31], ["M9", 294.138, 281.91], ["M9", 294.138, 283.51], ["M9", 294.138, 285.11], ["M9", 294.138, 286.71], ["M9", 365.418, 272.31], ["M9", 365.418, 273.91], ["M9", 365.418, 275.51], ["M9", 365.418, 277.11], ["M9", 365.418, 278.71], ["M9", 365.418, 280.31], ["M9", 365.418, 281.91], ["M9", 365.418, 283.51], ["M9", 365.418, 285.11], ["M9", 365.418, 286.71], ["M9", 371.898, 272.31], ["M9", 371.898, 273.91], ["M9", 371.898, 275.51], ["M9", 371.898, 277.11], ["M9", 371.898, 278.71], ["M9", 371.898, 280.31], ["M9", 371.898, 281.91], ["M9", 371.898, 283.51], ["M9", 371.898, 285.11], ["M9", 371.898, 286.71]]
sources.VSS = [["M9", 51.138, 20.31], ["M9", 51.138, 21.91], ["M9", 51.138, 23.51], ["M9", 51.138, 25.11], ["M9", 51.138, 26.71], ["M9", 51.138, 28.31], ["M9", 51.138, 29.91], ["M9", 51.138, 31.51], ["M9", 51.138, 33.11], ["M9", 51.138, 34.71], ["M9", 57.618, 20.31], ["M9", 57.618, 21.91], ["M9", 57.618, 23.51], ["M9", 57.618, 25.11], ["M9", 57.618, 26.71], ["M9", 57.618, 28.31], ["M9", 57.618, 29.91], ["M9", 57.618, 31.51], ["M9", 57.618, 33.11], ["M9", 57.618, 34.71], ["M9", 128.898, 20.31], ["M9", 128.898, 21.91], ["M9", 128.898, 23.51], ["M9", 128.898, 25.11], ["M9", 128.898, 26.71], ["M9", 128.898, 28.31], ["M9", 128.898, 29.91], ["M9", 128.898, 31.51], ["M9", 128.898, 33.11], ["M9", 128.898, 34.71], ["M9", 135.378, 20.31], ["M9", 135.378, 21.91], ["M9", 135.378, 23.51], ["M9", 135.378, 25.11], ["M9", 135.378, 26.71], ["M9", 135.378, 28.31], ["M9", 135.378, 29.91], ["M9", 135.378, 31.51], ["M9", 135.378, 33.11], ["M9", 135.378, 34.71], ["M9", 206.658, 20.31], ["M9", 206.658, 21.91], ["M9", 206.658, 23.51], ["M9", 206.658, 25.11], ["M9", 206.658, 26.71], ["M9", 206.658, 28.31], ["M9", 206.658, 29.91], ["M9", 206.658, 31.51], ["M9", 206.658, 33.11], ["M9", 206.658, 34.71], ["M9", 213.138, 20.31], ["M9", 213.138, 21.91], ["M9", 213.138, 23.51], ["M9", 213.138, 25.11], ["M9", 213.138, 26.71], ["M9", 213.138, 28.31], ["M9", 213.138, 29.91], ["M9", 213.138, 31.51], ["M9", 213.138, 33.11], ["M9", 213.138, 34.71], ["M9", 284.418, 20.31], ["M9", 284.418, 21.91], ["M9", 284.418, 23.51], ["M9", 284.418, 25.11], ["M9", 284.418, 26.71], ["M9", 284.418, 28.31], ["M9", 284.418, 29.91], ["M9", 284.418, 31.51], ["M9", 284.418, 33.11], ["M9", 284.418, 34.71], ["M9", 290.898, 20.31], ["M9", 290.898, 21.91], ["M9", 290.898, 23.51], ["M9", 290.898, 25.11], ["M9", 290.898, 26.71], ["M9", 290.898, 28.31], ["M9", 290.898, 29.91], ["M9", 290.898, 31.51], ["M9", 290.898, 33.11], ["M9", 290.898, 34.71], ["M9", 362.178, 20.31], ["M9", 362.178, 21.91], ["M9", 362.178, 23.51], ["M9", 362.178, 25.11], ["M9", 362.178, 26.71], ["M9", 362.178, 28.31], ["M9", 362.178, 29.91], ["M9", 362.178, 31.51], ["M9", 362.178, 33.11], ["M9", 362.178, 34.71], ["M9", 368.658, 20.31], ["M9", 368.658, 21.91], ["M9", 368.658, 23.51], ["M9", 368.658, 25.11], ["M9", 368.658, 26.71], ["M9", 368.658, 28.31], ["M9", 368.658, 29.91], ["M9", 368.658, 31.51], ["M9", 368.658, 33.11], ["M9", 368.658, 34.71], ["M9", 12.258, 70.71], ["M9", 12.258, 72.31], ["M9", 12.258, 73.91], ["M9", 12.258, 75.51], ["M9", 12.258, 77.11], ["M9", 12.258, 78.71], ["M9", 12.258, 80.31], ["M9", 12.258, 81.91], ["M9", 12.258, 83.51], ["M9", 12.258, 85.11], ["M9", 18.738, 70.71], ["M9", 18.738, 72.31], ["M9", 18.738, 73.91], ["M9", 18.738, 75.51], ["M9", 18.738, 77.11], ["M9", 18.738, 78.71], ["M9", 18.738, 80.31], ["M9", 18.738, 81.91], ["M9", 18.738, 83.51], ["M9", 18.738, 85.11], ["M9", 90.018, 70.71], ["M9", 90.018, 72.31], ["M9", 90.018, 73.91], ["M9", 90.018, 75.51], ["M9", 90.018, 77.11], ["M9", 90.018, 78.71], ["M9", 90.018, 80.31], ["M9", 90.018, 81.91], ["M9", 90.018, 83.51], ["M9", 90.018, 85.11], ["M9", 96.498, 70.71], ["M9", 96.498, 72.31], ["M9", 96.498, 73.91], ["M9", 96.498, 75.51], ["M9", 96.498, 77.11], ["M9", 96.498, 78.71], ["M9", 96.498, 80.31], ["M9", 96.498, 81.91], ["M9", 96.498, 83.51], ["M9", 96.498, 85.11], ["M9", 167.778, 70.71], ["M9", 167.778, 72.31], ["M9", 167.778, 73.91], ["M9", 167.778, 75.51], ["M9", 167.778, 77.11], ["M9", 167.778, 78.71], ["M9", 167.778, 80.31], ["M9", 167.778, 81.91], ["M9", 167.778, 83.51], ["M9", 167.778, 85.11], ["M9", 174.258, 70.71], ["M9", 174.258, 72.31], ["M9", 174.258, 73.91], ["M9", 174.258, 75.51], ["M9", 174.258, 77.11], ["M9", 174.258, 78.71], ["M9", 174.258, 80.31], ["M9", 174.258, 81.91], ["M9", 174.258, 83.51], ["M9", 174.258, 85.11], ["M9", 245.538, 70.71], ["M9", 245.538, 72.31], ["M9", 245.538, 73.91], ["M9", 245.538, 75.51], ["M9", 245.538, 77.11], ["M9", 245.538, 78.71], ["M9", 245.538, 80.31], ["M9", 245.538, 81.91], ["M9", 245.538, 83.51], ["M9", 245.538, 85.11], ["M9", 252.018, 70.71], ["M9", 252.018, 72.31], ["M9", 252.018, 73.91], ["M9", 252.018, 75.51], ["M9", 252.018, 77.11], ["M9", 252.018, 78.71], ["M9", 252.018, 80.31], ["M9", 252.018, 81.91], ["M9", 252.018, 83.51], ["M9", 252.018, 85.11], ["M9", 323.298, 70.71], ["M9", 323.298, 72.31], ["M9", 323.298, 73.91], ["M9", 323.298, 75.51], ["M9", 323.298, 77.11], ["M9", 323.298, 78.71], ["M9", 323.298, 80.31], ["M9", 323.298, 81.91], ["M9", 323.298, 83.51], ["M9", 323.298, 85.11], ["M9", 329.778, 70.71], ["M9", 329.778, 72.31], ["M9", 329.778, 73.91], ["M9", 329.778, 75.51], ["M9", 329.778, 77.11], ["M9", 329.778, 78.71], ["M9", 329.778, 80.31], ["M9", 329.778, 81.91], ["M9", 329.778, 83.51], ["M9", 329.778, 85.11], ["M9", 51.138, 121.11], ["M9", 51.138, 122.71], ["M9", 51.138, 124.31], ["M9", 51.138, 125.91], ["M9", 51.138, 127.51], ["M9", 51.138, 129.11], ["M9", 51.138, 130.71], ["M9", 51.138, 132.31], ["M9", 51.138, 133.91], ["M9", 51.138, 135.51], ["M9", 57.618, 121.11], ["M9", 57.618, 122.71], ["M9", 57.618, 124.31], ["M9", 57.618, 125.91], ["M9", 57.618, 127.51], ["M9", 57.618, 129.11], ["M9", 57.618, 130.71], ["M9", 57.618, 132.31], ["M9", 57.618, 133.91], ["M9", 57.618, 135.51], ["M9", 128.898, 121.11], ["M9", 128.898, 122.71], ["M9", 128.898, 124.31], ["M9", 128.898, 125.91], ["M9", 128.898, 127.51], ["M9", 128.898, 129.11], ["M9", 128.898, 130.71], ["M9", 128.898, 132.31], ["M9", 128.898, 133.91], ["M9", 128.898, 135.51], ["M9", 135.378, 121.11], ["M9", 135.378, 122.71], ["M9", 135.378, 124.31], ["M9", 135.378, 125.91], ["M9", 135.378, 127.51], ["M9", 135.378, 129.11], ["M9", 135.378, 130.71], ["M9", 135.378, 132.31], ["M9", 135.378, 133.91], ["M9", 135.378, 135.51], ["M9", 206.658, 121.11], ["M9", 206.658, 122.71], ["M9", 206.658, 124.31], ["M9", 206.658, 125.91], ["M9", 206.658, 127.51], ["M9", 206.658, 129.11], ["M9", 206.658, 130.71], ["M9", 206.658, 132.31], ["M9", 206.658, 133.91], ["M9", 206.658, 135.51], ["M9", 213.138, 121.11], ["M9", 213.138, 122.71], ["M9", 213.138, 124.31], ["M9", 213.138, 125.91], ["M9", 213.138, 127.51], ["M9", 213.138, 129.11], ["M9", 213.138, 130.71], ["M9", 213.138, 132.31], ["M9", 213.138, 133.91], ["M9", 213.138, 135.51], ["M9", 284.418, 121.11], ["M9", 284.418, 122.71], ["M9", 284.418, 124.31], ["M9", 284.418, 125.91], ["M9", 284.418, 127.51], ["M9", 284.418, 129.11], ["M9", 284.418, 130.71], ["M9", 284.418, 132.31], ["M9", 284.418, 133.91], ["M9", 284.418, 135.51], ["M9", 290.898, 121.11], ["M9", 290.898, 122.71], ["M9", 290.898, 124.31], ["M9", 290.898, 125.91], ["M9", 290.898, 127.51], ["M9", 290.898, 129.11], ["M9", 290.898, 130.71], ["M9", 290.898, 132.31], ["M9", 290.898, 133.91], ["M9", 290.898, 135.51], ["M9", 362.178, 121.11], ["M9", 362.178, 122.71], ["M9", 362.178, 124.31], ["M9", 362.178, 125.91], ["M9", 362.178, 127.51], ["M9", 362.178, 129.11], ["M9", 362.178, 130.71], ["M9", 362.178, 132.31], ["M9", 362.178, 133.91], ["M9", 362.178, 135.51], ["M9", 368.658, 121.11], ["M9", 368.658, 122.71], ["M9", 368.658, 124.31], ["M9", 368.658, 125.91], ["M9", 368.658, 127.51], ["M9", 368.658, 129.11], ["M9", 368.658, 130.71], ["M9", 368.658, 132.31], ["M9", 368.658, 133.91], ["M9", 368.658, 135.51], ["M9", 12.258, 171.51], ["M9", 12.258, 173.11], ["M9", 12.258, 174.71], ["M9", 12.258, 176.31], ["M9", 12.258, 177.91], ["M9", 12.258, 179.51], ["M9", 12.258, 181.11], ["M9", 12.258, 182.71], ["M9", 12.258, 184.31], ["M9", 12.258, 185.91], ["M9", 18.738, 171.51], ["M9", 18.738, 173.11], ["M9", 18.738, 174.71], ["M9", 18.738, 176.31], ["M9", 18.738, 177.91], ["M9", 18.738, 179.51], ["M9", 18.738, 181.11], ["M9", 18.738, 182.71], ["M9", 18.738, 184.31], ["M9", 18.738, 185.91], ["M9", 90.018, 171.51], ["M9", 90.018, 173.11], ["M9", 90.018, 174.71], ["M9", 90.018, 176.31], ["M9", 90.018, 177.91], ["M9", 90.018, 179.51], ["M9", 90.018, 181.11], ["M9", 90.018, 182.71], ["M9", 90.018, 184.31], ["M9", 90.018, 185.91], ["M9", 96.498, 171.51], ["M9", 96.498, 173.11], ["M9", 96.498, 174.71], ["M9", 96.498, 176.31], ["M9", 96.498, 177.91], ["M9", 96.498, 179.51], ["M9", 96.498, 181.11], ["M9", 96.498, 182.71], ["M9", 96.498, 184.31], ["M9", 96.498, 185.91], ["M9", 167.778, 171.51], ["M9", 167.778, 173.11], ["M9", 167.778, 174.71], ["M9", 167.778, 176.31], ["M9", 167.778, 177.91], ["M9", 167.778, 179.51], ["M9", 167.778, 181.11], ["M9", 167.778, 182.71], ["M9", 167.778, 184.31], ["M9", 167.778, 185.91], ["M9", 174.258, 171.51], ["M9", 174.258, 173.11], ["M9", 174.258, 174.71], ["M9", 174.258, 176.31], ["M9", 174.258, 177.91], ["M9", 174.258, 179.51], ["M9", 174.258, 181.11], ["M9", 174.258, 182.71], ["M9", 174.258, 184.31], ["M9", 174.258, 185.91], ["M9", 245.538, 171.51], ["M9", 245.538, 173.11], ["M9", 245.538, 174.71], ["M9", 245.538, 176.31], ["M9", 245.538, 177.91], ["M9", 245.538, 179.51], ["M9", 245.538, 181.11], ["M9", 245.538, 182.71], ["M9", 245.538, 184.31], ["M9", 245.538, 185.91], ["M9", 252.018, 171.51], ["M9", 252.018, 173.11], ["M9", 252.018, 174.71], ["M9", 252.018, 176.31], ["M9", 252.018, 177.91], ["M9", 252.018, 179.51], ["M9", 252.018, 181.11], ["M9", 252.018, 182.71], ["M9", 252.018, 184.31], ["M9", 252.018, 185.91], ["M9", 323.298, 171.51], ["M9", 323.298, 173.11], ["M9", 323.298, 174.71], ["M9", 323.298, 176.31], ["M9", 323.298, 177.91], ["M9", 323.298, 179.51], ["M9", 323.298, 181.11], ["M9", 323.298, 182.71], ["M9", 323.298, 184.31], ["M9", 323.298, 185.91], ["M9", 329.778, 171.51], ["M9", 329.778, 173.11], ["M9", 329.778, 174.71], ["M9", 329.778, 176.31], ["M9", 329.778, 177.91], ["M9", 329.778, 179.51], ["M9", 329.778, 181.11], ["M9", 329.778, 182.71], ["M9", 329.778, 184.31], ["M9", 329.778, 185.91], ["M9", 51.138, 221.91], ["M9", 51.138, 223.51], ["M9", 51.138, 225.11], ["M9", 51.138, 226.71], ["M9", 51.138, 228.31], ["M9", 51.138, 229.91], ["M9", 51.138, 231.51], ["M9", 51.138, 233.11], ["M9", 51.138, 234.71], ["M9", 51.138, 236.31], ["M9", 57.618, 221.91], ["M9", 57.618, 223.51], ["M9", 57.618, 225.11], ["M9", 57.618, 226.71], ["M9", 57.618, 228.31], ["M9", 57.618, 229.91], ["M9", 57.618, 231.51], ["M9", 57.618, 233.11], ["M9", 57.618, 234.71], ["M9", 57.618, 236.31], ["M9", 128.898, 221.91], ["M9", 128.898, 223.51], ["M9", 128.898, 225.11], ["M9", 128.898, 226.71], ["M9", 128.898, 228.31], ["M9", 128.898, 229.91], ["M9", 128.898, 231.51], ["M9", 128.898, 233.11], ["M9", 128.898, 234.71], ["M9", 128.898, 236.31], ["M9", 135.378, 221.91], ["M9", 135.378, 223.51], ["M9", 135.378, 225.11], ["M9", 135.378, 226.71], ["M9", 135.378, 228.31], ["M9", 135.378, 229.91], ["M9", 135.378, 231.51], ["M9", 135.378, 233.11], ["M9", 135.378, 234.71], ["M9", 135.378, 236.31], ["M9", 206.658, 221.91], ["M9", 206.658, 223.51], ["M9", 206.658, 225.11], ["M9", 206.658, 226.71], ["M9", 206.658, 228.31], ["M9", 206.658, 229.91], ["M9", 206.658, 231.51], ["M9", 206.658, 233.11], ["M9", 206.658, 234.71], ["M9", 206.658, 236.31], ["M9", 213.138, 221.91], ["M9", 213.138, 223.51], ["M9", 213.138, 225.11], ["M9", 213.138, 226.71], ["M9", 213.138, 228.31], ["M9", 213.138, 229.91], ["M9", 213.138, 231.51], ["M9", 213.138, 233.11], ["M9", 213.138, 234.71], ["M9", 213.138, 236.31], ["M9", 284.418, 221.91], ["M9", 284.418, 223.51], ["M9", 284.418, 225.11], ["M9", 284.418, 226.71], ["M9", 284.418, 228.31], ["M9", 284.418, 229.91], ["M9", 284.418, 231.51], ["M9", 284.418, 233.11], ["M9", 284.418, 234.71], ["M9", 284.418, 236.31], ["M9", 290.898, 221.91], ["M9", 290.898, 223.51], ["M9", 290.898, 225.11], ["M9", 290.898, 226.71], ["M9", 290.898, 228.31], ["M9", 290.898, 229.91], ["M9", 290.898, 231.51], ["M9", 290.898, 233.11], ["M9", 290.898, 234.71], ["M9", 290.898, 236.31], ["M9", 362.178, 221.91], ["M9", 362.178, 223.51], ["M9", 362.178, 225.11], ["M9", 362.178, 226.71], ["M9", 362.178, 228.31], ["M9", 362.178, 229.91], ["M9", 362.178, 231.51], ["M9", 362.178, 233.11], ["M9", 362.178, 234.71], ["M9", 362.178, 236.31], ["M9", 368.658, 221.91], ["M9", 368.658, 223.51], ["M9", 368.658, 225.11], ["M9", 368.658, 226.71], ["M9", 368.658, 228.31], ["M9", 368.658, 229.91], ["M9", 368.658, 231.51], ["M9", 368.658, 233.11], ["M9", 368.658, 234.71], ["M9", 368.658, 236.31], ["M9", 12.258, 272.31], ["M9", 12.258, 273.91], ["M9", 12.258, 275.51], ["M9", 12.258, 277.11], ["M9", 12.258, 278.71], ["M9", 12.258, 280.31], ["M9", 12.258, 281.91], ["M9", 12.258, 283.51], ["M9", 12.258, 285.11], ["M9", 12.258, 286.71], ["M9", 18.738, 272.31], ["M9", 18.738, 273.91], ["M9", 18.738, 275.51], ["M9", 18.738, 277.11], ["M9", 18.738, 278.71], ["M9", 18.738, 280.31], ["M9", 18.738, 281.91], ["M9", 18.738, 283.51], ["M9", 18.738, 285.11], ["M9", 18.738, 286.71], ["M9", 90.018, 272.31], ["M9", 90.018, 273.91], ["M9", 90.018, 275.51], ["M9", 90.018, 277.11], ["M9", 90.018, 278.71], ["M9", 90.018, 280.31], ["M9", 90.018, 281.91], ["M9", 90.018, 283.51], ["M9", 90.018, 285.11], ["M9", 90.018, 286.71], ["M9", 96.498, 272.31], ["M9", 96.498, 273.91], ["M9", 96.498, 275.51], ["M9", 96.498, 277.11], ["M9", 96.498, 278.71], ["M9", 96.498, 280.31], ["M9", 96.498, 281.91], ["M9", 96.498, 283.51], ["M9", 96.498, 285.11], ["M9", 96.498, 286.71], ["M9", 167.778, 272.31], ["M9", 167.778, 273.91], ["M9", 167.778, 275.51], ["M9", 167.778, 277.11], ["M9", 167.778, 278.71], ["M9", 167.778, 280.31], ["M9", 167.778, 281.91], ["M9", 167.778, 283.51], ["M9", 167.778, 285.11], ["M9", 167.778, 286.71], ["M9", 174.258, 272.31], ["M9", 174.258, 273.91], ["M9", 174.258, 275.51], ["M9", 174.258, 277.11], ["M9", 174.258, 278.71], ["M9", 174.258, 280.31], ["M9", 174.258, 281.91], ["M9", 174.258, 283.51], ["M9", 174.258, 285.11], ["M9", 174.258, 286.71], ["M9", 245.538, 272.31], ["M9", 245.538, 273.91], ["M9", 245.538, 275.51], ["M9", 245.538, 277.11], ["M9", 245.538, 278.71], ["M9", 245.538, 280.31], ["M9", 245.538, 281.91], ["M9", 245.538, 283.51], ["M9", 245.538, 285.11], ["M9", 245.538, 286.71], ["M9", 252.018, 272.31], ["M9", 252.018, 273.91], ["M9", 252.018, 275.51], ["M9", 252.018, 277.11], ["M9", 252.018, 278.71], ["M9", 252.018, 280.31], ["M9", 252.018, 281.91], ["M9", 252.018, 283.51], ["M9", 252.018, 285.11], ["M9", 252.018, 286.71], ["M9", 323.298, 272.31], ["M9", 323.298, 273.91], ["M9", 323.298, 275.51], ["M9", 323.298, 277.11], ["M9", 323.298, 278.71], ["M9", 323.298, 280.31], ["M9", 323.298, 281.91], ["M9", 323.298, 283.51], ["M9", 323.298, 285.11], ["M9", 323.298, 286.71], ["M9", 329.778, 272.31], ["M9", 329.778, 273.91], ["M9", 329.778, 275.51], ["M9", 329.778, 277.11], ["M9", 329.778, 278.71], ["M9", 329.778, 280.31], ["M9", 329.778, 281.91], ["M9", 329.778, 283.51], ["M9", 329.778, 285.11], ["M9", 329.778, 286.71]]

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
