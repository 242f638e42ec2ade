Lane count from the first synthesis
===================================

eq_tile was synthesized by the project flow (OpenROAD-flow-scripts synthesis,
SS corner, LVT and RVT, adders mapped by Yosys, hierarchy kept) at both lane
counts, before scan replacement. The specification plans 27,000 placed cells a
tile and accepts three lanes if the trial synthesis overruns.

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES = 4 (cells)
     - LANES = 3 (cells)
   * - eq_lane (each)
     - 5,092
     - 5,763
   * - eq_regfile
     - 8,998
     - 6,886
   * - eq_energy
     - 4,202
     - 4,202
   * - eq_lane_sum
     - 2,009
     - 1,895
   * - eq_row_buffer
     - 661
     - 564
   * - eq_bus_stage
     - 516
     - 516
   * - eq_tile
     - 38,770
     - 33,380
   * - cell area (µm²)
     - 4,652
     - 4,060

Yosys's own lines (synth_stat.txt)::

    38770 4.65E+03 eq_tile        (LANES = 4)
    33380 4.06E+03 eq_tile        (LANES = 3)

Both counts overrun 27,000, and three lanes come nearest to it, so LANES is
set to 3. At three lanes a row takes 3 cycles, a slot 48 and an element 144
cycles, against the 149.3 that the specification requires (448/LANES). Placed
counts will be higher by the repair and tree buffers, and are recorded in the
run table once the tile is placed at three lanes.

The four-lane count comes from the flow's first tile synthesis and the
three-lane count from a scratch synthesis of the same RTL with
VERILOG_TOP_PARAMS = LANES 3, both on this commit's RTL before LANES was
changed. Not run: placement at four lanes beyond the first global placement.
