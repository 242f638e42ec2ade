Interface
=========

sugarbird-EQ takes received samples on one stream and returns one equalized
vector of eight layers for every complete resource element. The channel slices
that the equalizer uses are loaded through a separate update port and held in
eight on-chip SRAMs. Settings live in a small register bank on the
configuration clock. A pass-through bus crosses the block without being used by
it.

All ports except ``reg_*``, ``cfg_rst_n`` and ``rst_n`` are synchronous to
``clk`` (SDC clock ``core_clk``). The ``reg_*`` ports are synchronous to
``cfg_clk``. A transfer on a valid/ready port takes place in a cycle in which
both are high at the rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 943 ps
   * - cfg_clk
     - in
     - 1
     -
     - configuration clock, 5 ns, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - configuration reset, active low
   * - bus_in_lo_data, bus_in_lo_valid
     - in
     - 128, 1
     - clk
     - pass-through bus, lower half
   * - bus_in_hi_data, bus_in_hi_valid
     - in
     - 128, 1
     - clk
     - pass-through bus, upper half
   * - bus_out_lo_data, bus_out_lo_valid
     - out
     - 128, 1
     - clk
     - lower half, 10 cycles after its input
   * - bus_out_hi_data, bus_out_hi_valid
     - out
     - 128, 1
     - clk
     - upper half, 10 cycles after its input
   * - smp_tdata
     - in
     - 64
     - clk
     - two antennas a beat
   * - smp_tuser
     - in
     - 5
     - clk
     - resource block of the element
   * - smp_tlast
     - in
     - 1
     - clk
     - last beat of an element
   * - smp_tvalid, smp_tready
     - in, out
     - 1, 1
     - clk
     - sample handshake
   * - chn_data
     - in
     - 128
     - clk
     - one antenna row of a channel slice
   * - chn_addr
     - in
     - 11
     - clk
     - cluster [10:8], block [7:3], row [2:0]
   * - chn_last
     - in
     - 1
     - clk
     - last beat of an update
   * - chn_valid, chn_ready
     - in, out
     - 1, 1
     - clk
     - update handshake
   * - res_tdata
     - out
     - 64
     - clk
     - two layers a beat
   * - res_tuser
     - out
     - 5
     - clk
     - resource block of the element
   * - res_tlast
     - out
     - 1
     - clk
     - last beat of an element
   * - res_tvalid, res_tready
     - out, in
     - 1, 1
     - clk
     - result handshake
   * - reg_req, reg_we
     - in
     - 1, 1
     - cfg_clk
     - register request and write enable
   * - reg_addr, reg_wdata
     - in
     - 8, 32
     - cfg_clk
     - word address and write data
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - cfg_clk
     - acknowledge and read data
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 37, 37
     - both
     - scan chains

Word formats
------------

A 32-bit complex word holds I in bits 15 to 0 and Q in bits 31 to 16. A sample
beat holds antenna ``2j`` in bits 31 to 0 and antenna ``2j+1`` in bits 63 to 32,
where ``j`` is the beat's index in its element (0 to 31). A result beat holds
layer ``2j`` in bits 31 to 0 and layer ``2j+1`` in bits 63 to 32, for beat
``j`` (0 to 3). A channel row holds layer ``l`` in bits ``16l+15`` to ``16l``,
with I in the low byte and Q in the high byte.

Samples
-------

An element is the run of accepted beats that ends with the beat on which
``smp_tlast`` is high. Its resource block is ``smp_tuser`` of its first beat.
An element of exactly 32 beats is kept. An element of any other length is
discarded whole, and the count of discarded elements in register DROPPED rises
by one. Beats past the 32nd are accepted and dropped until ``smp_tlast``.

The sample buffer holds one element. ``smp_tready`` is low from the edge after
the last beat of a kept element to the edge after its admission, and high at
every other edge outside a core reset. An element is admitted when all of these
hold:

* a thread is free at the start of its slot,
* its last beat was taken at least 2 edges before that slot start at three
  lanes, or 5 edges before at four,
* a place in the result buffer can be reserved,
* its block is valid (see Channel updates) and has no update open,
* the core's copy of the settings has been loaded since the last core reset.

An admitted element takes a snapshot of the settings and keeps it to its end.

Results
-------

