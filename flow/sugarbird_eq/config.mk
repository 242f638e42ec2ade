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
# Cut by rows, chain 35 ended at a bus edge register in the north-west corner,
# 520 um from its scan_out pin in the channel beside tile 2: -61.7 ps after
# placement's repair on a path of eight wire buffers (run place-top-12). By
# columns each chain starts at the west end and ends at the east end.
export SCAN_ORDER = columns
export BLOCK_CHAINS = eq_tile:4
export ASYNC_PORTS = rst_n cfg_rst_n

# floorplan
export EDGE_STRIP = 10
export TILE_SPACING = 8
export SPINE_HEIGHT = 100
export SPINE_CLEARANCE = 3
export FEEDER_GAP = 14
# The SRAM pairs of columns 1 and 2 stand at the outer ends of their columns
# (flush with the tiles' outer edges), which widens the spine between them
# from 79 to 149 um. Centred, that part held 34% of the recursion unit's
# cells, and the rest sat beyond the SRAMs, so the unit's own nets and the
# result unit's crossed SRAM column 2 through the 11 um bands above and below
# it (only M6 runs horizontally over an SRAM): the band below column 2 was
# at 79 to 99% of its horizontal tracks in the global route's guides, and
# the route took the recursion unit's nets at up to twice their length
# (runs cts-top-14 and groute-top-6).
export SRAM_COLUMN_SHIFT = 0 -35 35 0

# placement
# The spine's free area holds the top's cells at about 23%. At a density of
# 0.50 the placer packed them into a block of about 160 by 100 um at the
# spine's centre, where global routing took two-pin nets up to eight times
# their length and the worst path fell from +37.7 ps to -653.4 ps (run
# groute-top-4).
export PLACE_DENSITY = 0.45
# At 0.35, on the RTL of 9c9cfb0 (about 2,700 cells more, most of them in the
# sample buffer at the spine's west end), the recursion unit and the adder
# tree spilled east of SRAM column 2, about 800 of the top's nets crossed the
# column after the tree stage, and the global route did not converge, its
# overflow over the SRAMs of column 2 (M6) and in the bands beside them (run
# groute-top-17). Three extra iterations of global routing on the placement
# left 334 overflows at 0.35, 133 of them on the horizontal layers M4 and M6,
# 200 at 0.40 (4 on M4 and M6) and 211 at 0.45 (none on M4 and M6), and the
# worst slack on the router's estimate before repair read -136.5, -119.0 and
# -36.0 ps; rows cut out of the bands beside every SRAM pair did not help
# (338 at 0.35, 333 at 0.40; run place-top-15).
# Even at 0.35 the global route detoured the nets at the spine's centre and
# read -328.1 ps before repair against -33.4 ps on the placement estimate
# (run groute-top-5), so the placer also spreads cells where its wire-density
# estimate runs over the tracks. In run place-top-11 that estimate counted the
# macros as overflowed area and inflated only 0.49% of the cells; the cause
# was the spine's layout (SRAM_COLUMN_SHIFT below).
export GPL_ROUTABILITY = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# The SRAMs and tiles join the tree after it is built. An SRAM joins the node
# whose arrival meets the top's registers, and a tile gets a buffered feed
# from the node that leads them by the tile's own insertion delay.
export CLOCK_LAYERS = M4-M7
# Every gated net takes the root buffer too, and an ICGx1 driving a BUFx24
# took 204 ps at the slow corner, which left the bus edge registers 175 ps
# short of hold against their port budget.
export CTS_ROOT_BUF = BUFx4_ASAP7_75t_L
# clock wire resistance and capacitance per um from the tree's balance on,
# from the extraction of the routed top of run route-top-6: its 3,469 clock
# nets hold 60,885 um of wire (38% of it on M2 and M3) and 9,232 fF, which
# is 0.152 fF/um and, weighted by layer, 22.4 ohm/um. The figure before,
# 0.095 fF/um on M5's 19.3 ohm/um (run est-top-1), put the tree stage's
# clock arrival 57.5 ps early at the slow corner (median, with the group
# medians 88.7 ps apart; compare_parasitics, view tree), so the balance left
# 1,968 endpoints under the 5 ps hold margin on extraction, against 3 on its
# own estimate.
export CTS_CLOCK_WIRE_RC = 0.0224 0.152
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaf clusters of up to 24 registers within 40 um read 72 to 80 ps of clock
# slew at the slow corner against 60 ps at the typical one (run signoff-top-4).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
# registers on an upper level of the tree get a leaf buffer of their own
export CTS_LEAF_BUF = BUFx8_ASAP7_75t_L
export CTS_MACRO_SINKS = fakeram_256x128 eq_tile
# With the macros detached, the tree builder's macro tree carries the 72
# clock gates, which it clustered in groups of up to 4 within 236.8 um: one
# leaf net ran 245 um from the die's south edge to the east bus edge's gate
# (run route-top-7). Clusters as small as the registers' keep each leaf
# net short (flow/scripts/macro_clocks.tcl, gate_clusters).
export CTS_GATE_CLUSTER_SIZE = 4
export CTS_GATE_CLUSTER_DIAMETER = 40
export CTS_FEED_BUF = BUFx12_ASAP7_75t_L
# Feeds with a buffer every 50 um took about 45 ps a stage and reached the far
# tiles of the upper row up to 75 ps late.
export CTS_FEED_SPACING = 100
# Late register groups take their feeds from wherever the tree builder's
# nodes meet their target, the gate tree included (CTS_FEED_TREE empty). Fed
# from the register tree only (CTS_FEED_TREE = registers), u_recursion's
# scale_sum into update_step read -35.0 ps on the router's estimate against
# -99.2 ps (runs groute-top-12 and groute-top-13), but in the level's build
# 196 late groups took feeds against 143, and feeds from register-tree
# leaves crossing SRAM column 2 on M6 kept the global route from converging:
# 223 overflows after 3 extra iterations, all within 333 to 374 um by 62 to
# 112 um, and still overflowed after 75 of 100 (run groute-top-14, stopped),
# where the build without it converged after 17 (run groute-top-15).
export CTS_FEED_STAGE_PS = 70
export MACRO_INSERTION = build/eq_tile/%MASTER%.insertion
# The tree builder balances the clock gates' subtrees against the register
# tree only coarsely (gated groups up to 120 ps early, leaves spread over
# 120 ps, run route-top-1), so each early group gets a chain of these
# buffers ahead of its driver (flow/scripts/clock_balance.tcl).
export CTS_BALANCE = 1
export CTS_BALANCE_BUF = BUFx2_ASAP7_75t_L
# The groups that hold registers on port paths are brought to the mean
# arrival of all registers, from which sign-off counts the port budgets.
# These ports have no hold check in the function mode.
export CTS_PORT_EXCLUDE = scan_en rst_n cfg_rst_n
# delay cells for hold repair, which the platform's list of cells not to use
# bars with the rest of its *xp* cells
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# repair margins in ps
# Global-route estimates were up to 20 ps optimistic on the paths that missed
# setup after extraction, and a margin of 10 ps saw 32 of those 46 endpoints
# where 20 saw 41 (run est-top-1).
export SETUP_MARGIN = 20
export HOLD_MARGIN = 10
# The stage after global routing repairs hold to HOLD_MARGIN. Its estimate
# read +10.0 ps where the routed top's extraction read -21.6 ps (run
# route-top-9), but a margin of 30 ps there (ROUTE_HOLD_MARGIN) took 11,535
# cells and reached only 18.6 ps (run groute-top-16), so it is not used.
export ECO_HOLD_MARGIN = 5
# setup margin of the repair round in ps
export ECO_SETUP_MARGIN = 0
# Hold repair on global-route parasitics ran 25 minutes at the top without
# ending its first pass, so the top repairs hold after the tree and in the
# repair round only.
export ROUTE_HOLD_REPAIR = 0
# Hold is repaired after global routing instead, on the router's estimate
# with the clock nets at CTS_CLOCK_WIRE_RC read back as SPEF, which found the
# same endpoints under the margin as the extraction of run route-top-7
# (flow/scripts/route_hold.tcl).
export ROUTE_HOLD_STAGE = 1
# The global-route stage repairs setup only (ROUTE_HOLD_REPAIR above), so a
# hold cell of the tree stage that its setup repair took out would stay out
# until the repair round after routing. Its setup repair keeps them.
export GRT_SETUP_OPTIONS = -skip_buffer_removal
# slew and capacitance repair of the global-route stage on the placement
# estimate, ahead of routing (flow/scripts/global_route.tcl)
export GRT_DESIGN_REPAIR = placement
# The router takes long nets at up to twice their placed length, so slew and
# capacitance repair on the placement estimate keeps 30% below the limits: in
# run groute-top-7 an INVx1 of a column hub drove 60.3 fF to the adder tree
# at 982 ps of slew on the router's estimate, where the placement repair had
# found 57 violations in all, and 324 pins stood over their limits after the
# stage.
export REPAIR_SLEW_MARGIN = 30

