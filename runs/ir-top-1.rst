Top static drop with a denser M8 and M9 mesh (probe)
====================================================

Run ir-top-1 is a probe, not a sign-off run. It asks whether the top's
2.79% of static drop (run signoff-top-1, against the 2.25% share) comes
from the upper grid, before any change to the flow.

What was run
------------

The routed and filled top of run route-top-2 (build/sugarbird_eq/5_3_fill.odb)
was copied, and each M8 and M9 strap of VDD and VSS was repeated half a
pitch (12.5 um) up or to the right where the copy stays inside the die,
with the grid's own via7_8 and via8_9 arrays at every new crossing with an
M7 or M9 strap of the same net. On VDD that is 9 M8 and 20 M9 straps, 397
vias to M7 and 549 between M8 and M9; on VSS 9, 20, 440 and 549.

The drop was then solved by the analysis script that sign-off wrote for
each net in run signoff-top-1 (the same layer resistances, instance powers
and the 220 VDD and 160 VSS bump feed points), with only its database path
changed to the copy. OpenROAD's analyze_power_grid, one thread.

Result
------

::

    net   before (run signoff-top-1)   with the extra straps
    VDD   2.79%  (19.5 mV)             2.00%  (14.0 mV)
    VSS   2.79%  (19.6 mV)             1.99%  (13.9 mV)

Before the change the worst points were the SRAMs and the tiles, which
take their current from the top's M7 straps, and the spine's cells at 12 to
15 mV. The figures rest on the sign-off power of the routed top before its
repair round, with each SRAM at 4 mW (an estimate).

What follows
------------

Signal routing ends at M7, so the straps are added after the repair round
as a metal-only stage (flow/scripts/sugarbird_eq_grid.tcl), which gives the
same counts on the same database. The drop of record is sign-off's on the
final layout; this probe is not one.