Results leave in the order in which elements were admitted, four beats an
element, with ``res_tuser`` equal to the element's block on every beat and
``res_tlast`` on the fourth. The result buffer holds four elements. A place is
reserved at admission, so a full buffer stops admission and never an element in
flight. A place is freed when the element's fourth beat enters the output
register, which can be while that beat still waits for ``res_tready``. While ``res_tvalid`` is high and ``res_tready`` is low, ``res_tdata``,
``res_tuser`` and ``res_tlast`` hold.

With ``res_tready`` held high, and from the element's last sample beat to its
last result beat its block valid, no beat of an update of its block offered or
held, and the settings loaded, the last beat of an element leaves at most 12 slot lengths after the
element's last sample beat (384 cycles at four lanes, 576 at three). This bound
holds when the samples stop after the element, because a thread with a third
iteration pending runs it in its next slot whether or not a new element is
admitted.

Channel updates
---------------

The SRAM of cluster ``c`` holds block ``k``, row ``r`` at address ``8k + r``.
An update is the run of accepted beats from the first beat after the previous
``chn_last`` up to and including the next beat with ``chn_last`` high. The
update's block is the block field of its first beat. Each accepted beat writes
``chn_data`` to the cluster and row that its ``chn_addr`` names, in the
update's block, so the block field of later beats is ignored.

Each block has a valid bit. Every valid bit is cleared by a core reset. A bit is
set when an update of its block ends with exactly 64 beats, which is one beat
for each cluster and row. An update of another length writes its rows and
leaves the bit as it was. The sender must give the 64 beats of a full update 64
different addresses. Elements of an invalid block wait for admission.

An update is open from the edge that takes its first beat until its last beat
has been written, which is when ``chn_ready`` is high again after it. While an
update is open, no element of its block is admitted. An element waits while
updates of its block follow each other, and is admitted only at a free slot
start that falls between two of them. The port holds
one beat in a register until it is written, so it takes at most one beat every
two cycles. The first beat of an update is taken into that register and is not
written while its block is used by an element in flight, and ``chn_ready``
stays low until that element has read its last row and the beat is written. An element is in
flight from its admission until its last row has been read from the SRAMs. An
update whose first beat was taken before an element's admission edge goes
first, and the element waits for its end and sees the new slice. A first beat
taken at that edge, or still waiting for ``chn_ready`` then, waits until that
element has read its last row, and the element uses the old slice. Apart from a
first beat that waits for an element in flight, an offered beat waits at most
three cycles for ``chn_ready``, because writes use the cycles between SRAM
reads.

Registers
---------

Registers are 32 bits wide and addressed by word. Unused bits read as zero.
Writes to read-only registers and to unused addresses are ignored, and reads of
unused addresses return zero.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0x5342_4551
     - block identifier
   * - 0x01
     - LANES
     - RO
     - LANES
     - lane count of the tiles
   * - 0x02
     - SIGMA2
     - RW
     - 0x0000_0100
     - bits 15:0, noise variance sigma2 (value/256)
   * - 0x03
     - MF_SHIFT
     - RW
     - 0x0000_0008
     - bits 4:0, matched-filter shift
   * - 0x04
     - DROPPED
     - RO
     - 0
     - bits 15:0, elements discarded for a wrong length, saturating

An access is a four-phase handshake. The requester sets ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until
``reg_ack`` is high. The block raises ``reg_ack`` one cycle after it sees
``reg_req`` high, outside a configuration reset, and performs a write in that
cycle. For a read, ``reg_rdata`` holds the value read while ``reg_ack`` is high.
It is zero at every other edge, also while ``reg_ack`` answers a write. The
requester then lowers ``reg_req``,
and the block lowers ``reg_ack`` one cycle after it sees ``reg_req`` low.

DROPPED is counted in the core domain and crosses to the register bank by a
request and acknowledge handshake. A read includes every element discarded at
least 12 ``cfg_clk`` cycles before the edge that first samples ``reg_req``
high.

Settings crossing
-----------------

The core keeps a copy of SIGMA2 and MF_SHIFT. The copy is refreshed by a
request and acknowledge crossing after each register write, after a
configuration reset ends and after a core reset ends. An element admitted
before the write's ``reg_ack`` rises uses the old value. An element admitted
more than 16 ``cfg_clk`` cycles after it uses the new value. In between either
can be used, but once an element uses the new value every later element does.
An element admitted more than 16 ``cfg_clk`` cycles after a configuration reset
ends uses the reset values or a later write's.

Resets
------

