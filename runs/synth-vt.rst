Tile synthesis and the threshold mix
====================================

The first synthesis of eq_tile at 943 ps (LANES = 4, SS corner, adders mapped
by Yosys, one ABC pass with its delay script) offered ABC the LVT, RVT and SLVT
libraries. ABC chose SLVT for 36% of the cells, against the specification's
limit of 25%. The same RTL synthesized with LVT and RVT alone came out with
the same structure:

.. list-table::
   :header-rows: 1

   * - ASAP7_USE_VT
     - Cells
     - Area (µm²)
     - LVT
     - RVT
     - SLVT
   * - LVT RVT SLVT
     - 38,762
     - 4,666
     - 15.5%
     - 48.7%
     - 35.8%
   * - LVT RVT
     - 38,770
     - 4,650
     - 41.4%
     - 58.6%
     - 0%

Yosys's own lines (synth_stat.txt, LVT RVT)::

    38770 4.65E+03 eq_tile
     5092  597.518 eq_lane$eq_tile.g_lane[0].u_lane
     4202   496.58 eq_energy$eq_tile.u_energy

Both levels now synthesize with ASAP7_USE_VT = LVT RVT. SLVT stays available
for a later swap by slack, within the limit, if placement shows that timing
needs it. Areas exclude scan; the swap to SDFH adds 226 µm².

Not checked: timing of the SLVT netlist after placement, so the cost of
leaving SLVT out is not measured.
