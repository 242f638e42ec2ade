Tile
====

eq_tile holds the lanes, the register file and the row buffer of one
eight-antenna cluster, and one half of the pass-through bus. The top starts
each phase with a command, streams the cluster's eight channel rows from its
SRAM and writes the samples and the directions into the register file. The
tile returns the partial sums of MF and P2 and the energy of P1. It never
stalls, so every latency below is exact.

In this chapter R is the number of cycles a row takes, ⌈8/LANES⌉, which is 2 at
four lanes and 3 at three. A phase takes 8R cycles.

Ports
-----

Every input port goes straight to a flop inside the tile and every output port
comes straight from one. A value is said to be on a port in cycle n when it is
present before the rising edge that ends cycle n.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - reset, active low, synchronous
   * - scan_en
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - scan chains, inserted after synthesis (scan_out is 0 in the RTL)
   * - bus_in_data, bus_in_valid
     - in
     - 128, 1
     - pass-through bus from the west
   * - bus_out_data, bus_out_valid
     - out
     - 128, 1
     - pass-through bus to the east, two cycles later
   * - cmd_valid
     - in
     - 1
     - starts a phase
   * - cmd_phase
     - in
     - 2
     - 0 MF, 1 P1, 2 P2 (3 is ignored)
   * - cmd_thread
     - in
     - 1
     - direction entries read by P1, 0 for entries 0 to 7, 1 for 8 to 15
   * - row_data, row_valid
     - in
     - 128, 1
     - channel row, captured when row_valid is 1
   * - smp_data, smp_valid
     - in
     - 64, 1
     - two samples, written to the register file
   * - smp_pair
     - in
     - 2
     - pair index m, entries 24 + 2m (bits 31 to 0) and 25 + 2m (bits 63 to 32)
   * - dir_data, dir_valid
     - in
     - 32, 1
     - one direction entry, written to the register file
   * - dir_index
     - in
     - 4
     - entry of the direction, 0 to 15 (layer l of thread T is entry 8T + l)
   * - sum_data
     - out
     - 224
     - four layers of partial sums, or an energy
   * - sum_valid
     - out
     - 1
     - sum_data holds a beat
   * - sum_beat
     - out
     - 1
     - 0 for layers 0 to 3 (or the energy), 1 for layers 4 to 7
   * - sum_energy
     - out
     - 1
     - the beat is the energy of P1

A beat of partial sums holds layer 4·sum_beat + i in bits 56i + 55 to 56i, with
I in the low 28 bits and Q in the high 28 bits, both two's complement. An
energy beat holds the 35-bit unsigned energy in bits 34 to 0 and zeros above.
Sample and direction words use the complex word format of :doc:`interface`.

Register file
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Entries
     - Contents
     - Written by
   * - 0 to 7
     - direction p of thread 0, layer 0 to 7
     - write port 1 (dir_*)
   * - 8 to 15
     - direction p of thread 1, layer 0 to 7
     - write port 1 (dir_*)
   * - 16 to 23
     - u of the last P1, antenna row 0 to 7
     - write port 0, from the lanes
   * - 24 to 31
     - samples y, antenna row 0 to 7
     - write port 0, from smp_*

The register file has one read port for each lane. A read returns the entry in
the cycle after its address. A write presented in the same cycle as the
address of a read of that entry is bypassed, so the read returns the new
value. The entries are not reset.

Phases
------

A command is a cycle C in which cmd_valid is 1 on the port. The phase then
issues one read address for every lane in each of the 8R cycles

  t(a, c) = C + 1 + R·a + c,  with row a = 0 to 7 and c = 0 to R − 1.

In cycle c of a row, lane j works on layer l = LANES·c + j. At three lanes
the third cycle of a row has only layers 6 and 7, and lane 2 is idle. The last
address of a phase is t(7, R − 1) = C + 8R. The next command can be given in
that cycle or later, and phases then follow each other without a gap. A
command given while a phase is running ends that phase and starts the new one.
A P1 that is ended this way still writes u for every row whose reads were all
issued before the new command, and writes nothing for the later rows. The
tile testbench run test=cut relies on this rule for cuts at row boundaries.

