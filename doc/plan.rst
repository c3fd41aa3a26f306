che plan
========

``che`` is one uplink channel estimator bank of the WCDMA small-cell baseband chip. It serves one receive antenna
and 112 users a slot. Half-chip samples arrive from the antenna front end on the west edge, each user's DPCCH is
despread at 16 half-chip delays when a slot of that user is complete, and the resulting multipath taps leave on
the east edge for the chip equalizers. The chip has two banks. Ports, registers and formats are in
``doc/interface.rst``; the findings of the plan review and how each is covered are in ``doc/design_review.rst``.

Function
--------

Notation: chip i of a user counts from the start of the user's frame (0 to 38,399). Bit value 0 stands for +1 and
1 for -1. All arithmetic is two's complement and exact unless a saturation or shift is stated.

Long code
~~~~~~~~~

The uplink long scrambling code of the 3GPP spreading and modulation specification (TS 25.213, section on uplink
scrambling codes) is built from two 25-bit m-sequences:

- x: x(i+25) = x(i+3) + x(i) mod 2, started with x(0..23) = n(0..23) (bit k of the scrambling code number n) and
  x(24) = 1;
- y: y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i) mod 2, started with y(0..24) = 1.

z1(i) = x(i) + y(i) mod 2. The second sequence is the first shifted by 16,777,232 chips, which the generator takes
from the masks z2(i) = x(i+4) + x(i+7) + x(i+18) + y(i+4) + y(i+6) + y(i+17) mod 2 (the model checks the masks
against the shift). The complex code is C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))), so as bits the I part is
z1(i) and the Q part is z1(i) + (i mod 2) + z2(2 floor(i/2)) mod 2. The code restarts at every frame.

The generator holds X and Y, the 25 next values of each sequence (bit k of X is x(i+k)), and advances them four
chips a cycle. A slot jump multiplies each by the constant 25 x 25 matrix over GF(2) that advances a sequence by
2,560 chips; the matrices are computed by constant functions in ``che_pkg``.

Despreading
~~~~~~~~~~~

User u has timing offset tau (half-chips, from word B). Delay d (0 to 15) of chip k (0 to 2,559) of user slot s uses
the sample at half-chip tau + 5120 s + 2k + d after the start of the antenna frame that starts the user's frame,
counted on through the following frame. With the sample x = xI + j xQ (4-bit each) and the code C(2560 s + k) with
parts cI and cQ of value +-1, the chip product is

  p = x conj(C) = (xI cI + xQ cQ) + j (xQ cI - xI cQ).

Symbol m (0 to 9) of delay d is

  y(d, m) = -j * sum over k = 256m .. 256m+255 of p(d, k),

that is yI = sum of the Q parts and yQ = -(sum of the I parts). The -j takes the DPCCH off the Q branch. Each part
of y lies in [-4096, 4096] and is held in 14 bits.

Combiner
~~~~~~~~

The DPCCH slot formats (TS 25.211, uplink DPCCH fields) fix which of the ten symbols are pilot (P), TFCI (T),
FBI (F) and TPC (C):

.. list-table::
   :header-rows: 1

   * - format
     - Npilot, NTFCI, NFBI, NTPC
     - symbols 0 to 9
   * - 0
     - 6, 2, 0, 2
     - P P P P P P T T C C
   * - 1
     - 8, 0, 0, 2
     - P P P P P P P P C C
   * - 2
     - 5, 2, 1, 2
     - P P P P P T T F C C
   * - 3
     - 7, 0, 1, 2
     - P P P P P P P F C C

The pilot bits of slot s come from ``PILOT[s]`` (bit 8f+m for format f and pilot symbol m), so software loads the
pilot patterns of the specification. With a(m) = +1 for pilot bit 0 and -1 for 1:

- pilot estimate P(d) = sum over pilot symbols m of a(m) y(d, m), 17 bits a part;
- for each TFCI and TPC symbol m, in slot order, the decision variable
  u(m) = sum over d of (PI(d) yI(d, m) + PQ(d) yQ(d, m)) in full precision, and the decision b(m) = +1 if
  u(m) >= 0, else -1 (FBI symbols are left out);
- refined estimate H(d) = P(d) + sum over TFCI and TPC symbols m of b(m) y(d, m), each part saturated to
  [-32768, 32767].

All decisions use the pilot estimate P, not a partly refined one.

Wiener filter
~~~~~~~~~~~~~

The tap history keeps H of the user's last three processed slots. With G0 = H of the current slot and Gj (j = 1 to
3) the history of slot s-j, taken as zero when j is greater than the history count h of the restore, and the four
weights w0..w3 of the user's Doppler set (12-bit, weight 1.0 = 1024):

  T(d) = sum over j of wj Gj(d), per part, 30 bits.

The tap is T(d) scaled down by D = 2^(10 + TAP_SHIFT) and saturated to 12 bits. ``CTRL[1]`` (TAP_FLOOR) selects how
the dropped bits are treated:

  t(d) = saturate to 12 bits of floor((T(d) + D/2) / D), with TAP_FLOOR = 0 (the reset value),

  t(d) = saturate to 12 bits of floor(T(d) / D), with TAP_FLOOR = 1.

TAP_FLOOR = 0 rounds to nearest with ties toward plus infinity, and a tap that rounds to +2,048 is sent as +2,047.
TAP_FLOOR = 1 is the arithmetic (floor) shift of release 1.1, kept so that taps can be compared with that release
in the lab.

Both come from one shifter. The filter register is shifted arithmetically by 9 + TAP_SHIFT, one is added unless
TAP_FLOOR is set, and one more bit is dropped:

  floor((floor(T(d) / 2^(9 + TAP_SHIFT)) + 1) / 2) = floor((T(d) + 2^(9 + TAP_SHIFT)) / D).

At TAP_SHIFT 0 this reads bit 9 of T(d), below the bits that release 1.1 uses. Release 1.1's database already holds
bits 8 and 9 of the filter register, so the increment is placed after the register and no register is added for the
low bits. For any 30-bit T(d) the half-scaled value lies within +-2^20, so the increment cannot wrap at any
TAP_SHIFT.

The post-processor copies TAP_SHIFT and TAP_FLOOR together at the first estimate of a pass (``shift_q`` and
``tap_floor_q``), so every tap of a packet and its noise floor use one scaling.

Scaling error. Write T(d) = qD + r with 0 <= r < D, and take r as spread evenly. The floor leaves the error -r/D,
whose mean is -(D-1)/(2D), about -0.5 LSB. Rounding leaves -r/D below D/2 and (D - r)/D from D/2 up. These cancel in
pairs, r against D - r, except for the tie r = D/2, which always goes up by 1/2, so the mean is +1/(2D). The mean
magnitude of the error is (D-1)/(2D) for the floor and exactly 1/4 LSB for rounding. Saturation is left out of
these figures.

The patched model prints the error of the taps that the workload run sends (each user slot with its longest
history) against the unscaled T(d) / D, with ``python3 build/che_eco1/src/model/gen_cases.py workload --out DIR``
after ``make eco1-src``. The run uses TAP_SHIFT 3 (D = 2^13) and 7,168 tap parts (224 user slots, 16 delays, I
and Q):

.. list-table::
   :header-rows: 1

   * - TAP_FLOOR
     - mean error, r spread evenly, D = 2^13 (LSB)
     - mean error, workload (LSB)
     - mean magnitude, workload (LSB)
   * - 1 (floor)
     - -(D-1)/(2D) = -0.4999
     - -0.4801
     - 0.4801
   * - 0 (round)
     - +1/(2D) = +0.0001
     - +0.0218
     - 0.2505

