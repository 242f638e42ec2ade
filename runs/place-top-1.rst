First placement of the top
==========================

sugarbird_eq was taken through detailed placement for the first time on the
views of the placed tile (run place-4), at commit 96e609e. Timing is at the
slow corner with 5% derates, 28 ps of setup uncertainty, placement
parasitics and ideal clocks, after repair_design only. The die is
517.698 × 227.070 µm::

    tile 118.422 x 59.940 um, die 517.698 x 227.070 um
    scan flops: 12199, cells: 52556, cell area 76522.3 um2
    tns max -101738.0
    wns max -381.1
    worst slack min -7.4

Of 819 failing endpoints, 476 are inside eq_recursion. The worst path per
group of start and end units, from a session on the placed database:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst slack (ps)
   * - eq_recursion
     - eq_recursion
     - 476
     - -381.1
   * - a tile's scan_out
     - port scan_out
     - 4
     - -210.3
   * - eq_sample_in
     - eq_sample_in
     - 3
     - -157.4
   * - port scan_in
     - a tile's scan_in
     - 3
     - -151.6
   * - eq_recursion
     - the column hubs
     - 53
     - -130.0
   * - port res_tready
     - eq_result_out
     - 64
     - -113.4
   * - eq_sample_in
     - eq_result_out
     - 58
     - -111.2
   * - core reset synchronizer
     - chn_ready, res_tvalid, smp_tready
     - 3
     - -110.7
   * - eq_chan_in
     - eq_chan_in
     - 35
     - -107.0
   * - eq_sample_in
     - eq_scheduler
     - 95
     - -60.5

The worst path in eq_recursion starts at one control flop that synthesis
made of three equal step flags (alpha_factor_load, entry_first and
beat_fill). It drives about 200 loads through four buffers (430 ps) before
the layer-sum select, the 34-bit sum and the requantization of q::

    u_recursion/alpha_factor_load$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   104.4
    u_recursion/place16122/Y (BUFx3_ASAP7_75t_R)                     427.8
    u_recursion/scale_operand[1][2]$_DFFE_PP_/D                     1270.6
                                                                   -381.1   slack (VIOLATED)

The other groups in the recursion are a carry-propagate add followed by a
shift, round and saturate in one step (scale_sum to update_step, -234 ps),
the saturated update followed by the squares (update_step to square_word,
-260 ps) and the scalar product into the x update (-311 ps).

The paths between the sample buffer and the scheduler, and inside the
channel port, were round trips across the spine. The sample buffer sits at
the west end beside its port, the scheduler in the middle and the channel
port at the east end::

    u_sample_in/element_block[0]$_DFFE_PP_/QN   67.4
    place14085/Y (BUFx10_ASAP7_75t_R)          340.6
    u_scheduler/_1339_/Y (AND3x1_ASAP7_75t_R)  726.4
    u_sample_in/element_ready$_SDFF_PP0_/D    1048.9
                                              -157.4   slack (VIOLATED)

The remaining groups are long wires from a port or a tile pin with too
little buffering (a tile's scan_out to its port runs 629 ps unbuffered), and
the core reset's fanout to the ready gating of the ports.

Fixes that followed
-------------------

* The channel port keeps its own copy of the feeders' read enable, so its
  write handshake no longer runs out to a feeder and back (commit 5960445).
* The scheduler admits on the block captured when the samples were loaded,
  and sends the release to the sample buffer from a flop (commit 5960445).
* Detailed placement now runs repair_timing for setup after legalization,
  which buffers the long wires and splits wide fanouts (run place-top-2).
* eq_recursion was re-pipelined so that no step holds a carry-propagate add
  and the shift or saturation after it, and wide step flags are decoded from
  the next state (commit 258238c, run place-top-5).

Not run: the clock tree, hold repair, the fast corner and routing.
