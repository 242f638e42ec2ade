Tile placed for the top's views
===============================

eq_tile at LANES = 3 was run again through the whole flow on the RTL that
followed place-2 (its lanes, lane sum, energy and controller had changed),
and the LEF and the three Liberty views that the top reads were written from
this placement, one corner a session. Timing is at the slow corner with 5%
derates, 28 ps of uncertainty, placement parasitics and ideal clocks, after
repair_design only.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - cells after synthesis
     - 28,046
     - 28,195
   * - cell area with scan flops (µm²)
     - 3,868
     - 3,893
   * - core (µm)
     - 115.40 × 57.78
     - 116.15 × 57.78
   * - worst setup slack (ps)
     - +25.2
     - +10.4
   * - worst hold slack, ideal clocks (ps)
     - -9.5
     - -7.3
   * - eq_regfile read / write slack (ps)
     - +189.2 / +563.6
     - +167.9 / +592.6
   * - eq_regfile cells, area (placed)
     - 6,437, 929 µm²
     - 6,430, 929 µm²

The worst path now runs from the energy's square-sum register through the
35-bit accumulation into the output register (17 cells)::

    Startpoint: u_energy/square_sum_q[14]$_DFF_P_
    Endpoint: sum_data[34]$_DFFE_PP_
     3   15.1  196.8  133.3  133.3 ^ u_energy/square_sum_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                             868.2   data arrival time
                              10.4   slack (MET)

The next are the bus outputs (flop, buffer and inverter to the east edge,
+33 ps) and the lanes (+75 ps). Worst setup slack by unit: lanes 75.0,
energy 99.3, lane sum 134.0, bus 157.1, controller 167.4, row buffer 194.1,
register file 335.4 ps.

Not run: repair_timing, the clock tree, hold repair, the fast corner and
routing, so the 10 ps margin on the energy path is no prediction for sign-off.
