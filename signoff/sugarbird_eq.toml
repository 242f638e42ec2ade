include = ["signoff/sugarbird_eq.limits.toml", "signoff/sugarbird_eq.bumps.toml"]
design = "design.json"
# The top has about ten times the tile's cells and nets, so every tool of the
# run gets four times its time-out.
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/sugarbird_eq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sugarbird_eq/shift.sdc"]

# The layout that sign-off reads: the final database of the repair round
# and the GDS streamed from it. -D layout=5_3_fill -D gds=5_3_fill judges
# the routed top before its repair round, streamed the same way.
[vars]
layout = "6_final"
gds = "sugarbird_eq"

[files]
synth = "build/sugarbird_eq/synth.v"
odb = "build/sugarbird_eq/$layout.odb"
gds = "build/sugarbird_eq/$gds.gds"

# scan ports in func: the tiles' scan pins keep 660 ps outside a tile, of
# which the top's ports take 377 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in shift, half the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "eq_tile"
lef = "build/eq_tile/eq_tile.lef"
gds = "build/eq_tile/eq_tile.gds"
lib = { slow = "build/eq_tile/eq_tile_slow.lib", typical = "build/eq_tile/eq_tile_typical.lib", fast = "build/eq_tile/eq_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, the top's five chains are stitched after global placement and the tiles' chains are joined to their ports then"

# register port
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "registers are 32 bits wide and unused bits read as zero (doc/interface.rst, Registers): only ID has bits above 15, and these are its zero bits of 0x5342"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable registers SIGMA2 and MF_SHIFT hold bits 15 to 0 and 4 to 0 of a 32-bit word (doc/interface.rst, Registers), so bits 31 to 16 of a write are not stored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through a two-flop eq_sync in its own domain and synchronous after it"

# settings refresh, configuration to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.push_request", "u_regs.push_ack", "u_regs.settings_loaded"]
reason = "four-phase request and acknowledge of the settings copy, and the level that asks for a refresh after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.push_sigma2", "u_regs.push_mf_shift"]
to = ["u_regs.sigma2", "u_regs.mf_shift"]
gated_by = ["u_regs.u_push_request_sync"]
reason = "settings words held in the configuration domain from the request until its acknowledge, loaded on the synchronized request"

# dropped-element count, core to configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request", "u_regs.count_request", "u_regs.count_ack"]
reason = "clear of the core-side count during a configuration reset, and four-phase request and acknowledge of the DROPPED transfer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.count_held"]
to = ["u_regs.dropped_reg"]
gated_by = ["u_regs.u_count_request_sync"]
reason = "DROPPED value held in the core domain from the request until its acknowledge, loaded on the synchronized request"

# coverage of branches that no input reaches
[[coverage.exclude]]
module = "eq_recursion"
text = ["recip_limit ? scalar_factor", "rho_recip_limit[vector_thread] ? 16'h8000"]
reason = "with the seed table of the reciprocal, recip() of every non-zero mantissa is at most 32766 (all 32768 mantissas checked against the model), so the limit of 2^15 is reached only by a zero divisor, whose zero select is taken first"

[[coverage.exclude]]
module = "eq_scheduler"
text = ["end else if (direction_wait[t]) begin"]
reason = "at three lanes every direction reaches the tiles 17 cycles before its P1 first reads it, so no P1 waits for a direction. The wait serves four lanes."

[[coverage.exclude]]
module = "eq_regfile"
text = ["read_data[j] = address_q[j][4] ? data0_q : data1_q;"]
reason = "at the top a direction is written during the other thread's slot and read only in its own thread's P1, so no read meets a write on port 1. The tile bench covers that bypass."
