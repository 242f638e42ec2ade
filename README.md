# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![sugarbird_eq after placement](runs/img/sugarbird_eq_placed.png)

The design is not signed off.

## Targets and results

| Figure | Target | Measured | Commit and run |
|---|---|---|---|
| setup and hold, modes func and shift, slow and fast corners | met at 943 ps (core_clk) and 5 ns (cfg_clk) | not measured yet | none yet |
| element interval × LANES | at most 448 cycles | not measured yet | none yet |
| fusion-loop latency | within one slot (32 cycles at four lanes) | not measured yet | none yet |
| cells of one tile | about 27,000 | not measured yet | none yet |
| cells of the top's own logic | about 18,000 | not measured yet | none yet |
| tile utilization at floorplan | 58% | not measured yet | none yet |
| die of sugarbird_eq | about 460 × 210 µm | not measured yet | none yet |
| clock skew within a tile | at most 80 ps | not measured yet | none yet |
| clock skew across both levels | at most 100 ps | not measured yet | none yet |
| SLVT share of cells, each level | at most 25% | not measured yet | none yet |
| static IR drop, tile and top | at most 0.75% and 2.25% | not measured yet | none yet |
| register-file cell area | reported | not measured yet | none yet |
| register-file worst read and write slack, slow and fast corners | reported, not negative | not measured yet | none yet |
| sign-off verdict, eq_tile and sugarbird_eq | SIGNOFF PASS | not measured yet | none yet |

## Status

Closed: the arithmetic, the interface and the specification with its floorplan, clocking and design review (see `doc/`), and the sign-off limits.

Open: the reference model, the RTL, both testbenches, the constraints, the flow scripts and every run. LANES waits for the trial synthesis at four and three lanes.

## Commands

```
make bench                    # top and tile testbenches on RTL
make ci                       # what CI runs on every landing
make synth LEVEL=eq_tile      # synthesis of one level (eq_tile or sugarbird_eq)
make place LEVEL=eq_tile      # floorplan and placement of one level
make signoff                  # every level from a clean checkout to GDS, then sign-off
make views                    # hand-off views into build/views/
```

## Tools

- `signoff`, the installed sign-off command, which the project needs and does not provide
- OpenROAD and OpenROAD-flow-scripts
- Yosys
- Verilator
- Icarus Verilog
- Python 3
