Sign-off of the routed top before its repair round (run signoff-top-6)
======================================================================

The routed and filled top of run route-top-9 (5_3_fill.odb of commit
5c309cc's configuration, built in build/top_b and then moved to
build/sugarbird_eq) was written out with flow/scripts/write_outputs.tcl and
streamed with flow/scripts/stream.py as the final top is, and signed off in
full, not recorded, since it is not the final layout::

    signoff run signoff/sugarbird_eq.toml -D layout=5_3_fill -D gds=5_3_fill -j 4 --out build/signoff-top-6

42 min (08:51 to 09:36) at four jobs, beside a routing probe for its first
12 minutes and CI for 13; the tile's run of record is signoff-tile-11. Its
last line::

    SIGNOFF FAIL sugarbird_eq (not signed off): 24 passed; failed: routing, record;
    open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

What it shows, item by item from the tool's report:

- routing fails only on its pending row: nothing fails under
  sugarbird_eq:routing any more (no short, open or rule violation), so the
  row is removed.
- record fails because runs/signoff.csv holds the figures of the last
  final top (runs signoff-top-3 and signoff-top-4): setup -138.9 against
  -1,454.8 ps, hold -21.6 against -115.3 ps, 183.65 against 178.12 mW,
  910,601 against 829,010 um of wire.
- slack: setup -138.9 ps (func, SS; 25 of 29,772 endpoints, tile 6's
  sum_data[96] into column hub 2's column_data[106]); setup at TT +89.4
  ps and FF +160.6 ps; hold -5.3 ps (SS, 8 endpoints), -3.8 ps (TT, 3),
  -21.6 ps (FF, 181; u_recursion vector_step into p_layer).
- clocks: clock-pin slew 137.1 ps at TT (56 of 12,814 pins, worst
  u_adder_tree/entry_partial[38]); port skew 50.7 ps at FF against 47.15 ps
  (1 of 832 port registers, u_core_rst_sync/q); skew 151.9 ps and latency
  624.1 ps at SS, as the tool's figures give them.
- electrical: 120 pins over the 320 ps slew limit at SS (63 at TT, 59 at
  FF), worst u_adder_tree/place10034/A at 1.03 ns; no pin over its
  capacitance limit; a buffer at every port.
- ir: VDD 2.24% (passes its 2.25%), VSS 3.08% (21.6 mV at 156.3, 105.8
  um), with the tiles at their own power and the SRAMs at 4 mW each
  (estimate).
- passed: lock, size, design, placement, structure, grid, equiv, lvs (clean;
  the SRAMs as black boxes, the tiles traced to their pins), crossings,
  macros, power (183.65 mW), parasitics, corners, coverage, bench,
  constrained, exceptions, sdc, rtl, gatesim (24 of 24), mutants, drc (no
  marker beyond the stock rules in 240 of 1,196 windows; 223,184 stock
  markers, not judged), levels (the tile's run says PASS) and goals.

Against run signoff-top-5 (the routed top of run route-top-8 before its
repair round): setup -138.9 against -111.8 ps, hold at FF -21.6 against
-40.7 ps and at SS -5.3 against -53.1 ps, slew pins 120 against 124,
clock-pin slew 137.1 against 144.8 ps, port skew 50.7 against 49.6 ps,
routing clean against 3 M3 spacing errors, VDD 2.24% against 2.55% and VSS
3.08% against 3.10%.
