Setup repair at placement
=========================

place-top-1 left the top at -381.1 ps after repair_design alone. Detailed
placement now runs repair_timing for setup after legalization, on placement
parasitics, and legalizes again. This run repeated that stage on the
database of place-top-1 (commit 96e609e RTL).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-1
     - place-top-2
   * - worst setup slack (ps)
     - -381.1
     - -219.0
   * - total negative slack (ps)
     - -101,738.0
     - -58,559.8
   * - failing endpoints
     - 819
     - 693
   * - of them in eq_recursion
     - 476
     - 385
   * - cells, with the 16 macros
     - 70,162
     - 70,340

The repair took 35 minutes and ended with::

    final |       4 |    1517 |      160 |     22 |   200 |    +0.0% | -218.721 |   -70314.0 |   -59956.4 |    693 | u_recursion/scale_operand\[1\]\[16\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

It spent its passes on the recursion unit. The groups outside it kept their
slack to the picosecond: a tile's scan_out to its port (-210.3 ps), the sample
buffer's own loop (-157.4 ps), res_tready into the result buffer (-113.4 ps),
the core reset into the ready and valid outputs (-110.7 ps) and the channel
port (-107.0 ps). Repair at placement can buffer a wire, but it does not
shorten a step with too many logic levels, so the recursion unit has to be
re-pipelined in the RTL. The scan ports of each tile's chains were moved to
the die edge beside that tile, and the result data register takes res_tready
through a clock gate (commit 49c97cf).
