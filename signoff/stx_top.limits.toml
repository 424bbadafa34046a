# --------------------------------------------------------------------------
# stx_top.limits.toml: stixel extractor top-level limits
# --------------------------------------------------------------------------

kind = "block"
kit  = "asap7"
cells = 40000                      # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833               # crossings and asynchronous inputs: one compute period

# ---- clocks, functional mode ---------------------------------------------
[[timing.clock]]
name           = "comp_clk"
modes          = ["func"]
period_ns      = 0.833             # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.666             # 600 MHz, asynchronous to comp_clk
uncertainty_ns = [0.008, 0.050]

# ---- clocks, scan shift --------------------------------------------------
[[timing.clock]]
name           = "comp_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "fab_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "*"                # any other clock the constraints create
uncertainty_ns = [0.008, 0.050]

# ---- port budgets, functional mode ---------------------------------------
[[timing.port]]
name      = "col_*"                # column stream in, credit out (comp_clk)
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "stx_*"                # stixel stream out (fab_clk)
modes     = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = "ahb_*"                # AHB-Lite slave (fab_clk)
modes     = ["func"]
input_ns  = [0.0, 0.910]
output_ns = [0.0, 0.830]

# ---- every other port and mode -------------------------------------------
# Stream ready, scan ports and any port in scan shift keep 40% of their
# clock's period for the outside logic; every input, clocks too, is driven
# by a mid-size buffer and every output sees the neighbor's 4 fF.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ---- memories ------------------------------------------------------------
[power]
macro_mw.fakeram7_64x256    = 1.5  # prefix tables
macro_mw.fakeram_256x128    = 1.5  # backtrack tables
macro_mw.fakeram7_256x32    = 1.5  # expected ground disparity
macro_mw.fakeregfile_64x64  = 1.5  # stixel queue

# ---- throughput ----------------------------------------------------------
[[goal]]
figure = "bench_cycles_per_column"
max    = 5000

# ---- outline, frozen with the RTL ------------------------------------------
# 383.616 x 307.020 um: 1.25:1 with the long edge south
[[goal]]
figure = "die_area_um2"
max    = 117800