.. list-table::
   :header-rows: 1
   :widths: 10 25 35 30

   * - Phase
     - Register file read in row a
     - Product of lane j, layer l
     - Result
   * - MF
     - y, entry 24 + a
     - conj(h[a][l]) · y[a]
     - partial sums v[l] on sum_*
   * - P1
     - p, entry 8·cmd_thread + l
     - h[a][l] · p[l]
     - u[a] into entry 16 + a, energy on sum_*
   * - P2
     - u, entry 16 + a
     - conj(h[a][l]) · u[a]
     - partial sums v[l] on sum_*

The products are exact. MF and P2 sum each layer over the eight rows at full
width (28 bits for each part). P1 sums the eight products of a row across the
lanes and over the cycles of the row and forms u[a] = rq(sum, 7). The energy
is the exact sum of I² + Q² of the eight u[a].

Channel rows
------------

Row a of the slice must be on row_data with row_valid = 1 in cycle C + R·a,
that is R cycles apart and starting in the command's own cycle. The tile
captures row_data in every cycle in which row_valid is 1, and a captured row
is used for the R addresses of its row, so row_valid may be 1 in other cycles
only when the row on the port is the one just captured. A row holds layer l in
bits 16l + 15 to 16l, I in the low byte and Q in the high byte.

Directions
----------

A direction on dir_* in cycle D is written to entry dir_index, and reads
addressed in cycle D + 1 or later return it. P1 first reads layer l in cycle
t(0, ⌊l/LANES⌋), so the direction of layer l must be on the port no later than
cycle C + ⌊l/LANES⌋. After that, an entry of the running thread must not be
written again before cycle C + 8R, because every row reads it. Directions can
be written at any other time, one a cycle, including while the other thread's
P1 runs.

Samples
-------

A sample beat on smp_* in cycle S is held in the tile and written through
write port 0, the lower sample in the first cycle from S + 1 in which write
port 0 is free and the upper sample in the next free cycle after that. Write
port 0 is busy only with the u writes of P1, which come every R cycles, so both
samples are written by cycle S + 4 and reads addressed in cycle S + 5 or later
return them. Two sample beats must be at least four cycles apart.

The u writes of a P1 with command C are presented in cycles C + R·(a + 1) + 6
for a = 0 to 7, and take write port 0 first. Samples therefore never delay a u
write, and a sample beat waits at most one cycle for each of its two writes.

An MF with command C reads row a from entry 24 + a in cycles C + 1 + R·a to
C + R·(a + 1). The beat of pair m (entries 24 + 2m and 25 + 2m) of its element
must be on smp_* no later than cycle C + 2R·m − 4, and a beat of pair m of the
next element no earlier than cycle C + 2R·(m + 1). The top loads the samples
in pair order.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Command C
     - Cycle on sum_*
     - Beat
   * - MF or P2
     - C + 8R + 4
     - sum_beat = 0, layers 0 to 3
   * - MF or P2
     - C + 8R + 5
     - sum_beat = 1, layers 4 to 7
   * - P1
     - C + 8R + 8
     - sum_energy = 1, sum_beat = 0, energy in bits 34 to 0

sum_valid is 1 in exactly these cycles. sum_data keeps its last value while
sum_valid is 0. A P1 writes the u entries before the next phase reads them,
because its last u write is presented in cycle C + 8R + 6 and a P2 commanded
in cycle C + 8R first reads entry 23 in cycle C + 15R + 1.

Internal pipeline
-----------------