The workload's rounded mean is +0.02 LSB rather than 0 because its power-of-two weights (such as 1,024 and 512)
leave few distinct low bits in T(d) at TAP_SHIFT 3. Exact ties are then common, 4.3% of the tap parts against 1 in
8,192 for evenly spread bits, and every tie goes up by half an LSB.

Noise floor
~~~~~~~~~~~

With the magnitude M(d) = abs(tI(d)) + abs(tQ(d)) of the scaled taps, rounded or floored as the pass took them,
the floor is F = (sum over d of M(d)) * NOISE_SCALE >> 8, so ``NOISE_SCALE`` = 16 puts the floor at the mean
magnitude. A tap with M(d) < F is sent as zero with its kept bit clear; the others are sent as they are with the
kept bit set.

Scheduling
----------

Frame position. The sample buffer counts the words of the antenna frame, p = 0 to 9,599, kept as the slot index
k = floor(p / 640) and the phase q = p mod 640. A marked word sets p to 0. Every word is written into the sample
ring at the next ring address (0 to 1,535, modulo), whatever p is.

Completion. User slot s starts at word W0 = floor(tau/8) + 640 s and the array reads words W0 to W0+642 (the last
delay, the alignment a = tau mod 8 and the four-chip step need three words past the slot). The slot is complete
when the word at frame position E = W0 + 642 (mod 9,600) has been written. The user table holds, for each user,
enable, e = E0 mod 640 and f = floor(E0 / 640), with E0 = (floor(tau/8) + 642) mod 9,600, computed when
``CTX_B_LO`` is written. When a word is written at phase q, every enabled user with e = q completes; its slot number
is s = (k - f) mod 15. A completion is counted as incomplete and dropped when fewer than 643 words have been
written since the last marked word that set the frame position. Only the first marked word after a loss of
position, or one that restarts the position, sets it; a marked word that arrives where the frame position expects
word 0 keeps the count running, so slot 14 of a user whose frame straddles the antenna frame is not dropped.

Waiting slots. Each user holds up to two completed slots that wait for the array, served oldest first. The
scheduler keeps two bits per user for them, because the older slot follows from the newer one: its slot number is
one less (mod 15) and its first word lies 640 words earlier in the ring (mod 1,536). This holds because every
waiting slot is dropped when the frame position is lost. A completion while two slots of the user wait drops the
older of the two.

Dispatch. A slot is dispatched only when room for its whole result is reserved. The scheduler holds two result
credits, one for the post-processor's tap buffer and one for the output FIFO. A dispatch takes one, and it comes
back when the last beat of that packet leaves the output FIFO. A dispatched pass therefore starts as soon as the
array is free, at most one pass later, and never stalls inside. The picker takes the first waiting user at or
after the one last dispatched (round robin). It passes over a user whose previous pass has not yet written its last
history row, which comes after that pass's save, so a restore always finds the saved word A and a history read
finds the previous slot's estimates.

Overrun check. At dispatch the slot number and the ring address of W0 are recomputed from the user's e and f and
the current position. The user's newer (or only) waiting slot ended (q - e) mod 640 words before the newest word, so
its first word is at most 1,281 words old. The older slot's first word is 1,282 + ((q - e) mod 640) words old, and
it is served only if that is at most 1,504 words. The remaining 32 words of the 1,536-word ring cover the words
written until its pass has read it: the restore and at most one pass of the array (about six words), and up to nine
words held back in the crossing FIFO and the holding register. An older slot that fails the check is dropped, and
its newer slot is dispatched in its place.

Drops. Every slot that is discarded is counted, sets its ``IRQ_STATUS`` bit and clears its user's valid flag:

- ``DROP_COUNT`` counts the slot dropped by a completion while two slots of the user wait, an older slot that fails
  the overrun check, and the waiting slots of a user whose enable is cleared.
- ``INCOMPLETE_COUNT`` counts a completion with fewer than 643 words written since the frame position was set, and
  the slots waiting when the frame position is lost.

A slot is either dropped and counted, with no packet, or dispatched, with its packet and no count. A pick takes its
slot out of the waiting set only in the cycle after it, so from release 1.3 the picker makes no pick in a cycle that
drops waiting slots outside a completion (a loss of the frame position, or a table write that clears an enable).
Such an event before the pick drops the slot; one after it lets the slot finish.

Valid flag. Each user has one valid flag, a flop. It is cleared by ``rst_n``, by any write to either half of the
user's word B and by any dropped slot of the user. All flags are held clear while ``RUN`` is 0, because the
completions ignored then are not counted as drops, and a pause of whole frames would otherwise leave a tag matching.
A save sets it only if no word B write and no dropped slot of the user came since the restore of that pass, and
otherwise clears it.

Restore. The context unit reads word B and word A of the dispatched user. If the valid flag is set and the tag equals
s, the state is word A's and the history count h is word A's. Otherwise the state is rebuilt: X from n and Y all
ones, advanced by s slot jumps (one a cycle), and h = 0. The restore of the next user runs during the current user's
pass into a shadow register, so it adds nothing to the array hold.

Save. After the pass the generator holds the state at the first chip of slot s+1. The context unit writes word A with
tag (s+1) mod 15, history count min(h+1, 3) and that state. After slot 14 it writes the frame-start state (X from n,
Y all ones) with tag 0, since the code restarts every frame.

History. The post-processor reads a user's three past slots row by row while that user's own 16 estimates arrive
from the combiner, and writes H of slot s into ring entry s mod 3 right after the row of that entry has been read.
Since a frame has 15 slots, s mod 3 runs on across frames. Passes reach the post-processor in dispatch order, so the
next user's reads cannot overtake the current user's filter, and no second history buffer is needed.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - function
   * - ``che_sample_in``
     - ``clk_sample``
     - port registers, packer, frame-strobe phase check, write side of the crossing FIFO
   * - ``che_async_fifo``
     - both
     - eight 65-bit words (64 sample bits and the frame mark), Gray pointers through ``che_sync``
   * - ``che_sample_buffer``
     - ``clk``
     - frame position, ring writes into three 512x64 SRAMs, read port for the array
   * - ``che_scheduler``
     - ``clk``
     - user table, completion match, pending set, picker, drop checks, dispatch
   * - ``che_context``
     - ``clk``
     - 256x64 context SRAM, valid flags, restore, rebuild jumps, save, AXI access
   * - ``che_longcode``
     - ``clk``
     - X and Y registers, four chips of code a cycle
   * - ``che_corr_array``
     - ``clk``
     - sample read sequence, window and alignment, code registers, 16 lanes
   * - ``che_corr_lane``
     - ``clk``
     - four chip products, adder tree, symbol accumulator
   * - ``che_combiner``
     - ``clk``
     - pilot estimates, decisions, refinement
   * - ``che_postproc``
     - ``clk``
     - tap history (six 512x64 SRAMs), Wiener filter, noise floor, thresholding
   * - ``che_tap_out``
     - ``clk``
     - packet formatting, output FIFO, east port registers
   * - ``che_regs``
     - ``clk``
     - AXI4-Lite slave, registers, counters, ``irq``

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_sample_buffer/u_sram0`` to ``u_sram2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - sample ring word w at SRAM floor(w/512), row w mod 512
   * - ``u_context/u_sram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - word A of user u at 2u, word B at 2u+1
   * - ``u_postproc/u_hist0`` to ``u_hist5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ring entry r in ``u_hist(2r)`` (delays 0 to 7) and ``u_hist(2r+1)`` (delays 8 to 15); user u at rows 4u to
       4u+3, row 4u+i holding delay 2i (or 8+2i) in ``[31:0]`` and the next delay in ``[63:32]``, each as
       H Q in ``[31:16]`` and H I in ``[15:0]``

