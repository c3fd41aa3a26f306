che design review
=================

The plan was reviewed against the block implementation specification before design work started, by working
concrete cases through it. Each fault below was shown with a failing case. The plan carries every fix, and the last
column names the bench run (``+test=NAME`` of ``tb/che_tb.sv``) or the flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - AXI outputs timed on every core edge leave 8.51 - 7.0 - 0.26 = 1.25 ns against about 0.44 ns clock-to-output
       plus up to 0.6 ns of skew and derate, so about 42 outputs sit at zero or negative slack.
     - serious
     - The slave's registers load only in ``s_axi_aclken`` cycles, and the AXI ports are timed over the AXI period
       with a two-cycle setup and one-cycle hold multicycle.
     - The assertions in ``che_regs`` and the bench's port check in every run (AXI inputs carry garbage in the
       first core cycle after each AXI edge, AXI outputs may change only on AXI edges); the proof of ``make
       check-axi`` that every slave register an AXI input reaches, and every output register, changes only after an
       ``aclken_q`` cycle; ``func`` timing of the AXI ports at sign-off (run r13).
   * - 2
     - At C = 3 a user slot holds the array for 865 to 874 cycles, the latency comes to about 1,300 cycles, only 89
       users fit a slot, and 112 users overrun the 2.4-slot ring in the second slot.
     - serious
     - C = 4 (``CHIPS_PER_CYCLE`` in ``che_pkg``).
     - Goals on ``bench_chips_per_cycle``, ``array_overhead_cycles``, ``bench_workload_users`` and
       ``bench_max_slot_latency_cycles``: runs ``workload`` and ``latency``.
   * - 3
     - A registered ``s_axi_aclken`` that is high in the cycle of the AXI edge puts the slave one core cycle late,
       so AWREADY still reads 1 in (3,4] and a back-to-back second write is lost.
     - serious
     - The clock generator drives ``s_axi_aclken`` one core cycle ahead, so the registered enable is high exactly
       in the cycles that end on AXI edges.
     - Run ``axi``: back-to-back writes and reads on both AXI edge parities.
   * - 4
     - The crossing FIFO's pointers reset separately: ``rst_n`` alone with both pointers at 9 lets the read side see
       nine stale words and moves the ring 36 chips ahead; ``rst_sample_n`` alone replays seven stale entries.
     - serious
     - Either reset clears both sides of the FIFO, each side released through its own reset synchronizer, and the
       core drops words until the next marked word.
     - Runs ``rst_core`` and ``rst_sample``, each checking taps after the resync.
   * - 5
     - A dropped slot leaves the user's saved state one slot behind for good: the next restore despreads slot k+1
       with the state of slot k, and the history ring index points at data three slots old.
     - serious
     - The slot number comes from the frame position and the user's offset, the saved state carries it as a tag,
       and a mismatch rebuilds the state by slot jumps and clears the history count.
     - Runs ``overload`` and ``backpressure``, each followed by correct taps for every user.
   * - 6
     - An AXI write to a user's context during its pass (restore at t, write at t+200, save at t+650) is
       overwritten by the save.
     - serious
     - Word A (state, tag, history count) belongs to the hardware and is read-only; word B belongs to software, and a
       word B write during the pass leaves word A invalid at the save.
     - Run ``wordb``.
   * - 7
     - After ``rst_sample_n`` the strobe beat can land as the fourth beat of a word, so every stored chip is three
       chips off for good.
     - serious
     - The strobe beat always starts a word, the partial word before it is dropped, and a strobe off its phase is
       counted and realigns the packer.
     - Run ``phases``: the sample reset released at each of the four beat phases, and a strobe off its phase.
   * - 8
     - ``rst_n`` one cycle after AW and W are accepted leaves the master without a B response, or ``rst_n`` just
       before an edge with AWREADY high accepts a transfer that is lost.
     - serious
     - The slave has its own reset ``s_axi_aresetn``; while it sees the core reset it holds its ready signals low,
       and an accepted transfer completes with SLVERR and writes nothing.
     - Run ``rst_core``: ``rst_n`` in mid-AXI traffic, and an access in the first cycle after release.
   * - 9
     - The next user's history read (about cycle 665) overwrites the current user's filter inputs while its filter
       runs to cycle 760.
     - minor
     - ``che_postproc`` reads a user's history row by row only while that user's own estimates arrive, after its
       pass, so no read of a next user can overtake; this replaces the second history buffer of the first plan.
     - Back-to-back users in run ``workload``.
   * - 10
     - Saving the literal state after slot 14 despreads slot 0 with chips from 38,400 on.
     - minor
     - The save after slot 14 writes the frame-start state with tag 0.
     - Run ``frame`` (slot 14 to slot 0).
   * - 11
     - A post-processor clock gate in mid-C2 that drives the C4 history registers doubles back to 5.4 mm and 2.9 to
       3.2 ns of insertion.
     - minor
     - Each channel's history registers have their own clock gate, fed from the trunk.
     - ``make check-clock`` (``flow/check_clock_tree.tcl``). Run r13, with the taps balanced on Metal4 wire RC:
       insertion 2.171 ns and spread 0.340 ns after the tree; on the final database extracted at the slow corner's
       capacitance, insertion 2.218 ns and skew 0.506 ns (PASS). Run r09, balanced on the placement estimate, had
       1.028 ns routed.
   * - 12
     - SRAM input hold is about 0.95 ns at expected slews, so each input needs about 0.7 ns of added delay.
     - minor
     - 760 to 1,400 hold cells are carried in the instance and area budgets.
     - Hold at the slow and fast corners at sign-off. Run r13 at sign-off: hold met in ``func`` and ``shift`` at
       every corner, worst +0.044 ns at the fast corner, SRAM data inputs +0.158 ns at the slow corner; 538 cells
       of the hold list alone, and more from the lists that serve other roles too (``make check-cells``).
   * - 13
     - The kit's fast SRAM view is fast_1p32V_m55C, not m40C.
     - minor
     - Fast-corner timing pairs the cells' fast_1p32V_m40C view with the SRAMs' fast_1p32V_m55C view, and the
       set-up says so.
     - The corner list written by ``flow/setup.py``.


