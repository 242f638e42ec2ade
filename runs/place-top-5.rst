Top placed within the period
============================

The recursion unit was re-pipelined (commit 258238c) so that no step holds a
carry-propagate add together with the shift, rounding or saturation after
it, the squares of a pass are summed in a step of their own, and wide step
flags are decoded from the next state. Together with the shorter handshakes
across the spine (commits 5960445 and f61ec66) and the chain ports beside
their tiles, the top now places with positive setup slack. Both levels were
built by the committed flow: the tile again through detailed placement and
its views (run place-5, +38.1 ps, nothing to repair), then the top from
synthesis.

Timing is at the slow corner with 5% derates, 28 ps of setup uncertainty,
placement parasitics and ideal clocks, with scan flops and clock gates in.
The tiles are timed by the Liberty views of their placement::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* | ... |  -87.235 |   -40512.9 |    -2238.8 |    154 | scan_out[35]
    final | ... |    1.480 |   -40000.0 |        0.0 |      0 | u_recursion/square_sum\[9\]$_DFF_P_/D
    tns max 0.0
    wns max 0.0
    worst slack max 2.3
    worst slack min -7.4

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-1
     - place-top-4
     - place-top-5
   * - worst setup slack (ps)
     - -381.1
     - -326.7
     - +2.3
   * - total negative slack (ps)
     - -101,738.0
     - -63,484.0
     - 0.0
   * - failing endpoints at the end of the stage
     - 819
     - 476
     - 0
   * - top's own cells by the size check
     - 52,312
     - not run
     - 48,433
   * - eq_recursion cells after synthesis
     - 21,335
     - 20,897
     - 19,299

The closest paths are all in the recursion unit and its direction output:
the sum of the squares (+2.3 ps), the scalar product into the x update
(+2.6 ps) and the new direction into the hub of column 3 (+3.3 ps). The margin
is small, and clock skew, hold repair and routed parasitics will move it.

The top was built a second time by ``make top`` in a fresh clone of commit
258238c, with the tile's build folder copied in, at the same eight threads.
It gave the same figures (+2.3 ps, 77,073 µm², 65,499 cells), and its
floorplan and scan check passed with the chains of 3,086 flops on core_clk
and 89 on cfg_clk. The layout picture in the README comes from that build.

Not run: the clock tree, hold repair (ideal-clock hold slack is -7.4 ps),
the fast corner, global and detailed routing.
