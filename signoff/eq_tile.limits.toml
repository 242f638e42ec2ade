# eq_tile: one eight-antenna cluster of sugarbird-EQ, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 placed cells

[limits]
ir_drop_pct = 0.75             # the tile's share of the 3% static-drop budget; the top holds 2.25%

[routing]
top_layer = "M6"               # tile signal layers M1 to M6

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: a 2:1 core at 58% utilization of the synthesized cell
# area with scan flops (3,895.3 um2), with a 1.08 um ring, 118.422 x 59.940 um
[[goal]]
figure = "die_area_um2"
max = 7100
