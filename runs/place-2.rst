First placed tile at three lanes
================================

eq_tile at LANES = 3, on the RTL after the lanes, the lane sum and the energy
were given their pipeline stages, went through the whole flow: synthesis (SS,
LVT and RVT), scan replacement, floorplan, grid, pins, timing-driven global
placement, chain stitching, repair_design and detailed placement. Timing is at
the slow corner with 5% derates and 28 ps of uncertainty, placement
parasitics and ideal clocks. repair_timing has not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (scan flops swapped in)
     - 28,046
   * - cell area with scan flops
     - 3,868 µm²
   * - core (58%, 2:1)
     - 115.40 × 57.78 µm
   * - die
     - 117.56 × 59.94 µm
   * - placed instances (taps and repair buffers included)
     - 28,133
   * - worst setup slack
     - +25.2 ps
   * - total negative slack
     - 0
   * - worst hold slack (ideal clocks)
     - -9.5 ps
   * - scan chains
     - 4 × 833 flops
   * - eq_regfile cells, area (placed, with scan)
     - 6,437, 929 µm²
   * - eq_regfile worst read slack (address to lane operand)
     - +189.2 ps
   * - eq_regfile worst write slack (data into an entry)
     - +563.6 ps

The report's own lines::

    tns max 0.0
    wns max 0.0
    worst slack max 25.2
    worst slack min -9.5
    Design area 3838 um^2 58% utilization.

The worst paths leave the bus stage for the east edge, where 660 ps of the
period belong to the top (bus_out_data[17]: flop, buffer and inverter, 229.8
ps against 255.0). Inside the tile the worst slack by unit is 48.9 ps in the
lanes, 154 ps in the controller and over 160 ps elsewhere.

Not run or not checked: repair_timing, the clock tree, hold repair, the fast
corner, routing. The register-file slacks rest on ideal clocks and placement
parasitics.