# The repair round puts a buffer on each port whose net reaches a cell other
# than a buffer or an inverter: 89 ports on the routed top.
export ECO_PORT_BUFFERS = 1
export PORT_BUF = BUFx2_ASAP7_75t_L
# The router's own check finds about 300 markers on the routed tile that
# sign-off's routing check leaves out as false (at the edges of its tiles),
# and the repair round's rerouting stalled on that many for three rounds
# (runs eco-tile-1 and eco-tile-2), so its detailed routing stops after a few
# rounds and sign-off judges what is left. At the top the round of run
# eco-top-5 ran its 6 passes from 4,299 to 1,107 markers (1,231, 1,197,
# 1,116, 1,108 and 1,107 after passes 1 to 5): it stopped in the router's
# first, weaker passes, where the top's own detailed routing needed 13 to
# reach 6 markers (run route-top-8). The top's round now routes up to 20
# passes, as the tile's does.
export ECO_DROUTE_END_ITER = 20

# detailed routing
# The last few markers can hold the router for dozens of rounds of a minute
# or more each, so the top stops earlier and the repair round routes again.
# In run route-top-1 rounds 0 to 4 took 113 minutes and left 27 markers, and
# rounds 5 to 30 took 36 minutes more for the last 24 of them; the repair
# round reroutes whatever it touches anyway, so the top stops after 12.
# Routing peaked at 40.5 GB with 14 threads (run route-top-2) of the
# machine's 47 GB; ROUTE_THREADS would route with fewer.
export DROUTE_END_ITER = 12

# fill, and the tiles' layouts for the GDS
export FILL_CELLS = FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_
export MACRO_GDS = build/eq_tile/eq_tile.gds
export CTS_MACRO_CLOCK_PORT = clk
