Probe: hold repaired to 30 ps after global routing (run groute-top-16)
=====================================================================

The extraction of the routed top in run route-top-9 read -21.6 ps of hold
at the fast corner where the stage after global routing
(flow/scripts/route_hold.tcl) had repaired to +10.0 ps on the router's
estimate, and the repair round's 362 hold buffers then did not route clean
(run eco-top-6). This probe asked whether that stage can take the estimate's
error itself, with a hold margin of 30 ps in place of 10.

The top was built from synthesis in a scratch work tree at commit 5eaa3b1
(the RTL of f8da22f) on the tile of this pass, 10 threads, through global
routing. The global-route stage read -382.0 ps of setup before its repair and
-74.5 ps after it, against -382.0 and -74.3 ps in run groute-top-15, so the
placement is that of the build of record. The stage after global routing then
ran with ROUTE_HOLD_MARGIN = 30 (a variable of route_hold.tcl, HOLD_MARGIN
where it is not set), 4 threads. Its balance matched run route-top-9 pass by
pass (groups 583.7 to 751.8 ps before, 670.0 to 719.7 ps after four passes).

===========================================  ==========================  =========================
Round 1                                      margin 10 ps (route-top-9)  margin 30 ps (this probe)
===========================================  ==========================  =========================
after slew and setup repair, setup / hold    -42.0 / -95.0 ps            -42.0 / -95.0 ps
hold after repair (estimate)                 +10.0 ps                    +18.6 ps (three calls)
cells added                                  1,670                       11,535
rerouted, setup                              -159.8 ps                   -159.8 ps
after round 2, setup / hold                  -147.1 / +10.0 ps           -147.1 / +18.6 ps
===========================================  ==========================  =========================

Hold repair stopped at +18.6 ps, short of the margin, after seven times the
cells. Setup was the same in both. Spread over the spine, where the repair
round's rerouting already stalled, that many cells would crowd the
detailed router, so the margin is not used and the top repairs to
HOLD_MARGIN (10 ps) at this stage (commit 5aed4a4). The probe was not
routed in detail, so the hold that 30 ps would have given on extraction was
not measured.