Both resets are asynchronous inputs, each followed by a two-flop synchronizer in
its own domain, and act synchronously inside the block.

A core reset takes effect two cycles after ``rst_n`` falls and ends two cycles
after it rises, which is the delay of its synchronizer. Counted from the first
edge that samples ``rst_n`` low as edge 0, transfers can still be taken at edges
0 and 1, and ``smp_tready``, ``chn_ready`` and ``res_tvalid`` are low from edge
2. While it is in effect,
``smp_tready``, ``chn_ready`` and ``res_tvalid`` are low and no transfer is
taken. A core reset alone discards every element in flight, the sample buffer
and the result buffer, closes any open update and clears every block's valid
bit. The registers keep their values, and
register accesses go on as usual. The SRAM contents are kept, but no element
uses a block until a full update has made it valid again. After the core reset
no element is admitted until the settings copy has been refreshed, which waits
for the configuration domain if it is itself in reset.

The cycles after a core reset are counted in rising edges of ``clk``, with edge
0 the first edge at which ``rst_n`` is high. ``smp_tready`` and ``chn_ready``
are low at edges 0 to 2 and high at edge 3, after power-up as after a reset in
mid-traffic, because the reset empties the sample buffer and the update port's
hold register. A beat that is offered at edge 3 is therefore taken, and none is
taken at edges 0 to 2. The rest of the core stays in reset up to edge 17, so
that the tile pipelines have drained before the first slot, and update beats
are taken as usual meanwhile. An element is admitted only at edge 18 or a whole
number of slot lengths after it (48 cycles at three lanes, 32 at four), and
``smp_tready``, which is low while a complete element waits, is high again two
edges after its admission.

A configuration reset alone returns the registers to their reset values and
holds ``reg_ack`` low. Counted in ``cfg_clk`` edges from the first that samples
``cfg_rst_n`` low, ``reg_ack`` is low from edge 3. Elements discarded while
``cfg_rst_n`` is low are not counted, and every element discarded from the
fourth ``cfg_clk`` edge after it rises is. Counted in rising edges of ``cfg_clk`` from the first at
which ``cfg_rst_n`` is high, ``reg_ack`` is low at edges 0 to 2. A request that
is high at edge 2, also one held through the reset, is served at that edge, and
``reg_ack`` is high at edge 3. Elements in flight keep their snapshots, and
admission goes on with the core's current copy until the refresh after the
reset replaces it with the reset values.

The pass-through bus has no reset and no ready, and keeps running through
either reset. Each output is its input delayed by exactly 10 cycles. The data of
a stage is loaded only when its valid is high, so an output's data holds while
its valid is low. After power-up, 10 cycles with both valids low flush the
stages.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - update's first beat taken before the admission edge of an element of
       the same block
     - the update goes first and the element waits for its end
   * - update's first beat taken at that admission edge, or waiting for
       ``chn_ready`` then
     - the element goes first with the old slice, and the beat waits until
       the element has read its last row
   * - update beat for a block in use by an element in flight
     - the beat waits until the element has read its last row
   * - element of a block with an open update
     - waits until the update ends
   * - register write while elements are in flight
     - elements in flight keep their snapshot; see Settings crossing
   * - sample and result back-pressure
     - independent; a full result buffer stops admission, which then stops
       samples
   * - register access during a core reset
     - served as usual
   * - register access during a configuration reset
     - not acknowledged until the reset ends

Tests
-----