Every SRAM read port feeds a register with no logic in between. The wrappers tie the BIST inputs off and ``A_DLY``
high.

Sizes
-----

The widths follow from the 4-bit samples and are held without overflow except where the plan saturates.

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - chip product part
     - [-16, 16]
     - 6
   * - symbol part y (256 chips)
     - [-3584, 4096]
     - 14
   * - pilot estimate part P (at most 8 pilots)
     - [-32768, 32768]
     - 17
   * - decision variable u (16 delays, two products each)
     - below 2^33 in magnitude
     - 34 (36 held)
   * - refined estimate part H
     - saturated to [-32768, 32767]
     - 16
   * - filter output part T (4 weights of at most 2048)
     - below 2^28 in magnitude
     - 30
   * - tap part t
     - saturated to [-2048, 2047]
     - 12
   * - noise floor F
     - [0, 65280]
     - 16

Throughput
----------

A slot lasts 2,560 chips, 666.7 us, or 78,333 core cycles. At four chips a cycle the array reads one sample word a
cycle, and a pass reads 643 words (640 for the slot and three for the last delays and the alignment), so a user slot
holds the array for 643 cycles. The restore of the next user runs in the shadow of the current pass, so passes follow
each other every 643 cycles, within the limit of 2,560/4 + 20 = 660.

The two result credits keep that pace with ``tap_ready`` high. A packet's last beat leaves the output FIFO 754
cycles after its pass started, so the credit of pass N-1 is back 111 cycles after pass N starts. Pass N+1 is then
dispatched more than 500 cycles before the array is free, and its restore takes at most 26. The output FIFO stays
at nine beats.

- 78,333 / 643 = 121 user slots fit a slot; we plan 112 users, which leaves 7.6% of the array idle.
- The last of 112 completions that fall in one word waits 111 x 643 = 71,373 cycles (0.91 slot). The slot itself,
  the delay spread and that wait need under 2.0 slots of the 2.4 held in the ring (1,536 words).
- A pass reads one sample SRAM for at most 512 consecutive cycles. Sample words arrive every 122.4 cycles, so at most
  five wait, against eight FIFO entries and the sample buffer's holding register.
- More enabled users than fit are allowed. Their slots wait, up to two per user, and are dropped and counted as
  described in Scheduling. Long back-pressure on the tap output holds the dispatch, with the same effect.

Latency
-------

From the beat that carries the last chip of an uncontended user slot to the last beat of its packet, at the nominal
beat rate:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - delay spread and word fill: the completing word ends up to 12.5 chips after the last chip on delay 0
     - 367
   * - port registers, FIFO crossing, holding register and SRAM write
     - 8
   * - completion match, pick and dispatch with the overrun check, restore (a rebuild adds one cycle a slot jump,
       at most 14)
     - 12 (26)
   * - array: 643 reads, lanes, last symbol, combiner decision and refinement of the last delay
     - 714
   * - filter, noise floor, threshold and nine output beats
     - 38
   * - total (limit 1,200)
     - 1,139 (1,153)

The bench measures 1,155 cycles on a rebuilt slot. The two cycles over the table come from the register stages added
for placed timing (the estimate sum and the tap output's input stage).

Cell count
----------

The specification put the block at an estimated 31,000 instances. The frozen RTL (commit 255c48d) synthesizes to
147,181 cells in run r12, and 75,503 of them are ABC's buffers (every sg13g2_buf_* cell of the netlist), which the
floorplan stage removes before placement. The other 71,678 cells, 11,516 of them flops, are the planned size from
RTL freeze on, 2.3 times the estimate. Sign-off's cell count leaves out the two tie cells and reads 71,676.

The table is generated by ``flow/size_by_unit.py`` from run r12's synthesized netlist
(``python3 flow/size_by_unit.py build/che/1_synth.v``). The netlist is flat, and a register, clock gate or SRAM is
named after the net that it drives. That name carries the unit's instance (``u_scheduler.user_phase_q[5]``), or, for
a register at a unit's output, the top-level net or the input port of the unit that reads it (the weight registers
of ``che_regs`` appear as ``u_postproc.weights``). The script traces such names through the port lists of the RTL
to the driving unit. The gates, which ABC names by number, are counted with the unit in which most of their fanout
ends, so logic between two units goes with the unit that it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - cells without ABC buffers
     - flops
     - share of cells
   * - ``che_scheduler``
     - 21,867
     - 3,135
     - 30.5%
   * - ``che_postproc`` (six SRAMs)
     - 14,600
     - 1,670
     - 20.4%
   * - ``che_corr_array`` with ``che_longcode`` and 16 ``che_corr_lane``
     - 11,647
     - 1,467
     - 16.2%
   * - ``che_combiner``
     - 7,445
     - 1,760
     - 10.4%
   * - ``che_regs``
     - 5,617
     - 1,310
     - 7.8%
   * - ``che_context`` (one SRAM)
     - 4,297
     - 589
     - 6.0%
   * - ``che_tap_out``
     - 2,613
     - 638
     - 3.6%
   * - ``che_async_fifo``
     - 1,707
     - 548
     - 2.4%
   * - ``che_sample_buffer`` (three SRAMs)
     - 1,681
     - 313
     - 2.3%
   * - ``che_sample_in``
     - 189
     - 72
     - 0.3%
   * - four ``che_reset_sync``
     - 15
     - 14
     - 0.0%
   * - total (first estimate 31,000)
     - 71,678
     - 11,516
     - 100%

The nine clock gates are counted with their units: one each in ``che_scheduler`` and ``che_combiner``, three in
``che_postproc`` and four in ``che_corr_array``. The size follows from state that the plan keeps in flops and from
logic that is repeated per user or per delay:

- ``che_scheduler`` is the largest unit because its user table is in flops, so that each written word is matched
  against every user in the same cycle. The 128 entries of enable, 10-bit phase e and 4-bit slot index f take 1,920
  flops, and six 128-bit vectors (two waiting slots, busy, completion match, picker and drop) take 768 more. The
  completion match and the round-robin picker are therefore 128 wide, and this unit alone is 70% of the first
  estimate.
- ``che_postproc`` holds the estimate and tap buffer of 16 delays x 32 bits (512 flops), the read registers of the
  six history SRAMs (384) and the Wiener filter, whose 12-bit weights multiply 16-bit estimates, with the noise
  floor and the thresholds.
- ``che_corr_array`` holds 16 lanes, each with C = 4 complex chip products, an adder tree and a symbol accumulator.
  Its flops are the 16 accumulators of 2 x 14 bits (448), the lanes' chip sums (256), the four-word sample window
  (256) and a copy of it for each group of four lanes (320), so that no register drives all 16 lanes, and the
  long-code generator with its two 25-bit sequences advanced four chips a cycle.
- ``che_combiner`` keeps the current symbol, the pilot estimate and the refinement sum of all 16 delays in rotating
  registers (about 1,500 flops), so that one arithmetic path serves the 16 delays in turn.
