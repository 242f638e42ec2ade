export PLATFORM = asap7
export DESIGN_NAME = eq_tile
export DESIGN_NICKNAME = eq_tile

# sources and constraints
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/eq_tile.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/eq_tile/func.sdc
export SDC_SHIFT = constraints/eq_tile/shift.sdc

# synthesis
# The stock adder map leaves 8 by 16 bit products short of the clock at this
# size, so Yosys maps the adders and ABC runs once at the end with its delay
# script. With SLVT on offer ABC chose it for 36% of the cells, against the
# specification's 25%, for no fewer cells, so the tile uses LVT and RVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# scan
export SCAN_CHAINS = clk:0-3

# floorplan
export TILE_UTILIZATION = 58
export TILE_ASPECT = 2
export CORE_MARGIN = 1.08

# placement
export PLACE_DENSITY = 0.70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree
# The tree takes M4 to M6, where the wire estimate is that of M5.
export CLOCK_LAYERS = M4-M6
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40

# repair margins in ps
# Hold keeps 10 ps for routing and for flat timing at the top, where a tile's
# hold reads a few ps worse than alone.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# The repair round keeps no hold margin at the tile: the routed tile reads
# +4.5 ps of hold in the flow and +5.8 ps at sign-off (run signoff-tile-2),
# and its worst hold paths, from scan_in[3], are those whose setup the hold
# buffers of run signoff-tile-3 broke by 36.6 ps.
export ECO_HOLD_MARGIN = 0
# The rst_n path read -17.3 ps of setup at sign-off (run signoff-tile-4)
# and +7.8 ps in the flow, 25 ps apart, so the tile's repair round repairs
# setup within 40 ps.
export ECO_SETUP_MARGIN = 40
export ROUTE_HOLD_REPAIR = 1

# Placement puts a buffer at each port whose net reaches a cell other than a
# buffer or an inverter, by the same rule as sign-off's, and the repair round
# at any port that has lost it. Counting inverters as logic, the round had
# taken 364 buffers on the routed tile and stalled the reroute at 314 markers
# (run eco-tile-1).
export ECO_PORT_BUFFERS = 1
export PORT_BUF = BUFx2_ASAP7_75t_L
# The repair round's reroute once stalled at about 330 markers for 30 passes
# (runs eco-tile-11 and eco-tile-12), nearly all of them the tree's
# doubled spacing on M1 and M2 against the rails, which the round now routes
# at the kit's spacing (flow/scripts/eco.tcl). Without them it came to 6
# markers in 6 passes, still falling (run eco-tile-13).
export ECO_DROUTE_END_ITER = 20

# detailed routing
export DROUTE_END_ITER = 64

# fill
export FILL_CELLS = FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_
