# sugarbird_eq: the top, with eight eq_tile partitions around a spine of eight SRAMs

kind = "block"
kit = "asap7"
cells = 36000                  # twice the top's own planned 18,000 cells

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% static-drop budget; each tile holds 0.75%

[routing]
top_layer = "M7"               # top signal layers M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.0 # each SRAM is taken as 4 mW

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# configuration clock, 200 MHz, asynchronous to the core clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pass-through sample bus, 40% of the core period outside
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# channel updates
[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sample stream
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register port, half the configuration period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput: one resource element every 448/lanes core cycles or better
[[goal]]
figure = "re_interval_x_lanes"
value = "bench_re_interval_cycles * bench_lanes"
max = 448

# outline at RTL freeze: two rows of four 118.422 x 59.940 um tiles, 8 um
# apart and 3 um from a 100 um SRAM spine, with 10 um bus edge strips,
# 517.698 x 227.070 um
[[goal]]
figure = "die_area_um2"
max = 117560
