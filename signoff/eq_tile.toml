include = "signoff/eq_tile.limits.toml"
design = "designs/eq_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/eq_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_tile/shift.sdc"]

[files]
synth = "build/eq_tile/synth.v"
odb = "build/eq_tile/6_final.odb"
gds = "build/eq_tile/eq_tile.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the four chains are stitched after global placement"

# port budgets: 70% of the core period outside the tile, as the top assumes
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# merged registers
[[retimed]]
registers = ["u_ctrl.stage_phase*", "g_lane*.u_lane.load*"]
reason = "synthesis merges registers that always hold equal values and keeps one name, here low bits of the controller's stage phases and the lanes' load flags, so these RTL names have no partner in the netlist"