The rules above are checked by the top-level testbench
(``tb/sugarbird_eq_tb.sv``) in the twelve runs that ``design.json`` lists.
A run is named by its ``test=`` plusarg, and sign-off names it by all of its
plusargs (for example ``test=core_reset,seed=2``). A check is named by the
text of its failure message, and an assertion of the design by its label.
The testbench's checks start during power-up, and the design's assertions are
turned on there once both resets have reached every register. A failure of
either fails the run. Power-up is part of every run.
It holds both resets with an update and an element of block 0 waiting at the
ports, releases the configuration reset first, and offers a beat on each
stream at edge 3 after the core reset. In the table, "every run" means a
monitor that is always on.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Rule
     - Runs
     - Checks
   * - word formats, ``chn_addr`` fields and the results of kept elements
     - every run, and ``res.hex`` of the reference model in workload,
       extremes, settings, hazard, lengths and registers
     - each result against the testbench's arithmetic (``matches no allowed
       slice``) and against the case (``element %0d beat %0d: %h, %s has
       %h``)
   * - element framing, with the block taken from the first beat
     - lengths, whose third kept element has block 31 on its later beats
     - the result comparison
   * - wrong lengths discarded and counted in DROPPED, beats past the 32nd
       accepted
     - lengths, config_reset (31 and 33 beats)
     - ``DROPPED after the lengths case``, ``DROPPED after wrong lengths``,
       ``DROPPED after single-beat elements`` and ``DROPPED before a
       configuration reset``, each read at least 12 ``cfg_clk`` cycles after
       the last counted element
   * - sample buffer of one element, result buffer of four places reserved
       at admission, ``smp_tready`` low while a complete element waits
     - every run, back_pressure
     - ``more than the result buffer and the sample buffer allow``,
       ``smp_tready did not stay low during a long result stall``,
       ``elements accepted during a result stall``, ``reserve_when_ready``
   * - admission waits for a valid block with no update open
     - every run (the element of power-up), hazard, reset_mid
     - ``not complete and valid by then``, ``sent during its update used the
       old slice``, ``admission_not_in_update``
   * - admission at the first free slot start at least 5 edges after the
       last beat, one element every three slots with beats one every four
       cycles (three lanes) or two (four lanes), single elements with the
       last beat 5 to 34 edges ahead, and the second of two elements after
       silence
     - drain (its last part, which test=spaced_samples runs alone), at three
       lanes and at four (scripts/sim.mk check-four-lanes)
     - ``not admitted at the first free slot start after their last beat``,
       ``cycles apart, not three slots``, ``single and paired elements not
       admitted at the slot start that the run aimed at``,
       ``sample_before_read``, ``sample_after_read``, ``sample_lead_on_mf``
   * - admission only at edge 18 after a core reset or a whole number of
       slots later, with ``smp_tready`` high two edges after it
     - every run
     - ``not at edge 20 or a whole number of``
   * - settings snapshot kept to the element's end, the old value before the
       write's ``reg_ack`` rises and the new value from 16 ``cfg_clk``
       cycles after it, never back
     - settings, config_reset, and every run that writes settings
     - the result comparison against every version of the settings,
       ``elements sent long after the write did not use the new settings``
   * - results in admission order, four beats an element, ``res_tuser`` and
       ``res_tlast``
     - every run
     - ``res_tlast %b on beat %0d of an element``, ``res_tuser changed
       within an element``, ``with no element outstanding``
   * - result held while ``res_tready`` is low
     - every run, most of all back_pressure
     - ``res_tvalid fell while res_tready was low``, ``res_tdata, res_tuser
       or res_tlast changed while res_tready was low``,
       ``output_held_while_stalled``
   * - latency of at most 12 slot lengths
     - every run where the bound applies, and drain for every element
     - ``more than 12 slots``, ``latency bound applied to``, ``still without
       results 12 slots after the samples stopped``
   * - update framing, valid bit set by exactly 64 beats, an invalid block
       left invalid by 65 or 192 beats
     - every run, reset_mid
     - the result comparison, ``an element of a block whose update was cut
       was used before a full update``
   * - update's first beat taken before the admission edge of an element of
       its block (offered with the element's last sample beat)
     - hazard
     - ``presented with the update's first beat used the old slice``,
       ``element_block_in_flight``
   * - update of a block in use by an element in flight
     - hazard
     - ``in flight saw the update that followed its admission``, ``after its
       update used the old slice``, ``no_grant_in_flight``
   * - element of a block with an open update
     - hazard
     - ``sent during its update used the old slice``
   * - register reset values, field widths, read-only registers and unused
       addresses
     - registers
     - ``reset value``, ``keeps bits``, ``is read-only``, ``unused address``,
       and 120 random accesses against a copy
   * - register handshake
     - every run, registers
     - ``reg_ack high in the cycle in which reg_req rose``, ``reg_ack rose
       with no request``, ``while reg_ack is low``, ``while reg_ack was
       high``, ``reg_ack still high two cycles after the block saw reg_req
       low``, ``ack_after_request``, ``rdata_zero_without_ack``
   * - bus delayed by exactly 10 cycles, data loaded only with its valid,
       flushed after power-up, running through both resets
     - every run, bus, and core_reset, config_reset and reset_mid through
       their resets, with two stages a tile in every run of
       ``tb/eq_tile_tb.sv``
     - ``input 10 cycles earlier``, ``bus_out_lo_data %h, expected %h`` and
       its upper half, and in the tile testbench ``input two cycles
       earlier``
   * - ``smp_tready``, ``chn_ready`` and ``res_tvalid`` low from two edges
       after ``rst_n`` is seen low
     - every run, core_reset, reset_mid, config_reset
     - ``high during a core reset or within two cycles after it``
   * - elements in flight, the sample buffer and the result buffer discarded
       by a core reset alone
     - core_reset (a result held by a stall and later elements in flight),
       reset_mid (an element cut after 12 or 31 beats)
     - ``res_tuser changed within an element``, ``matches no allowed
       slice``, ``with no element outstanding``, ``the remainder of a cut
       element is discarded``
   * - an open update closed and every valid bit cleared by a core reset
       alone
     - reset_mid (an update cut after 30 or 1 beats, and block 3 valid with
       no update open)
     - ``an element of a block whose update was cut was used before a full
       update``, ``an element of a block that was valid before the core
       reset was used before a full update``
   * - registers kept and served through a core reset, settings copy
       refreshed after it
     - core_reset
     - ``read during a core reset``, ``SIGMA2 kept through a core reset``,
       ``DROPPED kept through a core reset``, and the result comparison with
       the written SIGMA2
   * - admission after a core reset inside a configuration reset waits for
       the refresh
     - config_reset
     - ``admitted after a core reset while the configuration domain was still
       in reset``
   * - core reset in mid-traffic
     - core_reset, reset_mid
     - the three rows above, with ``channel updates not moving when the
       reset starts`` and ``no result held in the result buffer when the
       reset starts`` to confirm the traffic
   * - ports low at edges 0 to 2 after a core reset and high at edge 3, and
       a beat at edge 3 taken
     - every run, core_reset, reset_mid, config_reset
     - ``after rst_n rose, before edge 3``, ``low at edge 3 after rst_n
       rose``, ``no sample beat offered at edge 3``, ``no update beat
       offered at edge 3``
   * - register access in the first ``cfg_clk`` cycle after a core reset
     - core_reset
     - ``access after a core reset``
   * - ``reg_ack`` low during a configuration reset alone, registers and
       DROPPED back to their reset values, elements admitted on the old copy
       until the refresh
     - config_reset
     - ``reg_ack high during a configuration reset``, ``after a
       configuration reset`` (ID, SIGMA2, MF_SHIFT and DROPPED), ``DROPPED
       counts again from zero``, ``elements accepted during a configuration
       reset``, and the result comparison against the settings versions
   * - configuration reset in mid-traffic, with a request raised during it
       and held through it
     - config_reset
     - ``request held across a configuration reset reads SIGMA2``
   * - ``reg_ack`` low at edges 0 to 2 after a configuration reset, and a
       request high at edge 2 served at edge 3
     - every run, config_reset (the held read, and a write raised in the
       first cycle after a reset of 6 cycles)
     - ``after cfg_rst_n rose, before edge 3``, ``has no reg_ack at edge
       3``, ``write in the first cycle after a configuration reset``, ``was
       not high at edge 2``

The following rules have no test:

* DROPPED saturating at 0xFFFF. No run discards more than a few hundred
  elements.
* An update whose later beats carry another block field. Every update that
  the testbench sends has one block field, and its model writes each beat to
  the block of its own field.
* An update of a wrong length on a valid block, which keeps the block valid
  with the new rows.
* The update port's limit of one beat every two cycles, and update beats
  taken at edges 4 to 17 after a core reset. Only edge 3 is checked.
* Admission at edge 18 itself. The check also allows a later slot.
* Admission of an element whose last beat was taken 2 to 4 edges before a
  free slot start. The check allows the element to wait for the next one.
* A full result buffer that never stops an element in flight.
* An update's first beat taken at the admission edge of an element of its
  block, which waits for that element's last row while the element uses the
  old slice.
* ``reg_ack`` held while ``reg_req`` stays high, and falling exactly one cycle
  after ``reg_req`` is seen low. The testbench checks only that it falls
  within two cycles.
* The SRAM address ``8k + r``, and SRAM contents kept through a core reset.
  Neither is seen at the ports, because a block is used only after a full
  update has written all 64 of its rows.
* A configuration reset that starts during a register access or while a
  settings refresh crosses to the core, and a core reset while a refresh
  crosses.
