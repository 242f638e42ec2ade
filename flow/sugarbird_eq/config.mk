export PLATFORM = asap7
export DESIGN_NAME = sugarbird_eq
export DESIGN_NICKNAME = sugarbird_eq

# sources and constraints
# The tiles are hardened blocks, so synthesis keeps eq_tile as a black box.
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eq_tile
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = constraints/sugarbird_eq/func.sdc
export SDC_SHIFT = constraints/sugarbird_eq/shift.sdc

# synthesis, as for the tile
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# hardened tile and SRAM views; the SRAM has one typical view for every corner
export MACRO_LEFS = $(ADDITIONAL_LEFS) build/eq_tile/eq_tile.lef
export MACRO_LIBS = $(ADDITIONAL_LIBS) build/eq_tile/eq_tile_%CORNER%.lib

# scan: the top's own chains by clock port, and four chains in each tile
export SCAN_CHAINS = clk:32-35 cfg_clk:36
export BLOCK_CHAINS = eq_tile:4
export ASYNC_PORTS = rst_n cfg_rst_n

# floorplan
export EDGE_STRIP = 10
export TILE_SPACING = 8
export SPINE_HEIGHT = 100
export SPINE_CLEARANCE = 3
export FEEDER_GAP = 14

# placement
export PLACE_DENSITY = 0.50
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
