Hand-off SDCs of the tile written from sign-off's reading (run handoff-sdc-tile-1)
==================================================================================

The hand-off target copied constraints/eq_tile/func.sdc and shift.sdc as
they stand. Those files take their content from the session. In func,
scan_en is held at 0 only where SIGNOFF_MODE is set, and otherwise it keeps
a 10 ns bound. The port delays come from at_mean_arrival of sign-off's
sdc.tcl, which is not part of the hand-off. In a session without
::clock_tree_built it returns ``-clock core_clk`` with no reference pin, so
every port delay loses the clock latency of about 270 ps at SS. The top's
func.sdc also adds its 50 ps port margin there.

The hand-off constraints are now written by flow/scripts/handoff_sdc.tcl
(make target handoff-sdc, one file for each mode and corner). It reads the
committed SDC in openroad the way sign-off does, writes what the timer holds
with write_sdc, and replaces each reference pin by that register's early
(-min) or late (-max) clock arrival at the corner. It reads sign-off's copy
of the layout (layout/final.odb), its parasitics and its Liberty views. The
flow's 6_final.odb does not serve, because in sign-off's copy the tree's
escaped slashes are plain, as in sign-off's SPEF. On 6_final.odb the
generator stopped::

    Error: handoff_sdc.tcl, 46 304 loaded nets have no parasitics from build/handoff_sdc/signoff_eq_tile/parasitics/SS.spef, such as clkbuf_0_u_bus\/first_clk/Y

Before that check was in place, the same mismatch had picked other reference
registers than sign-off (g_lane[1].u_lane/w_q[14] against
u_regfile/g_entry[23].word[7] at SS). With the kit's Liberty in place of
sign-off's view, shift stops on the clock gates that SE holds open::

    Error: handoff_sdc.tcl, 75 1602 register clock pins have no clock arrival, such as sample_data[0]$_DFF_P_/CLK

Run
---

The tile of the 19:47 build (6_final.odb). Sign-off's timing ran into a
folder of its own, ``signoff run signoff/eq_tile.toml --only timing --out
build/handoff_sdc/signoff_eq_tile -j 2``, with every timing item passed in
5 min 29 s (setup +8.859 ps, hold +6.495 ps). The six files were then
written with ``make -f flow/stages.mk LEVEL=eq_tile OUT=build/handoff_sdc/eq_tile
SIGNOFF_OUT=build/handoff_sdc/signoff_eq_tile handoff-sdc -j 2`` (THREADS=1,
1 min 30 s). The reference register of each corner is the one in sign-off's
effective.sdc:

========  =====================================  ===========  ==========
Corner    Reference register                     Early (ps)   Late (ps)
========  =====================================  ===========  ==========
slow      u_regfile/g_entry[23].word[7]$_DFF_P_    248.519      290.201
typical   u_regfile/g_entry[1].word[15]$_DFF_P_    179.760      208.793
fast      u_regfile/g_entry[4].word[24]$_DFF_P_    141.321      163.271
========  =====================================  ===========  ==========

At SS, the func file then holds 950.201 ps as the -max input delay
(660 + 290.201) and 369.799 ps as the -max output delay (660 - 290.201).

Check
-----

``check-handoff-sdc`` (scripts/check_handoff_sdc.tcl, -j 2, 4 min 41 s)
read each file in plain sta on sign-off's final.v, Liberty views and SPEF,
and the committed SDC in a second sta with SIGNOFF_MODE set and
::clock_tree_built 1. All six passed. The 732 ports were compared on setup
and hold, and scan_en, held by case analysis, is untimed on both sides::

    worst slack (ps)                   hand-off        project   difference
    setup, every endpoint                8.8591         8.8592      -0.0001
    hold, every endpoint                15.9389        15.9389       0.0000
    setup, port paths                    8.8591         8.8592      -0.0001
    hold, port paths                    17.1633        17.1637      -0.0004
    PASS hand-off constraints func slow: every slack within 0.01 ps of the project's SDC

==============  ==========  =========  ==========================
Mode, corner    Setup (ps)  Hold (ps)  Largest difference (ps)
==============  ==========  =========  ==========================
func, slow          8.859     15.939   0.0005
func, typical      85.305      9.575   0.0007
func, fast        124.324      6.495   0.0006
shift, slow      2725.860     15.939   0.0005
shift, typical   2802.305      9.575   0.0010
shift, fast      2841.325      6.495   0.0010
==============  ==========  =========  ==========================

The differences come from writing the arrivals to 0.001 ps. Sign-off's own
worst figures are the same, +8.859 ps of setup at SS and +6.495 ps of hold
at FF.

At SS in func, the committed SDC read in a plain session as it was handed
off (no SIGNOFF_MODE, no ::clock_tree_built) compares as follows:

=========================  ======================  ================
Figure                     committed SDC, plain    hand-off SDC
=========================  ======================  ================
port clock reference       ``-clock core_clk``     +248.519 / +290.201 ps
scan_en                    free, 10 ns bound       held at 0
worst setup                -243.02 ps              +8.859 ps
worst hold                 -231.36 ps              +15.939 ps
=========================  ======================  ================

``check-handoff-sdc-cases`` failed on both bad inputs as expected::

    tests/cases/handoff_sdc/eq_tile_flow_sdc.tcl: failed as expected (is not self-contained)
    tests/cases/handoff_sdc/eq_tile_port_margin.tcl: failed as expected (slacks differ by more than)

With 50 ps added to every -max port delay, setup read -41.1409 ps against
+8.8592 ps, and all 732 ports differed.

Not run
-------

The top was not run, because its final database was not yet built. Its
files need sign-off of the top first, and the check at the top has not been
seen. In a plain sta session at the top, sdc.tcl cannot leave the SRAM and
tile macros out of the mean as it does in openroad, so the project's side
there may choose another reference register than sign-off. The generator
runs in openroad and is not affected. The build's own sign-off folder
(build/signoff/eq_tile) did not exist yet, so the files were written from the
timing-only run above and not into build/eq_tile/handoff.
