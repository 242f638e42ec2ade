Tile routed, fill stopped the stage
===================================

The first pass of eq_tile past placement (commit 40ffcfe flow, 0d478b7 RTL,
THREADS=8) built the tree, repaired on both corners and routed. After the
tree the tile had +12.6 ps of setup and +8.8 ps of hold slack, with 2,179
hold buffers (4% of the area); global route left +7.6 / +7.4 ps. Detailed
routing then took 78 minutes, most of it in rounds 5 to 39 on one or two
markers, and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:02:24, elapsed time = 01:18:46

The same script placed the fillers next, and stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

The filler list held LVT cells only, while the tile uses LVT and RVT, and
each flavour needs fillers of its own implant. The routed database was saved
only at the end of the script, so the route was lost.

The fix: detailed routing saves its database as soon as it ends, the fillers
are a stage of their own (5_3_fill.odb), and the filler list is built for
every flavour in ASAP7_USE_VT. The tile was routed again from its global
route (run route-tile-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - after global route
   * - worst setup slack (ps)
     - +12.6
     - +7.6
   * - worst hold slack (ps)
     - +8.8
     - +7.4
   * - mean clock insertion, slow corner (ps)
     - not measured
     - 236.1