- ``che_regs`` holds the pilot patterns of the 15 slots (480 flops) and the eight Doppler weight sets of four 12-bit
  weights (384 flops) in registers, which the combiner and the post-processor read directly.
- ``che_context`` holds the 128 valid flags and the restore and save records, and applies the 25 x 25 GF(2) slot-jump
  matrices to X and Y.
- ``che_tap_out`` holds the output FIFO of nine beats (459 flops), and ``che_async_fifo`` eight 65-bit words (520).

Scan replaces every flop by sg13g2_sdfrbpq_1 and adds no cell. The layout adds buffers, hold cells, ties and diodes.
The final database of run r12 (second ECO round) holds 99,589 placed cells besides fill and the SRAMs:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - synthesized logic without ABC buffers and ties
     - 71,676
   * - inverters added by repair
     - 10
   * - buffers (repair, port buffers, clock tree)
     - 17,418
   * - hold cells (sg13g2_dlygate4sd3_1)
     - 417
   * - tie cells, one per tied pin
     - 8,321
   * - antenna diodes
     - 1,747
   * - total
     - 99,589

In run r12 the repair of the placement stage alone inserted 13,087 buffers in 2,784 nets, since the fanout limit
of 8 splits every wider net. The hold repair inserted 317 cells after the clock tree, 88 at global route and 12 in
the two ECO rounds, well below the 760 to 1,400 that the budget carried for the SRAM inputs.

Floorplan
---------

The outline is a 3:2 core at 54% utilization, counting the synthesized cells without the buffers that ABC inserts
(the placer rebuffers), the area that scan adds to each flop, and the ten SRAMs. The floorplan stage computes it from
the synthesis statistics and prints the arithmetic. The outline is fixed at RTL freeze, which holds from commit
255c48d; its netlist (run r09) gives:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized cells without ABC buffers (147,181 - 75,503 = 71,678 cells)
     - 1,826,217 - 710,621 = 1,115,596
   * - scan: 11,516 flops x 14.5152
     - 167,157
   * - SRAMs: 9 x 784.48 x 191.34 + 784.48 x 118.78
     - 1,444,102
   * - total, over 0.54
     - 2,726,855 / 0.54 = 5,049,732
   * - core, 2,755.68 x 1,837.08 (3:2 on whole rows of 3.78 um and sites of 0.48 um)
     - 5,062,405 (53.86%)
   * - die, core with 20.16 um on the west and east and 22.68 um on the south and north for the pins
     - 2,796.00 x 1,882.44

The synthesized size is more than twice the 31,000 instances first planned: 11,516 flops (the 128-entry user table
with two waiting slots a user, the pilot, weight and counter registers, the estimate and filter buffers and the
FIFOs) and about 60,000 gates. The design is neither padded nor cut to reach the planned figure; the size check
allows 1.5 times the locked 62,000 cells.

- The SRAMs stand in two columns against the east edge, 140 um apart. Their pins are on one long edge, so R0 turns
  them down and MX up. Rows 1 (SB0, SB1, pins down) and 2 (CTX, SB2, pins up) stand back to back, as do rows 3 (TH0,
  TH1, down) and 4 (TH2, TH3, up); channel C2 runs between rows 2 and 3 and channel C4 between rows 4 and 5 (TH4,
  TH5, down). Both channels open onto the logic column, the corridor and the east edge. Halos are 20 um.
- The logic column takes the west 1,046 um and the south band the lowest 593 um. The correlator array settles under
  the sample SRAMs, whose read ports face the south band.
- ``clk`` and ``rst_n`` enter on the south edge within 50 um of the southwest corner; the sample port is on the lower
  west edge, AXI and test pins on the south edge, and the tap port on the east edge at channel C2.
- The grid has Metal1 rails, TopMetal1 vertical straps, which are the block's supply pins, and Metal5 straps over
  the SRAMs only (they cross the SRAMs' Metal4 supply pins). Signals use Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - row (from the south)
     - west column (x 1,066.56 um)
     - east column (x 1,991.04 um)
     - y (um)
     - pins face
   * - 1
     - SB0, R0
     - SB1, R0
     - 616.14
     - south band
   * - 2
     - CTX, MX
     - SB2, MX
     - 827.82
     - C2
   * - 3
     - TH0, R0
     - TH1, R0
     - 1,141.56
     - C2
   * - 4
     - TH2, MX
     - TH3, MX
     - 1,353.24
     - C4
   * - 5
     - TH4, R0
     - TH5, R0
     - 1,666.98
     - C4

Routing corridor. The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so a net can cross a row of SRAMs
only between the columns or west of the field. The first floorplan left 20 um there, so every net between the south
band, C2 and C4 had to reach a channel's west end. Its global route (run r05) overflowed 13,528 gcells, 10,061 of
them vertical over the SRAM field, where the router had given up on the detour. We sized the corridor from the nets that
cross the field in the r06 placement:

- about 310 nets between the south band and C2 (sample buffer and context ports), which cross rows 1 and 2;
- about 160 nets between C2 and C4 (post-processor and history ports), which cross rows 3 and 4.

A corridor of 140 um holds 291 tracks on each of Metal2 and Metal4 (0.48 um pitch). With the global-route
reductions of 0.65 on Metal2 and 0.15 on Metal4 that leaves about 350 vertical tracks, enough for every net across
rows 1 and 2 even if none took the west end. The corridor has no cell rows beside the SRAMs, so neither cells nor
their rails and supply vias use its tracks; the channels and the south band run through it. It costs 120 um of the
logic column, which at 1,046 um (run r09) still takes the array, scheduler and combiner.

CTX is 118.78 um high against 191.34 um for the other SRAMs. It stands at the foot of row 2, so the room above its
pins belongs to C2 (195 um high in the west column, 122 um in the east). At the top of the row, where the first floorplan
had it, it left a pocket of rows under it that was closed on three sides.

On the frozen netlist (run r09) the placed design meets setup with +0.010 ns (ideal clocks), and global routing
after the clock tree ends with no overflow on any layer (Metal2 56% used, Metal3 55%, Metal4 22%, Metal5 18%).

Clock tree
----------

``clk`` has one designed tree, built by ``flow/clock_trunk.tcl`` from the placed database, which finds the clock
pin, the SRAMs, the channels and the clock gates by query. A buffered trunk of sg13g2_buf_16, one buffer every
650 um, runs from the southwest pin along the south band and up the logic column, and a line leaves it along each
channel that SRAM clock pins face.

- The two gates that clock history SRAMs (``u_gate_hist_c2``, ``u_gate_hist_c4``) stand at the mouths of C2 and C4.
  Each takes the clock from the wire into the trunk buffer at the mouth and drives a line of its own along its
  channel. Taps hang on the wire of the buffer behind them, directly or through a feeder, so no branch runs back.
- Every other clock gate stands at the corner of its registers' bounding box nearest the clock pin, and its tree
  runs away from the pin to the nearest point of each register group.
- The trunk lines carry only feeders placed beside their buffers, so they stay fast.
- Registers are grouped at most eight to a tap (sg13g2_buf_4), which drives them directly, because Liberty's fanout
  limit of 8 binds the clock too. Each SRAM clock pin has a tap of its own in front of the middle of its pin edge.
- Taps that arrive early are padded with sg13g2_buf_4 to within 0.3 ns of the latest. The arrivals are taken
  with clock wires estimated at Metal4's resistance and capacitance, and global and detailed routing keep every
  clock net on Metal4 and Metal5, so that the balance holds after routing. Run r09 balanced on the platform's
  clock estimate (2.49 ohm/um, a mix of lower layers) while its long lines routed on Metal4 and Metal5 at about
  0.65 ohm/um: the spread grew from 0.336 ns after the tree to 1.028 ns extracted. Run r12, balanced on Metal4,
  had 0.370 ns after the tree, 0.324 ns at global route and 0.553 ns routed and extracted at the slow corner's
  capacitance.
- The tree builder makes only the small ``clk_sample`` tree in the southwest.

The latest sinks are C4's far-east history read registers, about 4.2 mm of route from the pin. The insertion delay
and skew are measured by ``flow/check_clock_tree.tcl`` over every sink of ``clk``, SRAM clock pins included, at the
slow corner (``make check-clock``). The figures of each run are in the runs table.

Power grid
----------

The grid has three parts:

- Metal1 rails, 0.44 um wide, on every row.
- TopMetal1 straps, 4 um wide, one VSS and one VDD strap every 200 um, over the full die height. They are the
  block's supply pins. Each meets every rail of its net through a via stack of ten cuts on Via1 to Via4 and four on
  TopVia1.
- Over each SRAM, Metal5 straps 2 um wide, one a net every 36 um, which meet the SRAM's Metal4 pins (VDD! in the
  38.8 um periphery band at the pin edge, VDDARRAY! over the array, VSS! over both) and the TopMetal1 straps. At
  this pitch a full VDD strap crosses the periphery band in either orientation.

