Top routed, repair round not run
================================

The top's detailed routing (commit 9e1fd16 flow with the stage fixes up to
02c39e1, 258238c RTL, THREADS=12) ran its 30 rounds in 2 hours 29 minutes
beside the tile's runs, and left three markers::

    [INFO DRT-0199]   Number of violations = 19776.    (round 0)
    [INFO DRT-0199]   Number of violations = 3020.     (round 1)
    [INFO DRT-0199]   Number of violations = 161.      (round 3)
    [INFO DRT-0199]   Number of violations = 3.        (round 30)
    Total wire length = 782321 um.
    Total number of vias = 666647.

All three are Metal Spacing markers: two on M3 between net11804 and VSS near
(3.1, 54.6) µm at the west edge, and one on M7 between the cfg_clk and
cfg_rst_n pins at (255.4, 0.0) µm on the south edge. The fillers went in, and the flow's
extraction of the filled database, read at the slow and fast corners in one
session, gave::

    extracted: worst setup -143.6 ps, worst hold -88.4 ps
    429 ports without a buffer

The repair round then stopped, because this make had been started before
ECO_PORT_BUFFERS was added to the configuration::

    Error: eco.tcl, 55 can't read "::env(ECO_PORT_BUFFERS)": no such variable

It was not run again in this pass, so the top has no repair round, GDS,
views or sign-off run yet. The next run starts from this filled database:
the repair round for the three markers and the slack, then the GDS and
`signoff run signoff/sugarbird_eq.toml` in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (cts-top-6)
     - after global route (groute-top-1)
     - routed and extracted (route-top-1)
   * - worst setup slack
     - -153.0 ps
     - -178.2 ps
     - -143.6 ps
   * - worst hold slack
     - -118.9 ps
     - not repaired
     - -88.4 ps
   * - routing markers
     - not routed
     - overflow 0
     - 3
