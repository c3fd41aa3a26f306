r17: release 1.3, the scheduler pick ECO, and every release built from empty
============================================================================

Run r17 builds release 1.1 from an empty build folder, makes release 1.2 by its ECO stage on that database, makes
release 1.3 by the scheduler ECO on release 1.2's database, and signs off all three. Release 1.3 repairs a fault of
releases 1.1 and 1.2: a ``CTX_B_LO`` write that cleared a waiting user's enable, or a loss of the frame position,
in the cycle of that user's pick dropped and counted the slot, and the pick still dispatched it. The pick's take
reaches the waiting set only in the cycle after the pick, so in the pick's cycle ``write_disable`` and
``position_lost`` still found the slot in ``pending_kept`` (``rtl/che_scheduler.sv``), while ``pick_gone`` and
``read_gone`` look at these events only from the next cycle and cancel nothing for a user with one waiting slot.
The repair fires no pick in a cycle that carries either event (``eco2/rtl.patch``).

The run also carries the bench's check of ``DROP_COUNT``'s write-to-clear, with the clear's line no longer left out
of coverage, in all three benches, and the corrected reason of the decap exclusion in the set-up (only the reason
text changed; the set-up's lists and every stage after it came out the same).

The test
--------

Release 1.3's bench sweeps a ``CTX_B_LO`` disable and a 1 ns ``rst_sample_n`` pulse over offsets -4 to 13 cycles
from the moment ``tap_ready`` rises and a waiting slot of user c is picked, and requires the slot's packet or one
count with its ``IRQ_STATUS`` bit, never both and never neither (run ``axi +pick_drop``). On release 1.2's RTL:

.. code-block:: text

   pick and drop, CTX_B_LO disable at offset 4: sent and counted (packets of user 26 1, DROP_COUNT 1, IRQ_STATUS 0x1)
   ERROR cycle 93319: CTX_B_LO disable case 4: the waiting slot was sent and counted
   pick and drop, rst_sample_n pulse at offset 5: sent and counted (packets of user 56 1, INCOMPLETE_COUNT 1, IRQ_STATUS 0x8)
   ERROR cycle 177013: rst_sample_n pulse case 5: the waiting slot was sent and counted

On the repaired RTL the same offsets give ``counted``, and the sweeps end with 9 sent and 9 counted (disable) and 8
sent and 10 counted (pulse). The ``DROP_COUNT`` check was seen to fail on a copy of the RTL whose clear does nothing
(``DROP_COUNT reads 27 after a write, expected 0``).

The run
-------

Commit 72104bb was built in a clean clone from an empty build folder under ``/var/cache``, 5,641 s of stages for
release 1.1 (global route 1,511 s, route 2,988 s, ECO 1,860 s, second ECO round 117 s). The ECO scripts were then
given an ECO's name (commits 2adbeb7 and bc7e875), and release 1.2's stage ran at bc7e875 (2,855 s). It wrote the
patch list and the final DEF of runs r15 and r16 byte for byte (``eco1_patch.tsv`` 8fe43f8caae68e32...,
``eco1_final.def`` 7f89e4d2efa595e7...). Release 1.3's stage ran with the content of commit cc8694e (3,117 s). Sign-off on release 1.3: setup +0.034309 ns,
fast hold +0.034004 ns, 74.79 mW, IR 0.197%, coverage 99.85% of lines and 99.82% of branches, mutants 29 of 30 and
19 of 20, goals 340 added, 127 removed, 0 resized or moved, 915 nets rerouted.

The sign-off runs and the own checks ran as separate commands with the arguments of ``make signoff``'s recipe, the
three releases side by side, from a clean clone at the commit that holds each configuration (3daf6bd for releases
1.1 and 1.2, fe6540f for release 1.3):

.. code-block:: text

   SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS che_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of releases 1.1 and 1.2 passed (``check-scan``, ``check-reset``, ``check-axi``, ``check-cells``,
``check-floorplan``, ``check-clock`` 0.562 ns, ``rc-fit`` 500 of 500 worst 4.96%, ``stage-margins``; ``eco1-own-checks``:
every check passed, views read back at slow, typ and fast). Release 1.3's own checks:

.. code-block:: text

   axi_multicycle: PASS, proved by k-induction on build/che_eco2/src/rtl/che_regs.sv
   four_state_reset: PASS 9 control outputs known in all 2733 core cycles after power-up and after each reset alone
   scan_shift: PASS 8 chains, 11,518 flops (612 to 1,559 a chain), each shifts 128 bits to scan_out in exactly its length
   cell_lists: PASS all 560,578 instances of build/che_eco2/eco2_final.odb are listed cells or SRAMs (55 masters)
   check_clock_tree: insertion 2.272 ns, skew 0.565 ns, limit 0.6 ns: PASS
   views_readback: PASS at slow, typ and fast, 18 figures within 20 ps of the block

The ECO stage
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial on release 1.1's database
     - release 1.3 on release 1.2's database
   * - gates copied, buffers of the synthesized cone left out
     - 178, 458
     - 167, 484
   * - gates of the old cone removed
     - 127
     - 127
   * - buffers at start nets, fanout buffers
     - 155, 16
     - 155, 18
   * - routing violations, antenna diodes
     - 0, 3
     - 0, 1
   * - start nets with new wires (clock nets), new nets, removed nets (``eco/wire_diff.py``)
     - 478 (10), 349, 127
     - 463 (10), 340, 127
   * - stage's own timing: setup slow, hold fast
     - +0.034 ns, +0.031 ns
     - +0.034 ns, +0.029 ns
   * - ``clk`` skew at the slow corner, stage's extraction
     - 0.563 ns
     - 0.565 ns

The trial applied the scheduler patch alone to release 1.1's final database, to find faults of the stage and the
patch's size before release 1.2's database existed; the goals of ``signoff/che_eco2.toml`` come from it (plan,
section Functional ECO: scheduler pick, Bounds). In it the cone found a register that release 1.1's synthesis had
dropped and the patched synthesis kept (``u_postproc.filter_q[8]``), and told only two of the nine listed
registers apart; ``eco/cone.py`` was changed for both before release 1.2's stage ran.

Not done
--------

- One ``make signoff`` with all three releases. The steps ran as separate commands, so that the three releases
  could be judged side by side.
- ``signoff run signoff/che_eco2.toml --release`` and release 1.1's ``make views-check``.
- The sweep is not in the benches of releases 1.1 and 1.2, which keep the fault.