There are no Metal5 straps over the logic. The rails reach TopMetal1 only through the stacks, so such straps would
carry no current and would only take routing tracks.

The chip feeds the block from its TopMetal2 straps. We assume they run east to west with one VDD and one VSS strap
every 100 um, and that the block is placed with the VDD straps 25 + 100k um and the VSS straps 75 + 100k um above
its south edge. The sign-off feed points are their crossings with our TopMetal1 straps. ``flow/power_sources.py``
writes them from the grid database at every grid build, and stops if a rail passes under a strap of its net without
a via stack.

The grid was sized on the r06 database after the clock tree, at typ_1p20V_25C, with OpenROAD's report_power on
placement parasitics. Data was taken to toggle 0.15 times a cycle and the clocks every cycle. The SRAMs' Liberty
gives 68.9 pJ a read and 80.0 pJ a write, so an SRAM accessed every cycle draws 8.1 to 9.4 mW. These figures are
estimates; the sign-off figure comes from the workload run on the final netlist.

.. list-table::
   :header-rows: 1

   * - case
     - power (mW)
   * - activity 0.15: sequential 66.1, combinational 22.3, clock 52.9, SRAMs 45.2
     - 186.5
   * - sizing: logic at activity 0.2 (156.3) and every SRAM at 10
     - 256.3

Because every TopMetal1 strap is fed each 100 um, nearly all of the drop lies in the rails and their stacks. At
256 mW the estimated worst static drop is 3.3 mV on VDD and 2.9 mV on VSS (0.28% and 0.24% against the 3% limit),
at clock buffers in the logic column. The sizes are therefore set by routing room. Over the SRAMs, Metal5 is the
only routing layer.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop VDD / VSS (mV)
     - Metal5 over logic / SRAMs
     - Metal2 to Metal4 under the stacks
   * - r06 (TopMetal1 6 um every 100 um, core Metal5 2 um every 52.92 um, SRAM Metal5 4 um every 20 um), 186.5 mW
     - 8.1 / 6.0
     - 7.6% / 40%
     - 12.8%
   * - present grid, 256.3 mW
     - 3.3 / 2.9
     - 0 / 11%
     - 4.4%

The SRAM grid uses a 1 um halo, not the 20 um placement halo. With 20 um, pdngen leaves out every stack of a rail
that lies within spacing of the halo's edge. In r06 this removed 31 stacks on the first rails above SB0, SB2 and
TH2/TH3, which left about 800 um of Metal1 feeding those rails and set the worst drop of that grid. The drops were
computed with the kit's layer resistances, as sign-off uses them. The chip's own TopMetal2 drop adds to these
figures and belongs to the chip's share of the supply.

Sign-off on run r12 read 74.8 mW on the workload run at the typical corner (clock 25.0 mW) and a static drop of
0.169% on VDD and 0.221% on VSS from the 266 feed points of each rail.

Timing exceptions
-----------------

The constraints are written by mode. ``flow/che_func.sdc`` and ``flow/che_shift.sdc`` create the clocks and hold the
test inputs by case analysis, and both source ``flow/che_common.sdc`` for the uncertainty, derates, port budgets and
the exceptions that the modes share. Sign-off counts every command that cuts, relaxes or bounds a path as one
exception, case analysis included. For each it counts, mode by mode, the endpoints that the command's path filter
matches, with the delay limits in place and the false and multicycle paths held back. Run r12 has 16 exceptions,
which match 618 endpoints in ``func`` and 11,016 in ``shift``, 11,634 of the 58,262 endpoints that sign-off timed.
An endpoint matched by two exceptions counts twice, so there are 309 distinct endpoints in ``func`` and 5,678 in
``shift``.

