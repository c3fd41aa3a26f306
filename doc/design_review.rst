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
       first core cycle after each AXI edge, AXI outputs may change only on AXI edges); ``func`` timing of the AXI
       ports at sign-off.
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
     - The insertion and skew script after clock tree synthesis (not yet run).
   * - 12
     - SRAM input hold is about 0.95 ns at expected slews, so each input needs about 0.7 ns of added delay.
     - minor
     - 760 to 1,400 hold cells are carried in the instance and area budgets.
     - Hold at the slow and fast corners at sign-off (not yet run).
   * - 13
     - The kit's fast SRAM view is fast_1p32V_m55C, not m40C.
     - minor
     - Fast-corner timing pairs the cells' fast_1p32V_m40C view with the SRAMs' fast_1p32V_m55C view, and the
       set-up says so.
     - The corner list written by ``flow/setup.py``.
