Tile repair rounds with port buffers
====================================

The tile's repair round was run again from its filled database (run
signoff-tile-1's route) to put a buffer on each port that sign-off asks for
one. Four changes to the round came out of these runs, each in the flow now:

- The round counted a port as unbuffered whenever its net reached a cell
  other than a buffer, so it found 364 ports where sign-off names 8 (run
  eco-tile-1). Counting inverters as buffers, as sign-off does, it finds 9:
  the 8 and sum_data[223], whose net also reaches an AO221 beside its
  inverter. An output's buffer now takes the port alone.
- Rerouting held at 313 markers for two rounds (run eco-tile-2), and the
  router's bare check (drt::check_drc) finds 277 markers on the filled tile
  that sign-off's routing check passes, so it was taken for a stall and the
  round's routing now stops after six rounds (ECO_DROUTE_END_ITER). In the
  later runs the markers fell from about 300 to 2 in rounds 3 to 6, so the
  stall was slowness rather than false markers.
- With the port buffers inserted before timing repair, hold repair read
  their new nets with no parasitics, found a 14.9 ps hold miss on
  scan_in[3]'s path that the extraction does not show, and added four or
  five buffers to it; sign-off then read -36.6 ps of setup on that path (run
  signoff-tile-3, stopped once its slack group had run). The buffers now go
  in after repair, and the tile's round keeps no hold margin.
- With those fixed (run eco-tile-4: 9 port buffers, 322 nets rerouted, 2
  router markers left between the clk pin and the scan_out[1] and scan_out[3]
  pins on M5), sign-off passed port_buffers, routing, DRC and LVS but read
  -17.3 ps of setup on the path from rst_n, where the flow read +7.8 ps (run
  signoff-tile-4)::

      fail setup/func/SS: -0.017274 ns (at least 0), rst_n to reset$_DFF_P_/D;
      1 of 6743 endpoints miss, by 0.01727 ns in all

  The path runs through four hold buffers that the route stage added, and
  has 50.8 ps of hold at FF. The tile's round now repairs setup within
  40 ps (ECO_SETUP_MARGIN): 43 cells resized, 40 of them to LVT, worst flow
  slack +33.3 ps (run eco-tile-5).

With that round (run eco-tile-5: 9 port buffers, 429 nets rerouted in six
rounds, one router marker left between the clk and scan_out[3] pins on M5),
`signoff run signoff/eq_tile.toml --record -j 14` ran every group in 10
minutes and passed all of them (run signoff-tile-5)::

    SIGNOFF PASS eq_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    figures: ... power_mw=12.738 period_ns=0.943 setup_slack_ns=0.010668
    hold_slack_ns=0.005756 ...

The worst setup path is now bus_in_valid into the first bus stage's clock
gate (+10.7 ps); the rst_n path reads within it. Routing and DRC pass with
the router's one marker, which sign-off's own checker does not find; the
deck ran on 36 of the die's 72 windows, and 13,634 markers in the 15 rules
that stock blocks break too are not judged. The project's floorplan,
four-state, register-file and outline checks pass on this layout.