The counts below are sign-off's, from its audit of run r12 at the slow corner. We repeated them with OpenSTA on the
run's final database in the same way, and took the endpoint names from that run. Every count agreed. Case analysis
makes pins constant and is given no count.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 30 32

   * - exception
     - mode
     - endpoints
     - endpoints matched
     - reason and proof
   * - ``set_case_analysis 0`` on ``scan_en``, and on ``test_mode`` (two exceptions)
     - func
     - none
     - none
     - Functional operation holds both test inputs low (``doc/interface.rst``, ports), so every flop loads its D
       input and the resets pass through their synchronizers.
   * - ``set_case_analysis 1`` on ``scan_en``, and on ``test_mode`` (two exceptions)
     - shift
     - none
     - none
     - Scan shift holds both high, so every flop loads its scan input and ``test_mode`` takes each reset pin past its
       synchronizer to the flops.
   * - ``set_max_delay 8.51 -ignore_clock_latency -from`` ``rst_n`` and ``rst_sample_n``
     - both
     - 7 func, 5,258 shift
     - ``func``: ``RESET_B`` of the four synchronizers' first flops (``u_rst_*.catch_q``) and three gate inputs on
       the ``test_mode`` bypass, where the case analysis ends the path. ``shift``: ``RESET_B`` of every flop with an
       asynchronous reset (5,220) and 38 data and gate pins that read a reset.
     - The resets are asserted at any time and released through reset synchronizers, so the path from each pin is
       bounded to one core period instead of being timed against a clock. The pin clears only the synchronizer's
       first flop, and the stages after it change on clock edges (``doc/interface.rst``, reset sequence, and design
       review 4 and 15). Sign-off's crossings check passes both resets as reset crossings in ``func`` (run r12).
   * - ``set_false_path -hold -from`` ``rst_n`` and ``rst_sample_n``
     - both
     - 7 func, 5,258 shift
     - as the row above
     - Hold is not checked on an asynchronous input. The synchronizer's stages give the release its margin, and the
       synchronized resets are timed for recovery and removal like any register output.
   * - ``set_max_delay 8.51 -ignore_clock_latency -from clk_sample -to clk``
     - both
     - 72 func, 71 shift
     - ``u_sample_buffer.hold_data_q[*]`` and ``hold_mark`` (65, the FIFO word into the holding register),
       ``u_async_fifo.u_sync_wr_ptr.stage1_q[*]`` (4), ``u_sample_buffer.u_sync_overflow.stage1_q`` and
       ``u_sync_strobe_error.stage1_q`` (2), and in ``func`` only ``u_async_fifo.u_sync_wr_reset.stage1_q``, whose
       source is a pin in ``shift``
     - The clocks are asynchronous. Every path between them ends at the first stage of a synchronizer or is a FIFO
       word read under a synchronized pointer, so each is bounded to the shorter period, which keeps the Gray bits
       and the words within one capture cycle of each other. Sign-off's crossings check (run r12) passes the 8 Gray
       pointer bits, the 2 status toggles and the write-side reset as synchronizers and the 520 storage bits as
       qualified (design review 4).
   * - ``set_max_delay 8.51 -ignore_clock_latency -from clk -to clk_sample``
     - both
     - 4 func, 4 shift
     - ``u_async_fifo.u_sync_rd_ptr.stage1_q[*]``, the read pointer's Gray bits
     - as the row above
   * - ``set_false_path -hold -from clk_sample -to clk``
     - both
     - 72 func, 71 shift
     - as ``set_max_delay -from clk_sample``
     - Hold between asynchronous clocks has no meaning. The synchronizers take the metastability.
   * - ``set_false_path -hold -from clk -to clk_sample``
     - both
     - 4 func, 4 shift
     - as ``set_max_delay -from clk``
     - as the row above
   * - ``set_multicycle_path 2 -setup -from`` the AXI inputs (without ``s_axi_aclken``)
     - func
     - 186
     - D pins of the slave's registers in ``che_regs``: ``u_regs.read_select_q[*]`` (42),
       ``u_regs.write_select_q[*]`` (41), ``s_axi_rdata[*]`` (32), ``ctx_wdata[*]`` (32), ``u_regs.read_addr_q[*]``
       and ``u_regs.write_addr_q[*]`` (9 each), ``u_regs.write_strb_q[*]`` (4), and 17 handshake, response and flag
       flops (``s_axi_*ready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_*resp``, ``u_regs.*_held_q``,
       ``u_regs.*_abort_q`` and others)
     - The slave's registers load only in core cycles that end on an AXI edge (``aclken_q``, the registered
       ``s_axi_aclken``), so the AXI ports are timed over the AXI period, 17.02 - 7.0 - 0.26 = 9.76 ns (design review
       1 and 3, ``doc/interface.rst``, AXI4-Lite slave). The assertion ``axi_inputs_on_edges`` in ``che_regs`` holds
       that the address, select, data, strobe and flag registers change only after an ``aclken_q`` cycle. The bench
       (``tb/che_tb.sv``) drives random values on every AXI input in the first core cycle after each AXI edge, so a
       register that sampled off an edge would corrupt an access and fail the run. The handshake and abort flags load
       under the same ``aclken_q`` condition but are not in the assertion's list. ``make check-axi`` proves, by
       k-induction with SymbiYosys over every input and state (``formal/axi_multicycle.sv``), that all 15 registers
       that an AXI input reaches, those flags included, and the nine output registers hold their value in every
       cycle that does not follow an ``aclken_q`` cycle. It was seen to fail on a copy of ``che_regs`` in which
       ``write_abort_q`` loads in every cycle.
   * - ``set_multicycle_path 1 -hold -from`` the AXI inputs
     - func
     - 186
     - as the row above
     - Hold at the launch edge, which goes with the two-cycle setup.
   * - ``set_multicycle_path 2 -setup -to`` the AXI outputs
     - func
     - 40
     - ``s_axi_rdata[31:0]``, ``irq``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp[1]``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp[1]`` (bit 0 of each response is constant)
     - The outputs come from slave registers and change only on AXI edges. The assertion ``axi_outputs_on_edges``
       in ``che_regs`` holds this for every output register, and the bench's AXI output check (``tb/che_tb.sv``, AXI
       output timing) fails a run in which an output changes off an AXI edge, and ``make check-axi`` proves it
       formally (row above).
   * - ``set_multicycle_path 1 -hold -to`` the AXI outputs
     - func
     - 40
     - as the row above
     - Hold at the launch edge, which goes with the two-cycle setup.
   * - ``set_false_path -from`` the sample inputs, the AXI inputs, ``s_axi_aclken`` and ``tap_ready``
     - shift
     - 258
     - D pins of the port registers: the 186 slave registers above and ``u_regs.aclken_q``, ``tap_data[*]``,
       ``tap_valid``, ``tap_last`` and ``u_tap_out.spare_valid_q`` (53), ``packed_word[*]``, ``u_sample_in.valid_q``
       and ``u_sample_in.frame_q`` (18)
     - In ``shift`` every flop loads its scan input, so no functional input is captured.
   * - ``set_false_path -to`` the AXI outputs, ``tap_valid``, ``tap_last`` and ``tap_data[*]``
     - shift
     - 92
     - the 40 AXI outputs above, ``tap_valid``, ``tap_last`` and the 50 bits of ``tap_data`` that are not constant
     - The chip does not read the functional outputs while the chains shift.
   * - ``set_case_analysis 1`` on ``rst_n`` and ``rst_sample_n``
     - shift
     - none
     - none, but it takes the 5,258 ``shift`` endpoints of the two reset rows out of timing
     - The tester holds both resets off while the chains shift. In ``shift``, ``test_mode`` takes the reset pins past
       the synchronizers to every flop, and without the case analysis the paths to those 5,220 reset pins are timed
       only by the 8.51 ns bound of the reset rows. Recovery and removal are checked in ``func`` only, where the resets reach the flops
       through the synchronizers.

With the reset case analysis in ``flow/che_shift.sdc``, the two reset exceptions match no endpoint in ``shift``
and 7 each in ``func``. Sign-off of run r13 counted 17 exceptions and 1,118 excepted endpoints, and its exceptions
check passed.

The sign-off configuration (``signoff/che.toml``) adds no timing exception. Its crossing entries name the scheme of
each crossing for the crossings check, and its port entry gives the scan ports in ``func`` the same 4.0 ns window
that ``flow/che_func.sdc`` sets, which is a budget and not an exception.

Timing closure
--------------

Sign-off times the slow corner on the kit's extraction with capacitance scaled by 1.12 (the kit's maximum RC), and
the fast corner at 0.88. Run r12 repaired every stage on the platform's wire values at nominal capacitance: its
global route read -0.175 ns after repair, the flow's own extraction of the routed block -0.313 ns, and sign-off's
parasitics -0.933 ns. We now close setup before routing, on estimates fitted to what sign-off reads.

- Fitted RC. ``flow/rc_fit.py`` extracts a routed database as sign-off does and times its global route with
  each of Metal2 to Metal5 in turn 20% more capacitive, and chooses the four layer values that put the most of the
  500 worst setup endpoints' global-route arrivals within 5% of the extracted ones. ``flow/rc_fitted.tcl`` is
  generated from run r13 and gives each corner its own values. Placement, the tree and the global route estimate
  with it. On r13 it puts all 500 within 5% (worst 4.1%), and on r12, which did not contribute, 464. Run r13 itself
  had been built on a fit of every net's capacitance from r12, which put 491 of r13's and 441 of r12's endpoints
  within 5%. The fit leaves the clock estimate at Metal4's technology values, on which the tree is balanced.
