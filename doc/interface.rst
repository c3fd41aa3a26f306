che interface
=============

The bank is seen through four interfaces: the sample stream from the antenna front end, the AXI4-Lite slave for
configuration and status, the tap stream to the equalizer, and the test ports. This note gives what is visible at
each, with the outcome wherever two requests can meet on one address or resource. The arithmetic behind the taps
is in the plan (``doc/plan.rst``, section Function).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted and released on ``clk`` edges after its synchronizer (see Resets)
   * - ``clk_sample``
     - in
     -
     - sample clock, 30.72 MHz, asynchronous to ``clk``
   * - ``rst_sample_n``
     - in
     - async
     - sample-domain reset, active low, asserted and released on the edges of each clock after its synchronizers
       (see Resets)
   * - ``sample_valid``
     - in
     - ``clk_sample``
     - a beat is present on ``sample_data``
   * - ``sample_data[15:0]``
     - in
     - ``clk_sample``
     - one chip as two half-chip samples (beat format below)
   * - ``sample_frame``
     - in
     - ``clk_sample``
     - with ``sample_valid``, marks the beat that carries chip 0 of the antenna frame
   * - ``s_axi_aclken``
     - in
     - ``clk``
     - AXI clock phase, high in the core cycle before each AXI rising edge
   * - ``s_axi_aresetn``
     - in
     - AXI
     - reset of the slave's channel state, synchronous to the AXI clock
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - in/out
     - AXI
     - write address channel (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out
     - AXI
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     - AXI
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - in/out
     - AXI
     - read address channel (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     - AXI
     - read data channel
   * - ``irq``
     - out
     - AXI
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``tap_valid``, ``tap_ready``, ``tap_data[63:0]``, ``tap_last``
     - out/in
     - ``clk``
     - tap stream, nine beats per user slot
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable, test mode; both low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - ``clk``, ``clk_sample``
     - scan chains 0 to 6 on ``clk``, chain 7 on ``clk_sample``; outputs are tied low in the RTL and are connected
       when the chains are stitched after placement

Every output comes from a register. Every input except the clocks and ``tap_ready`` lands in a register at its
pin. ``tap_ready`` drives the load enable of the tap port registers through a few gates, since registering it would
halve the beat rate. The AXI handshake inputs (valid and ready) and ``s_axi_aresetn`` pass through gates into
registers that load only on AXI edges, because the slave must drop a valid on the edge of its handshake.

Sample stream
-------------

One beat carries one chip as two half-chip samples of 4-bit two's complement I and Q. The nominal rate is one beat
every eight ``clk_sample`` cycles (3.84 Mchip/s).

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[3:0]``
     - I of the on-time half-chip (half-chip 2c of chip c)
   * - ``[7:4]``
     - Q of the on-time half-chip
   * - ``[11:8]``
     - I of the late half-chip (half-chip 2c+1)
   * - ``[15:12]``
     - Q of the late half-chip

Four beats form one 64-bit sample word (four chips, eight half-chips). Beat b of a word occupies word bits
``[16b+15:16b]``, so half-chip j of a word (0 to 7) has I in ``[8j+3:8j]`` and Q in ``[8j+7:8j+4]``.

The beat with ``sample_frame`` high always starts a word, and that word is marked as word 0 of the frame. After
``rst_sample_n`` the packer discards beats until the first marked beat. Once aligned, a marked beat that arrives
while the packer holds one to three beats is a strobe off its phase: the partial word is dropped,
``STROBE_ERROR_COUNT`` counts one, and the packer starts a new word with the marked beat. A frame is 38,400 chips,
9,600 words. A marked word arriving at a frame position other than 0 restarts the frame position at 0 (a resync)
and drops the slots waiting for the array, counted in ``INCOMPLETE_COUNT``, while a slot already dispatched
finishes and is not counted. A frame whose strobe is missing continues with the free-running frame position.

When the crossing FIFO is full, the word is dropped and ``OVERFLOW_COUNT`` counts one. At the nominal rate this
cannot happen (see the plan, section Throughput).

Tap stream
----------

Each processed user slot gives one packet of nine 64-bit beats, the header first. ``tap_last`` is high on beat 8.
A beat transfers on a ``clk`` edge where ``tap_valid`` and ``tap_ready`` are both high. While ``tap_valid`` is high
and ``tap_ready`` is low, ``tap_data``, ``tap_last`` and ``tap_valid`` hold. Packets leave in the order in which
their user slots were dispatched to the array.

Header beat (beat 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``
     - user (0 to 127)
   * - ``[10:7]``
     - slot number of the user's frame (0 to 14)
   * - ``[12:11]``
     - history slots used by the filter (0 to 3)
   * - ``[13]``
     - the long-code state was rebuilt from the scrambling code number at this slot's restore
   * - ``[15:14]``
     - slot format
   * - ``[18:16]``
     - Doppler weight set
   * - ``[31:19]``
     - zero
   * - ``[47:32]``
     - noise floor F, unsigned (at most 65,280)
   * - ``[63:48]``
     - zero

Tap beats: beat b (1 to 8) carries delays 2b-2 in ``[31:0]`` and 2b-1 in ``[63:32]``. Each 32-bit tap field is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - I, 12-bit two's complement
   * - ``[23:12]``
     - Q, 12-bit two's complement
   * - ``[24]``
     - kept: the tap's magnitude is at or above the noise floor (I and Q are zero when this is 0)
   * - ``[31:25]``
     - zero

AXI4-Lite slave
---------------

The AXI clock is ``clk`` divided by two. ``s_axi_aclken`` is high in the core cycle before the one that ends on an
AXI rising edge. The slave registers it at its pin, so the registered enable is high exactly in the core cycles that
end on AXI edges, and every register of the slave loads only in those cycles. The AXI inputs are sampled, and the
AXI outputs change, only on AXI edges. ``s_axi_aresetn`` is sampled on AXI edges like the other inputs.

All accesses are 32-bit. Addresses are byte addresses, and ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored. A write
with ``wstrb`` other than ``1111``, a write to a read-only address and any access to an unmapped address complete with
SLVERR and change nothing; such reads return zero. The slave accepts one transfer at a time on each of the write and
read paths. A write is accepted when both AW and W have been presented (in either order or together), and its
response follows on B. Reads and writes are served in the order in which the slave accepted them; when a read and a
write are accepted on the same AXI edge, the write is performed first.

Register map
~~~~~~~~~~~~

Reset values are those after ``rst_n``. Registers are in the ``clk`` domain and are cleared by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x43484531
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` RUN. While RUN is 0 completed user slots are ignored (not dispatched and not counted), and every
       valid flag of word A is held clear, so each user's next slot after RUN is set again is rebuilt. Slots
       already waiting when RUN is cleared are still dispatched.

       ``[1]`` TAP_FLOOR. At 0 the taps are rounded to nearest, at 1 they are floored as in release 1.1 (plan,
       section Wiener filter). A write sets both bits and a read returns both, so software that writes only RUN
       gets rounded taps.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` frame-aligned (the sample buffer has seen a marked word since its last reset or resync);
       ``[1]`` array busy (a user slot holds the array)
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``[0]`` slot dropped, ``[1]`` sample overflow, ``[2]`` strobe error, ``[3]`` slot incomplete. A bit is set
       when the matching counter counts; writing 1 clears it. Set wins over a clear in the same cycle.
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[3:0]``, one enable for each ``IRQ_STATUS`` bit
   * - 0x0014
     - ``NOISE_SCALE``
     - RW
     - 0
     - ``[7:0]`` unsigned noise floor scale (plan, section Noise floor)
   * - 0x0018
     - ``TAP_SHIFT``
     - RW
     - 4
     - ``[3:0]`` output shift (plan, section Wiener filter)
   * - 0x0020
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - ``[15:0]`` waiting user slots dropped: by a third completion of the user, by the overrun check at dispatch,
       or because the user's enable was cleared (plan, section Scheduling); saturates
   * - 0x0024
     - ``OVERFLOW_COUNT``
     - RO, write clears
     - 0
     - ``[15:0]`` sample words lost at a full crossing FIFO; saturates
   * - 0x0028
     - ``STROBE_ERROR_COUNT``
     - RO, write clears
     - 0
     - ``[15:0]`` frame strobes off their beat phase; saturates
   * - 0x002C
     - ``INCOMPLETE_COUNT``
     - RO, write clears
     - 0
     - ``[15:0]`` user slots dropped because their samples are not contiguous (a reset or resync inside them), and
       slots waiting for the array when the frame position was lost; saturates
   * - 0x0030
     - ``SLOT_COUNT``
     - RO, write clears
     - 0
     - ``[31:0]`` packets whose header beat has entered the tap output FIFO; wraps
   * - 0x0040 + 4s
     - ``PILOT[s]``, s = 0 to 14
     - RW
     - 0
     - pilot bits of slot s: bit ``8f+m`` is pilot bit m of slot format f (plan, section Combiner)
   * - 0x0080 + 8d + 4k
     - ``WEIGHT[d][k]``, d = 0 to 7, k = 0, 1
     - RW
     - 0
     - Doppler set d: ``[11:0]`` weight 2k, ``[27:16]`` weight 2k+1, each 12-bit two's complement
   * - 0x1000 + 16u
     - ``CTX_A_LO[u]``, u = 0 to 127
     - RO
     -
     - word A of user u, bits ``[31:0]``
   * - 0x1004 + 16u
     - ``CTX_A_HI[u]``
     - RO
     -
     - word A of user u, bits ``[63:32]``
   * - 0x1008 + 16u
     - ``CTX_B_LO[u]``
     - RW
     - (SRAM)
     - word B of user u, bits ``[31:0]``
   * - 0x100C + 16u
     - ``CTX_B_HI[u]``
     - RW
     - (SRAM)
     - word B of user u, bits ``[63:32]``

Bits outside the listed fields of the registers below 0x1000 read as zero and writes to them are ignored. A write
of any value to a counter clears it; a count in the same cycle as the clear is lost.

``PILOT``, ``WEIGHT``, ``NOISE_SCALE``, ``TAP_SHIFT`` and ``CTRL[1]`` (TAP_FLOOR) can be written while user slots
are in flight. Each is read once in a pass: ``PILOT`` by the combiner as the pass starts, ``WEIGHT``, ``TAP_SHIFT``
and TAP_FLOOR by the post-processor at the first estimate of the pass, and ``NOISE_SCALE`` when the noise floor is
formed. A packet therefore uses either the old or the new value of each register throughout. TAP_SHIFT and
TAP_FLOOR are copied together, so all taps of a packet and its noise floor use one scaling. Writes to several of
these registers, or to both words of a Doppler set, can still fall on either side of the moment a register is read,
and a packet may then combine old and new values. Software changes them with RUN at 0 or between frames where exact
results matter. With RUN at 0 this holds only once the slots waiting when RUN was cleared have been served, since
their passes read the registers at that later time.

User context
~~~~~~~~~~~~

Each user has two 64-bit words in the context SRAM (user u at SRAM addresses 2u and 2u+1).

Word A belongs to the hardware and is read-only from AXI:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[24:0]``
     - x-sequence state at the first chip of the tagged slot (bit k is x(i+k))
   * - ``[49:25]``
     - y-sequence state at the same chip (bit 25+k is y(i+k))
   * - ``[53:50]``
     - tag: the slot number that the state belongs to
   * - ``[55:54]``
     - history count: consecutive past slots, ending with the one before the tagged slot, that are in the tap history
   * - ``[56]``
     - valid (read from a flag register, not from the SRAM)
   * - ``[63:57]``
     - zero

Word B belongs to software:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - enable
   * - ``[2:1]``
     - slot format (0 to 3)
   * - ``[5:3]``
     - Doppler weight set
   * - ``[7:6]``
     - reserved, write 0
   * - ``[24:8]``
     - timing offset of the user's frame after the antenna frame, in half-chips (0 to 76,799)
   * - ``[31:25]``
     - reserved, write 0
   * - ``[55:32]``
     - scrambling code number n
   * - ``[63:56]``
     - reserved, write 0

The context SRAM is not cleared by any reset. The valid flags of word A are flops cleared by ``rst_n``, so after a
core reset every user's next slot rebuilds its state. The plan, section Scheduling, gives the other events that
clear or set a flag. The user table of the scheduler (enable and timing offset) is cleared by ``rst_n`` too, so
software writes every active user's ``CTX_B_LO`` after a core reset.

Rules where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

- Context SRAM. Restore reads and save writes of the array have priority over AXI accesses, which wait with their
  response held back. An AXI read of word A returns the state before or after a save of the same user, never a mix
  of the two halves' updates within one 32-bit read.
- Word B written. A write to either half of a user's word B clears the user's valid flag. A slot of the user that
  has already been restored finishes with the old configuration, and its save leaves word A invalid. The next slot
  of the user rebuilds its state from the new word B and starts its history count at 0.
- ``CTX_B_LO`` written. The scheduler's user table takes the new enable and timing offset when the write is
  performed. Clearing enable also drops the slots of that user that wait for the array, counted in ``DROP_COUNT``,
  while a slot already dispatched finishes and is not counted. A timing offset of 76,800 or more completes with
  SLVERR and changes nothing, the valid flag included.
- Sample SRAMs. The array reads one sample word a cycle and has priority on the sample SRAM it reads. A sample word
  to be written into that SRAM waits in the sample buffer's holding register and the words behind it in the
  crossing FIFO; a word for another sample SRAM is written at once.
- Tap output. A user slot is dispatched only when the output FIFO or the post-processor's tap buffer is reserved
  for its packet, so a pass that has started never waits for ``tap_ready``. While ``tap_ready`` stays low, completed
  slots wait in the scheduler, up to two for each user, and are dropped and counted by the rules of the plan,
  section Scheduling.

Resets
------

Each reset alone has this effect, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - Clears the core: registers, counters, scheduler table and pending slots, valid flags, array, combiner,
       post-processor and tap output (``tap_valid`` low, so a packet in progress is cut off). The crossing FIFO is
       cleared on both sides. The AXI slave stays alive and lowers ``awready``, ``wready`` and ``arready`` before
       the core reset acts (see Reset sequence). A transfer that the slave has taken completes with OKAY if the
       core performed it before its reset acted, and otherwise with SLVERR, writing nothing (reads return zero).
       A write of which only AW or only W had been taken when the slave sees the reset is aborted the same way,
       even if its other half arrives after the release. After release the sample buffer waits for the next
       marked word.
   * - ``rst_sample_n``
     - Clears the sample port registers and the packer, and the crossing FIFO on both sides. The core keeps its
       registers and contexts; it loses its frame position, drops the slots waiting for the array (counted as
       incomplete), and drops sample words until the next marked word. User slots whose samples started before the
       next marked word are dropped at completion and counted as incomplete. A slot already dispatched finishes
       and is not counted.
   * - ``s_axi_aresetn``
     - Clears only the slave's channel state (valid, ready, accepted transfers). Registers, contexts and traffic go
       on. An access in flight in the core completes there; its response is not sent.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` and ``rst_sample_n`` are taken into each clock domain by reset synchronizers. The input clears only the
first flop of a synchronizer, which holds a pulse shorter than a clock period until the next edge, and the two or
more flops after it pass the reset on at clock edges. Every reset that reaches logic outside the synchronizers
therefore asserts and releases on an edge of its own clock, and no flop that feeds running logic changes between
edges. The synchronizers need their clocks, so ``clk``, ``clk_sample`` and ``s_axi_aclken`` must keep running while
a reset is asserted. A reset input has no minimum length in clock cycles. A low pulse of 1 ns or more starts the
whole sequence, and the core reset that follows lasts at least two ``clk`` cycles.

For ``rst_n`` the slave sees the synchronized request on an AXI edge and lowers its ready signals there, and the core
reset follows one ``clk`` cycle later. On release the core leaves reset first and the slave raises its ready signals
on the next AXI edge. Edges are counted from the ``rst_n`` change, and each step can come one edge later through
metastability in the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``clk`` edge after the ``rst_n`` change
     - event
   * - 3rd or 4th after the fall (an AXI edge)
     - ``awready``, ``wready`` and ``arready`` low. A transfer taken up to this edge is answered as in the table
       above.
   * - 4th or 5th after the fall
     - core reset asserted, so ``tap_valid`` is low and the FIFO's ``clk`` side has stopped. ``irq`` is low from
       the next AXI edge.
   * - 6th or 7th after the rise
     - core reset released
   * - the next AXI edge (7th or 8th)
     - ready signals high again (unless ``s_axi_aresetn`` holds them), so a transfer can be taken on the AXI edge
       after it

Crossing FIFO
~~~~~~~~~~~~~

Both sides of the crossing FIFO are cleared by either reset. The ``clk`` side is cleared with the core reset, or by
``rst_sample_n`` through a two-stage synchronizer on ``clk``. The ``clk_sample`` side takes either reset through a
four-stage synchronizer on ``clk_sample``. The ``clk`` side must stop presenting words before the write pointer is
cleared, because a write pointer cleared under a running read side makes stale entries look like new words. With
one metastable cycle allowed on each synchronizer:

- the ``clk`` side stops at most 3 ``clk`` periods (25.5 ns) after ``rst_sample_n`` falls and 6 periods (51.1 ns)
  after ``rst_n`` falls;
- the write pointer changes at the earliest 3 ``clk_sample`` periods (97.7 ns) after either input falls;
- the margin is therefore at least 46.6 ns, or 5.5 ``clk`` periods. Three stages on the write side would leave
  14.0 ns.

After a reset of either side, the ``clk`` side presents no word until it has seen the ``clk_sample`` side in reset and
released again, so no entry written before the reset is read. The ``clk_sample`` side accepts words again at most
six ``clk_sample`` cycles after the reset input rises (a word completed before then is dropped, and a strobe error
before then is not counted), and the ``clk`` side presents them at most four ``clk`` cycles after that. After
``rst_sample_n`` the first marked beat that the packer can take is one sampled on the 4th ``clk_sample`` edge after
the rise, or on the 5th when the packer's reset synchronizer goes metastable. The sample buffer then waits for the
next marked word.

In ``test_mode`` every reset synchronizer passes its reset input straight through and the core reset follows
``rst_n``, so scan controls every reset from the pins.
