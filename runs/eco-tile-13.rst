Tile repair round with the tree's spacing rule relaxed on M1 and M2
===================================================================

The repair round of run eco-tile-11 left 332 router markers on the rebuilt
tile. Their boxes were read from its router report. 328 are Metal Spacing,
and every large group lies between a net of the clock tree and a rail or a
neighbour, with gaps of exactly 18 nm on M1 and 27 nm on M2::

    94  M2  clock net against VSS or VDD   gap 27 nm
    73  M1  clock net against VSS or VDD   gap 18 nm
    38  M2  u_regfile/g_entry[N].entry_clk and delaynet_N_core_clk against a rail
    31  M1  the same nets against a rail
    13  M2  clock net against a signal     gap 18 nm

The tree gives each of its 82 nets a non-default rule (CTS_NDR_0 to
CTS_NDR_38) of twice the kit's width and spacing on every layer, 36 nm of
spacing on M1 to M3 where the kit asks for 18 nm. Every marker above keeps
the kit's spacing and breaks only the rule's. On M1 and M2 these nets are the
stubs at the registers' clock pins, which sit next to the followpin rails, so
the doubled spacing can hardly be met there. Detailed routing had cleared
them, but the round's router did not in 30 passes (run eco-tile-12). Why the
round's rip-up reached these nets at all was not found.

Fix
---

flow/scripts/eco.tcl sets the rules' spacing on M1 and M2 to the kit's
before the round routes (78 layer rules); M3 and above keep the tree's rule.
The round also locks every cell that it neither added nor resized while the
placer legalises, so that it reroutes only the nets of the cells that it
changed.

Result
------

The round ran on the same routed database as run eco-tile-11 (build of
8815444, 12 threads). It resized 47 cells, added the same 9 port buffers,
moved no other cell and rerouted 98 nets (626 before)::

    eco: 47 cells resized, 0 unchanged cells moved
    eco: 9 cells added, 98 nets to route again
    eco: 78 non-default layer rules take the kit's spacing
    eco: routing attempt 2 of 6, markers by pass: 319, 18, 9, 7, 7, 6, 6

Attempt 1 stopped again on DRT-1231 at g_lane[0].u_lane/q_two[3] SI after
314 and 13 markers, and its net was routed again in attempt 2. The guard
rejected the result::

                            input     result
    router markers              0          6
    worst setup (ps)          6.5        0.2
    worst hold (ps)           1.9        1.9

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-tile-11
     - eco-tile-13
   * - nets rerouted
     - 626
     - 98
   * - markers after 6 passes
     - 332
     - 6
   * - worst setup after the round (ps)
     - 5.4
     - 0.2

The six markers left are three M5 spacings between the clk pin and the wires
of scan_out[1] and scan_out[3] at the south edge, which the new port buffers
brought there, and three M3 spacings, still falling when the passes ran out.
The setup loss comes from the port buffers: the new worst path runs from
g_lane[2].u_lane/sum_q[69] through its SDFHx1 output (17.2 fF, 227 ps of
slew) to the new buffer at scan_out[2], and the round's timing repair never
saw that buffer, since it goes in after repair.

Next
----

The port buffers now go in at placement (flow/scripts/port_buffers.tcl,
called by detail_place.tcl), where 375 ports of the globally placed tile lack one, so
that every later repair and the router see them, and the round adds one only
where a port has lost its buffer. The tile's round runs up to 20 passes.
Both changes rebuild the tile from synthesis (run place-7 onwards).