A second review of the plan worked five more cases through it (14 to 18). Each was turned into a directed check in
the bench first and run on the RTL as it stood; the column "before" says what that run showed. A later change of the
floorplan, forced by the first global route, went through the same review (19).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 8 28 24

   * - #
     - failing case
     - severity
     - before
     - fix
     - covered by
   * - 14
     - A tag alone cannot tell a stale context: after a dropped slot, or a pause of whole frames, the slot number
       repeats, the tag matches and the user filters with a history count that is no longer true.
     - serious
     - failed for dropped slots; word B writes were handled
     - One valid flag per user, cleared by ``rst_n``, by any word B write, by any dropped slot and while ``RUN`` is
       0. A save sets it only if none of these happened since its restore.
     - Runs ``wordb`` (code number rewritten between passes), ``rst_sample`` (flags clear after incomplete slots)
       and ``backpressure`` (flag clear after a drop).
   * - 15
     - An asynchronous reset assertion clears flops that running logic samples: the AXI slave takes a transfer at
       an edge where the core is already in reset, and the FIFO's read side flips its valid between clock edges
       into the running sample buffer.
     - serious
     - failed (transfer taken with the core in reset; outputs changing between edges)
     - Every reset asserts and releases on clock edges. The slave lowers its ready signals at the next AXI edge
       and clears the core one clock later. The FIFO's clk side stops within 3 clk periods, before the write
       pointer can move (3 clk_sample periods), and presents nothing until both sides have been cleared.
     - Run ``rst_core`` (readies low before the reset shows at the ports), the edge check on every output in all
       runs, the assertion ``ready_low_in_core_reset``, and the crossings check at sign-off. Zero-delay simulation
       cannot show metastability.
   * - 16
     - A pass dispatched under tap back-pressure waits in the restore shadow while the writer overwrites its
       samples, then runs on newer samples: wrong taps, no drop counted.
     - serious
     - failed (wrong taps, no drop)
     - A slot is dispatched only with a result credit (post-processor and output FIFO), so a started pass never
       stalls, and the overrun check is made at that moment: an older slot whose first word is over 1,504 words
       old is dropped and counted.
     - Run ``backpressure``: the array idle while the output is blocked, the overwritten slot dropped at dispatch,
       packets plus drops equal to completions.
   * - 17
     - A user's next slot restored before its previous save finds the old tag and rebuilds with no history, and
       its history read can overtake the previous slot's write.
     - minor
     - failed (history 0, rebuilt)
     - The picker passes over a user whose previous pass has not written its last history row.
     - Run ``latency`` (user 0's second slot waits for the first and filters with history 2), run ``overload``.
   * - 18
     - With 128 users on one offset, a user's second completion arrives while its first still waits with intact
       samples, and one slot is lost.
     - minor
     - failed (the older slot was dropped, though counted)
     - Two waiting slots per user, served oldest first; a third completion drops the oldest and counts it.
     - Run ``overload``: every first slot served, ``DROP_COUNT`` 0 until the third completion.
   * - 19
     - The first floorplan cannot route: the SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so only the
       20 um gap between the SRAM columns crosses the rows, and the first global route overflowed 13,528 gcells.
     - serious
     - failed (run r05)
     - A 140 um corridor without cell rows between the two SRAM columns, paid for by the logic column.
     - Global route without overflow and detailed routing without violations (runs r07 and r09; run r13 at
       sign-off: routing, DRC and LVS passed).


The tap rounding of release 1.2, made as an ECO on the routed database of release 1.1, was reviewed by reading its
plan against the specification and release 1.1's RTL, scripts and documents (20 to 23). Each fault was shown by a
case worked through that plan, and the plan carries every fix. Bench runs named here are those of the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - TAP_FLOOR read live from ``CTRL`` mixes two scalings in one packet. A write between filter steps 10 and 11
       rounds delays 0 to 4 and floors delays 5 to 15, and the noise floor is formed from the mix. Rounding at
       TAP_SHIFT 0 also needs bit 9 of the filter output, which release 1.1 never reads.
     - serious
     - TAP_FLOOR is copied with TAP_SHIFT at the first estimate of a pass (``u_postproc.tap_floor_q`` beside
       ``shift_q``), so a packet's taps and noise floor use one scaling. Release 1.1's database already holds bits
       8 and 9 of the filter register, so the rounding shifts the register one bit short, increments and drops the
       last bit, and no register is added for the low bits.
     - Run ``workload``: from packet 120 to 152, ``CTRL`` is written every 60 to 240 cycles, alternately 3 and 1.
       Each packet must match its rounded or its floored vector whole, and both kinds must occur. It was seen to
       fail on 5 packets with a copy of the RTL that reads TAP_FLOOR live. Run ``phases`` for ties at TAP_SHIFT 0,
       4 and 15.
   * - 21
     - A ``nets_rerouted`` bound taken from the cone alone cannot hold. The router also moves neighbouring nets and
       clock wires, and the base's ECO answers DRT-1231 by rerouting every signal net (about 100,000).
     - serious
     - The goals' bounds come from a measured trial of the ECO stage. On DRT-1231 the stage removes the wires of the
       nets that the message names and routes once more, and fails if that retry stops too. Clock nets whose wires
       changed are counted, ``check-clock`` runs before and after, and the clock nets are held if they move.
     - Run r15 (``runs/r15_eco1_tap_rounding.rst``): the goals of ``signoff/che_eco1.toml`` passed with 820 nets
       rerouted against the bound of 1,000; ``make eco1-wires`` counted 175 start nets with new wires, 8 of them
       clock nets, and ``check-clock`` read 0.562 ns of skew before and after, so no clock net was held. The router
       met no pin without access in r15 or r16, so the retry on named nets (``eco/eco1_common.tcl``) has not run
       on a real router stop. ``make eco1-retry-test`` (in ``make ci``) runs the retry's procedure in tclsh on stubs
       of the router and the block: a named pin's or net's wires are removed and the router runs once more, a
       second stop fails the stage, another stop is passed on without a retry, and a message that names nothing of
       the block fails; it failed on each of three mutants of the procedure.
   * - 22
     - ``CTRL`` loads from the registered write data one cycle after the slave's access engine takes the write,
       and that cycle need not end on an AXI edge. A proof that counts ``CTRL[1]`` among the AXI-edge registers
       fails in two steps.
     - minor
     - The proof keeps its registers. The ECO's sign-off shows instead that the AXI multicycle paths gain no new
       endpoint.
     - ``make eco1-check-axi`` (the AXI proof on the patched ``che_regs``), and the exceptions check of
       ``signoff/che_eco1.toml`` in run r15, with exception and endpoint counts before and after.
   * - 23
     - A ``cells_moved`` goal of 0 conflicts with repair, since an upsized start cell either overlaps its neighbour
       or moves. The gates removed from the old cone fail the ``[frozen]`` placement check.
     - serious
     - Every start cell and net is dont_touch and locked while the ECO repairs and legalizes, so no start cell is
       resized or moved. The removed gates of the old cone and the new flops stand under ``except`` in
       ``eco/che_eco1_frozen.toml``, which ``eco/cone.py`` generates from the patch's cone (``make eco1-frozen``)
       and not from the ECO's result. The bounds come from the trial.
     - The ``[frozen]`` check of ``signoff/che_eco1.toml`` in run r15, passed with its 255 exceptions (253
       removed gates, 2 new flops), and its goals: 0 start cells resized or moved.