No stage holds more than one product reduced to carry-save form, or one
carry-propagate add with a few carry-save levels and a multiplexer ahead of it.
The lanes recode the channel entry into four radix-4 Booth digits and
leave the complex product in carry-save form, without a constant that every
sum adds back. The conjugate of MF and P2 negates the digits of the Q part.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - t
     - read address into the register file, row a into the row buffer's
       current row at the first cycle of the row
   * - t + 1
     - register-file read with bypass, channel entry selection and Booth
       recoding, into the lane operand flops
   * - t + 2
     - complex 8 by 16 bit product as a sum and a carry
   * - t + 3
     - MF and P2: accumulation of the layer. P1: sum across the lanes and over
       the row as a sum and a carry
   * - t + 4
     - P1: carry-propagate add of the row sum
   * - t + 5
     - P1: u = rq(row sum, 7)
   * - t + 6
     - P1: u presented to write port 0, I² and Q² as sums and carries
   * - t + 7
     - P1: energy accumulated, at the last row into the output register

Pass-through bus
----------------

The bus passes two eq_bus_stage registers, so bus_out_valid in cycle n + 2
equals bus_in_valid in cycle n, and bus_out_data in cycle n + 2 equals
bus_in_data in the last cycle up to n in which bus_in_valid was 1. The bus
stages take no reset and keep running while rst_n is low.

Reset
-----

The tile registers rst_n once, so the reset acts one cycle late. At the end of
every cycle that follows a cycle with rst_n at 0, the tile ends any phase,
drops held sample beats and pending writes, and clears sum_valid, sum_beat and
sum_energy. A command, sample beat or direction on the port in the first cycle
with rst_n back at 1 is therefore dropped. The register file, the accumulators
and sum_data keep their values. One cycle of rst_n at 0 is enough.

Fusion loop
-----------

The loop runs from the last partial-sum beat of a P2 on sum_* to the last
direction entry written in every register file. The recursion handles one
layer a cycle. Every product stays in carry-save form until the next step,
which adds and rounds it, and the step after that adds the rounded product to
the word that it updates. The top gives each step a fixed number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - column hub, sum of two tiles, register
     - 1
   * - adder tree, two register stages, which also form 2V + σ²p + 128 of
       layer 0
     - 2
   * - the saturation and exact-half flags of q, one layer a cycle from layer
       0 of the first beat to layer 7 of the last, with 2V + σ²p + 128 of
       each further layer formed in the step before its own (σ²p formed
       during P1)
     - 7
   * - α · q in carry-save form, with q saturated and an exact negative half
       taken off as a row of −α
     - 1
   * - carry-propagate add, rq(α · q) shifted and rounded, its saturation
       flagged
     - 1
   * - r − rq(α·q), with rq and the result saturated
     - 1
   * - I² + Q² of layer 7 in carry-save form
     - 1
   * - ρ' as the sum over the layers
     - 1
   * - norm(ρ'), mantissa registered
     - 1
   * - β mantissa, a · (1/ρ) in carry-save form
     - 1
   * - carry-propagate add and >> 15, Booth digits into the factor
     - 1
   * - β · p of layer 0 in carry-save form
     - 1
   * - carry-propagate add, rq(β · p) shifted and rounded, its saturation
       flagged
     - 1
   * - r + rq(β·p), with rq and the result saturated, into the column hub
       register
     - 1
   * - the seven further layers, one a cycle
     - 7
   * - tile input register, presented to write port 1
     - 1
   * - register-file enable and data registers, entry written
     - 1
   * - total
     - 30

With P2 commanded in cycle C, its last beat is on sum_* in cycle C + 8R + 5 and
the direction of layer l is on dir_* in cycle C + 8R + 26 + l. The thread's
next P1 is commanded in cycle C + 24R and needs layer l on dir_* by cycle
C + 24R + ⌊l/LANES⌋. At four lanes layer 7 therefore arrives in the last cycle
that P1 allows, which the assertions direction_in_time_0 and
direction_in_time_1 in eq_scheduler check, and at three lanes it has 17
cycles in hand.

The step size α comes from the P1 energy, which is on sum_* in cycle C + 8 for
the P2 commanded in cycle C. The top forms γ, its reciprocal and α by cycle
C + 20, and the first q of the P2 needs α in cycle C + 8R + 7, so α has 3
cycles in hand at four lanes.