- Stage margins. ``flow/stage_margins.py --derive`` takes, for each stage, the largest setup slack that any of the
  500 worst endpoints lost from that stage to the routed database extracted as sign-off extracts. From r13, timed
  again with the fitted RC, these are 1.19 ns at placement, 1.04 ns after the tree and 0.54 ns at the global
  route (``flow/stage_margins.tcl``). The losses are steep: their medians are 0.08, 0.02 and 0.02 ns, and the
  largest before the global route fall on the history read registers ``u_postproc.operand_q``. Each stage repairs
  setup to its margin by sizing, pin swaps and cloning, then repairs what still fails outright with every move.
  With the margin and every move at once, placement strung 335 rebuffer cells along side paths, 60 of them in one
  chain to an SRAM address pin. Synthesis carries no wire estimate, so its margin (6.14 ns) is recorded and not
  used.
- SRAM pins. Every SRAM signal pin has its own buffer just outside the halo, placed at the pin by
  ``flow/sram_pins.tcl`` after the ports are buffered (1,463 buffers), and the short net between buffer and pin is
  held dont_touch, so that no repair removes the buffer. Repair at the global route keeps 20% slew and
  capacitance margins for the error of the estimate.
- ECO. The routed database is extracted as sign-off extracts, and the ECO finishes what the route left: slews,
  setup with a 0.02 ns margin and hold with 0.03 ns, the nets of edited cells routed again and a diode beside each
  gate that check_antennas still reports. sg13g2_buf_1 and sg13g2_buf_2 are barred while it repairs, because a
  buffer that it inserts has no parasitics until it is routed: in r12 both rounds sized such buffers for their pins
  alone, and routed, they drove 238 to 297 fF and set the worst path. A second round repairs the first's edits on
  a new extraction.

Run r13 (frozen RTL) reached the global route at -0.556 ns before repair and +0.050 ns after it, with hold
+0.173 ns slow and +0.039 ns fast. Routed and extracted as sign-off extracts, it read -0.049 ns on one
endpoint (r12: -0.933 ns on 122), with no slew or capacitance miss. The ECO fixed that endpoint with one resize and
one pin swap, and sign-off then read setup +0.056 ns and hold +0.044 ns, with every slew, load and fanout within its
limit (record ``runs/r13_closure_signoff.rst``).

Run r14 rebuilt the same RTL on the RC fitted to r13's arrivals and the margins derived from r13. Its global route
read -0.338 ns before repair and +0.202 ns after it, and the routed database, extracted as sign-off extracts, met
setup at +0.006 ns with no slew or capacitance miss. After the ECO, sign-off read setup +0.034 ns and hold
+0.034 ns, and all 500 of the worst endpoints' global-route arrivals lay within 5% of the extracted ones (record
``runs/r14_rc_arrival_fit.rst``).

Functional ECO: tap rounding
----------------------------

Release 1.2 rounds the taps (section Wiener filter) by a change to release 1.1's signed-off database, not by a new
build. ``rtl/``, the bench, the model, the cases, the constraints and the flow scripts stay those of release 1.1, so
``make signoff`` still builds release 1.1 and signs it off with ``signoff/che.toml``. Every change of the ECO is a
patch in ``eco/`` (``rtl.patch``, ``model.patch``, ``tb.patch``), which ``make eco1-src`` applies to a copy of the
sources in ``build/che_eco1/src``, where the patched case generator writes the patched bench's vectors. The
patched design (``eco/che_eco1.json``) is synthesized by the base's script and settings (``make eco1-synth``), and
its sign-off configuration is ``signoff/che_eco1.toml``.

The cone
~~~~~~~~

``eco/cone.py`` simulates the base's and the patched synthesized netlists on the same 4,096 random values of every
register output, input port and SRAM output. A register of the patched netlist whose data or reset pin differs on
any pattern from the base's register of the same name, or that the base lacks, is changed. It found the 15
registers of ``eco/registers.txt``, and stops if it finds others:

