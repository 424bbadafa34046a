# --------------------------------------------------------------------------
# stx_tile.limits.toml: segment-cost tile limits
# --------------------------------------------------------------------------

kind = "block"
kit  = "asap7"
cells = 56000                      # twice the planned 28,000 cells of one tile

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 2% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---- compute clock -------------------------------------------------------
[[timing.clock]]
name           = "comp_clk"
modes          = ["func"]
period_ns      = 0.833             # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "comp_clk"
modes          = ["shift"]
period_ns      = 5.0               # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

# ---- outline, frozen with the RTL ------------------------------------------
# 107.73 x 71.82 um: 1.5:1 at 58% utilization after scan
[[goal]]
figure = "die_area_um2"
max    = 7740
