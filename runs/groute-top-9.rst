Top with the result region at the channel's north end (runs place-top-14, place-top-15, cts-top-17, groute-top-9)
================================================================================================================

Commit 9fdab11 put an inclusive region on the result stream's output
registers, their port inverters and the four data clock gates (145 cells,
74 registers or gates), over the channel between tiles 1 and 2 and a strip
of the spine at its north end. These runs took it through placement and
global route on the tile of run signoff-tile-10, 14 threads.

Run place-top-14: the whole channel in the region
------------------------------------------------

A scratch build (3 threads, on views that flow/scripts/abstract.tcl wrote
from the placed tile, ``ABSTRACT_SOURCE=3_place``; not of record) stopped
in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 65 instances:
    [ERROR DPL-0036] Detailed placement failed.

42 of them port buffers (placed at their ports in the channel), 22 cells of
u_regs and one wire buffer. Detailed placement admits no cell that is not a
member into a region, and the channel is 8 um wide between two tiles, so a
cell that global placement put in it has nowhere within the displacement
limit (27 um) to go. Making the channel ports' buffers and first cells
members (a trial in the pins script, not committed) left 47 failures:
registers one level further into u_regs, the reset synchronizer of
cfg_rst_n and buffers that placement's repair adds. The region was cut back
to the strip of the spine (commit 9421ae7), and the scratch build then
legalized.

Runs place-top-15 and cts-top-17: the strip alone
-------------------------------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` at 9421ae7
(global-route setup repair with -skip_buffer_removal)::

    detailed placement   slack +0.6 / +12.5 ps (ideal clocks); 77,342 um2
    clock tree           before repair -157.9 / -97.8 ps; after -38.4 / -10.9 ps
                         7,856 hold endpoints before repair, 667 hold buffers

The four data slices sat at the west end of the strip (x 230 to 252 um,
y 68 to 83 um; ports at x 257 to 262 um, y 0), each clock gate inside its
slice's box after the tree. The tree stage's worst setup path ran from
u_recursion's update_step to column 0's hub with 153 ps in two wire
buffers along the spine.

Run groute-top-9: global route
------------------------------

No overflow after 35 extra iterations (22.60% of the tracks) and
1,106,281 um of wire, against 14 iterations and 1,007,183 um in run
groute-top-8. Before repair -605.3 ps on 1,077 endpoints; after the
stage's repair setup -316.6 ps and hold -573.1 ps on the router's
estimate.

The guides show why. Cells that the strip pushed out went into the 3 um
band between the lower tile row and the spine and east along it, some as
far as the channel beside tile 3 (u_regs' DROPPED registers at x 385 um).
Nets between such cells were routed down a channel to the die's south edge
and back::

    net                      guides (um)   pins' half perimeter (um)
    clknet_3_7_0_cfg_clk         411.0        99.6    408 ps wire delay to u_regs/count_armed (fast)
    u_regs/net10530              342.0        52.1
    net10207 (an SRAM feeder)    367.1        57.7
    row_data[869]                355.7        51.2

The worst hold path (-373.8 ps) is that cfg_clk leaf; the worst setup
paths cross the same band.

Fix committed after it
----------------------

The region holds the east half of the channel only, from the core's south
edge to the spine, so that the cells that the placer puts near these ports
have the west half beside them, and the strip is gone.