- ``tap_floor`` (``CTRL[1]``, new, in the register file on ``clk``) and ``u_postproc.tap_floor_q`` (its per-pass
  copy beside ``shift_q``, new, on the post-processor's gated clock);
- ``u_postproc.t_q[0]`` to ``t_q[11]``, the scaled taps;
- ``u_regs.other_read_q[1]``, the read data of ``CTRL`` bit 1.

Their fan-in cones in the patched netlist hold 738 gates, 431 of them buffers that ABC put in for its own wire-less
timing. The base lost its synthesis buffers at the floorplan (``remove_buffers``) and was buffered again by repair,
so the buffers are not copied: each of their loads takes the buffer's input net. The 307 gates left are copied into
the base's final database with new names, and each cone input is joined at the database net of the register, SRAM
or input port buffer that drives it. The gates of the old cone that only the changed registers' old data pins read,
254 with one antenna diode, are removed. ``u_postproc.filter_q[8]`` fed only the old cone's shifter and
has no use in the patched netlist; it stays in the database, on its scan chain, with no functional load.

The stage
~~~~~~~~~

``make eco1`` extracts ``build/che/8_eco.odb`` as sign-off extracts (slow and fast capacitance scaled as sign-off
scales them), writes the patch list with ``eco/cone.py`` and runs two rounds, each in a session of its own
(``eco/eco1.tcl``, ``eco/eco1_round2.tcl``, with the procedures of ``eco/eco1_common.tcl``):

1. Fill is removed, and every start cell with its place, status and nets is recorded. The patch is applied by name
   (instances, pins and nets of the patch list).
2. Each new flop takes the place of the register whose clock branch it joins. Each new gate starts at the mean place
   of its placed neighbours and then moves, 40 times over, to the mean of all its neighbours, so that the cone
   settles between the registers it reads and those it feeds.
3. Each start net that the cone reads passes its new pins to a new sg13g2_buf_4 placed at its driver, so the start
   net takes one load more and its driver, which may not be resized, no new wire. Where that would put a start net
   over the fanout limit of 8, its start loads nearest the driver move behind the buffer too. A net that the new
   pins take over the limit gets sg13g2_buf_4 buffers of eight loads each.
4. Every start cell is locked while the legalizer places the new cells, and is given back its status afterwards, so
   only new cells move. Every start cell and start net is dont_touch while repair runs, so no start cell is resized
   or moved and no start net is buffered.
5. Round 1 times every net as placement estimates it with the flow's fitted RC, repairs slews, loads and fanout and
   then setup to a margin of 0.3 ns. The wires of every net whose pins changed are removed and only those nets are
   routed again (global route in incremental mode, then detailed route). A pin without an access point (DRT-1231)
   makes the stage remove the wires of the nets that the message names and route once more; a second stop fails the
   stage (``make eco1-retry-test`` runs this procedure on stubs of the router and the block). Antennas get a diode beside each violated pin, at most three rounds. The result is extracted.
6. Round 2 reads round 1's database with that extraction, repairs slews, setup (margin 0.02 ns) and hold (0.03 ns)
   with the same holds, and routes again only the nets that it changed. Fill, the final database and DEF, their
   extraction and the GDS (``make eco1-gds``) follow.

New flops
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - flop
     - clock branch
     - tap (sinks after the ECO)
     - scan chain
   * - ``tap_floor``
     - ``clk``, the register file's branch, beside ``run``
     - ``clk_tap_202`` (5 sinks)
     - 2, ahead of ``run``
   * - ``u_postproc.tap_floor_q``
     - ``clk`` through the post-processor's clock gate, beside ``shift_q[0]``
     - ``u_postproc_u_gate_post_tap_22`` (6 sinks)
     - 1, ahead of ``shift_q[0]``

Each flop joins its sibling register's own leaf, which has room under the fanout limit, so no tap is added and none
stands under ``except``. Each enters a chain of its own clock, ahead of the chain's nearest flop, which is the
sibling itself, and takes its scan enable from the nearest ``scan_en`` leaf with room. The chains after the ECO:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, release 1.1
     - flops, release 1.2
   * - 0
     - ``clk``
     - 1,557
     - 1,557
   * - 1
     - ``clk``
     - 1,558
     - 1,559
   * - 2
     - ``clk``
     - 1,558
     - 1,559
   * - 3
     - ``clk``
     - 1,557
     - 1,557
   * - 4 to 6
     - ``clk``
     - 1,558 each
     - 1,558 each
   * - 7
     - ``clk_sample``
     - 612
     - 612
   * - all
     -
     - 11,516
     - 11,518

Bounds
~~~~~~

The goals of ``signoff/che_eco1.toml`` bound what the ECO may change, from the cone and the trial run of the stage
(run r15, which is also the run signed off):

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - figure
     - from the cone
     - trial (run r15)
     - bound and why
   * - ``cells_added``
     - 310 cells of the patch (307 gates, 2 flops, 1 tie cell), one buffer for each of the 63 start nets that the
       cone reads, 24 buffers for the new nets over the fanout limit: 397
     - 397 (repair added no buffer; antenna diodes are not counted)
     - at most 437: the cone's 397 and 40 (10%) for repair buffers, which the trial did not need
   * - ``cells_removed``
     - the old cone's 253 gates (its one antenna diode is not counted)
     - 253
     - at most 253, the cone's own count
   * - ``cells_resized``
     - 0: every start cell is dont_touch during repair
     - 0
     - at most 0
   * - ``cells_moved``
     - 0: every start cell is locked during legalization
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 786 nets that the stage changed: 397 new, 253 removed with the old cone, and 136 start nets whose pins
       changed, whose wires it removed
     - 820; ``eco/wire_diff.py`` finds 175 start nets with new wires, so the router moved 39 that the stage had not
       unrouted, 6 of them clock nets
     - at most 1,000: the trial's 820 and about 20% for a router that moves more neighbours

The bounds hold the ECO to its cone: a patch that copies more than its cone, a repair that grows, or a router that
reroutes beyond its neighbours fails the goals. The trial was the first full run of the ECO stage in run r15,
whose steps and figures the signed-off run repeated (record ``runs/r15_eco1_tap_rounding.rst``). Its figures are
those of the ``[frozen]`` check of ``signoff/che_eco1.toml``, which also lists the exceptions: the 253 removed gates and the
two new flops (the clock tree gains them as sinks). No start cell is resized or moved and no clock tap is added, so
nothing else stands under ``except``. ``eco/cone.py`` writes that list (``eco/che_eco1_frozen.toml``, ``make
eco1-frozen``) from the base's database and the two netlists, never from the ECO's result.


Functional ECO: scheduler pick
------------------------------

Release 1.3 makes the rule of section Scheduling (Drops) hold: a slot is either dropped and counted or dispatched.
In releases 1.1 and 1.2 a pick is formed from the waiting set, but its take clears the slot from that set only in
the next cycle. A table write that clears the user's enable, or a loss of the frame position, in the cycle of the
pick therefore still found the slot waiting, dropped and counted it, and the pick went on to dispatch it. The repair
adds two terms to the pick: no pick fires while ``position_lost`` is high or while ``disable_group_q`` marks a
write that clears an enable. The candidate is picked a cycle later if it still waits, so an unrelated disable
delays a pick by one cycle.

The change is a second functional ECO, made the same way as the first on release 1.2's final database, so
``rtl/``, ``eco/`` and the flow scripts stay as they are. Its patches in ``eco2/`` (``rtl.patch`` for the
scheduler, ``tb.patch`` for the bench's sweep of both events around a pick) apply after those of ``eco/``
(``make eco2-src``), the patched design ``eco2/che_eco2.json`` is synthesized by the base's script (``make
eco2-synth``), and its sign-off configuration is ``signoff/che_eco2.toml``. The stage (``make eco2-gds``) runs the
scripts of the first ECO under the name ``eco2``, which prefixes its cells, nets and files.

The cone
~~~~~~~~

``u_scheduler.pick_valid_q`` and ``u_scheduler.pick_group_q[0]`` to ``[7]`` (``eco2/registers.txt``) take the new
pick. A pick needs nine inputs at once, so random values seldom raise it, and ``eco/cone.py``'s 4,096 patterns told
only ``pick_valid_q`` and ``pick_group_q[7]`` apart. The cone therefore takes every listed register's data pin as
changed and stops on any register that it finds changed but that is not listed. Sign-off's equivalence check
against the resynthesized patched RTL judges the result. Synthesis of the patched RTL kept
``u_postproc.filter_q[8]``, which synthesis of release 1.2 had dropped. Release 1.2's database still holds that
register, so the cone does not take it as new, and no gate that the ECO copies reads it.

The fan-in cones of the nine registers in the patched netlist hold 651 gates, 484 of them ABC's buffers, which are
not copied. The 167 gates left, which select ``pending_q[candidate_q]`` among the 128 users and form the pick's
other terms, are copied into release 1.2's final database with the prefix ``eco2``, and the 127 gates of the old
cone are removed. No flop is
added, so the clock tree and the scan chains of release 1.2 stay as they are.

The stage
~~~~~~~~~

``make eco2-gds`` runs the stage of the first ECO (section Functional ECO: tap rounding, The stage) with
``ECO_NAME=eco2`` on ``build/che_eco1/eco1_final.odb``. Each of the 155 start nets that the cone reads (128 of
them the waiting bits ``pending_q``) passes its new pin to a buffer at its driver, and 5 new nets over the fanout
limit get 18 buffers.

Bounds
~~~~~~

The goals of ``signoff/che_eco2.toml`` bound what the ECO may change. They come from the cone and from a trial of
the stage in run r17, which applied the scheduler patch alone to release 1.1's final database (the scheduler is
the same in releases 1.1 and 1.2):

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - figure
     - from the cone and the stage
     - trial (run r17)
     - bound and why
   * - ``cells_added``
     - 167 gates, 155 buffers at the start nets, 18 fanout buffers: 340
     - 349 (178 gates, 155 and 16 buffers; repair added none)
     - at most 384: the trial's 349 and 35 (10%) for repair buffers
   * - ``cells_removed``
     - the old cone's 127 gates
     - 127
     - at most 127, the cone's own count
   * - ``cells_resized``
     - 0: every start cell is dont_touch during repair
     - 0
     - at most 0
   * - ``cells_moved``
     - 0: every start cell is locked during legalization
     - 0
     - at most 0
   * - ``nets_rerouted``
     - the new and removed nets and the start nets whose pins changed
     - 954 (``eco/wire_diff.py``: 349 new, 127 removed, 478 start nets with new wires, 10 of them clock nets)
     - at most 1,150: the trial's 954 and about 20% for a router that moves more neighbours

``eco/cone.py`` writes the exceptions of the ``[frozen]`` check (``eco2/che_eco2_frozen.toml``, ``make
eco2-frozen``) from release 1.2's database and the two netlists: the 127 removed gates.
