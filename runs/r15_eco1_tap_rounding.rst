r15: tap rounding as an ECO on release 1.1's database; release 1.2
===================================================================

Run r15 rebuilt release 1.1 from an empty build folder, signed it off again, and changed its final routed database
by the functional ECO of the tap rounding (plan, sections Wiener filter and Functional ECO: tap rounding). The ECO'd
block, signed off with ``signoff/che_eco1.toml``, is release 1.2.

The run
-------

The base's stages ran in a clean checkout with an empty build folder, from commit 3d18448, whose RTL, bench,
model, cases, constraints and flow scripts are release 1.1's (the lock holds ``rtl/``). Every stage ran once,
9,208 s in all (global route 1,555 s, route 4,163 s, ECO 2,330 s, second ECO round 159 s). The base came out as r14
did, to the last figure: global route -0.338 ns before its repair and +0.202 ns after, the ECO's flow extraction
+0.034 ns setup and +0.031 ns hold at the fast corner, and sign-off's setup +0.034341 ns and hold +0.034011 ns.

The ECO stage (``make eco1-gds``) ran with the scripts of commit 28293a0, except that ``eco/cone.py`` was still the
one of 3d18448: the two differ only in the exception list that ``--frozen`` writes, not in the patch that the stage
reads. Since the stages re-run on a change of their inputs' content, ``make`` will run the ECO stage again once; it
writes the same patch.

``make signoff`` is meant to do all of this in one command. Here its one invocation built the base (stages up to
date), ran the base's sign-off (SIGNOFF PASS, below) and its own checks up to ``rc-fit``, and was then stopped by a
process kill aimed at an ECO stage running beside it, whose pattern also matched the sign-off recipe's shell. The
rest ran as separate commands with the same arguments as the recipe: ``make stage-margins``, ``make eco1-wires``,
``signoff run signoff/che_eco1.toml -D base=build/che -D build=build/che_eco1 --out build/signoff/eco1 --record -j
8`` and ``make eco1-own-checks``. No single ``make signoff`` ran to its end in this run, and that stays a listed miss
in the README.

The cone
--------

``eco/cone.py`` simulated both synthesized netlists on 4,096 random values of every register output, input port and
SRAM output. Fifteen registers changed, those of ``eco/registers.txt``:

.. code-block:: text

   cone: new register tap_floor (D, RESET_B)
   cone: changed register u_postproc.t_q[0] (D)          ... and t_q[1] to t_q[11]
   cone: new register u_postproc.tap_floor_q (D, RESET_B)
   cone: changed register u_regs.other_read_q[1] (D)
   cone: register u_postproc.filter_q[8] has no use in the patched netlist and stays in the database
   cone: 15 registers, 307 gates copied and 431 buffers of the synthesized cone left out, 254 gates of the old cone removed

The 254 removed cells are 253 gates and one antenna diode. ``u_postproc.filter_q[8]`` fed only the old cone's
shifter; it stays on its scan chain with no functional load, and sign-off's equivalence notes it as the one register
of the final netlist without a partner in the resynthesized one.

Trials
------

Three trials came before the stage that was signed off:

1. On an earlier build of the same base, the first version of the stage copied all 738 gates of the cone with ABC's
   buffers, placed the new per-pass flop beside the register file and repaired on the base's extraction alone, on
   which the new nets have no parasitics. Routed and extracted it read -4.825 ns on the scaled taps, a 3.23 ns slew
   (limit 2.51 ns) and a ``clk`` spread of 0.677 ns, whose latest sink was the new flop clocked from a far tap.
   That build and its log were on a machine that has since been replaced; the figures are those read from its log
   at the time.
2. In this run, with the flops at their siblings' places, the cone relaxed between its registers and a first round
   on placement estimates, the first round extracted read -0.984 ns on ``u_postproc.t_q[7]``. On that path
   ``u_postproc.shift_q[2]``, a start flop that the ECO may not resize, drove new pins through 0.113 pF of wire
   (0.814 ns) into an sg13g2_inv_1 that drove 0.078 pF (0.759 ns). The second round in the same session then sized
   four cells and reported no violation, because the resizer estimated the nets it touched from placement again.
   The run was stopped there.
3. The stage as committed: each start net that the cone reads gets a buffer at its driver (63 nets; one start load
   moved behind its buffer to keep the fanout limit), round 1 repairs setup to 0.3 ns on placement estimates, and
   round 2 runs in a session of its own on round 1's extraction. Its first full run stopped at its last step, since
   round 2 changed no net and the script asked the router for a violation count that it only has after routing
   (DRT-0002). Round 2 was finished by hand on a copy of round 1's result, and the ``[frozen]`` check on that copy
   gave the bounds of the goals (plan, section Bounds). The stage then ran again in full and gave the same figures.

The stage
---------

``make eco1-gds``, 2,727 s for the ECO stage and 23 s for its GDS. Round 1 (``eco/eco1.tcl``):

.. code-block:: text

   eco1: patch applied, 310 cells added, 254 removed, 253 empty nets deleted
   eco1: 63 start nets isolated by a buffer at their driver, 1 start loads moved behind it
   eco1: 9 nets over the fanout limit split with 24 buffers
   eco1: tap_floor$_DFFE_PN0P_ clocked by clk_tap_202_net (clk_tap_202, now 5 sinks)
   eco1: u_postproc.tap_floor_q$_DFFE_PP_ clocked by u_postproc_u_gate_post_tap_22_net (u_postproc_u_gate_post_tap_22, now 6 sinks)
   eco1: tap_floor$_DFFE_PN0P_ in chain 2 ahead of run$_DFFE_PN0P_, scan enable from net58144
   eco1: u_postproc.tap_floor_q$_DFFE_PP_ in chain 1 ahead of u_postproc.shift_q[0]$_DFFE_PP_, scan enable from net59107
   eco1: patch and placement done at 100 s
   [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 16 instances.
   eco1: round 1 repair done at 178 s
   eco1: round 1, 786 nets changed, 136 routed wires removed
   eco1: round 1 detailed route done at 1135 s
   eco1: round 1, antenna round 0, 3 diodes
   eco1: round 1 antenna repair done at 2191 s
   eco1: round 1, 0 violations after detailed routing
   eco1_round1: setup slow WNS 0.034 TNS 0.000
   eco1_round1: hold fast WNS 0.031 TNS 0.000

Round 2 (``eco/eco1_round2.tcl``) found no setup, hold or slew to repair and changed no net; fill, the final
database and its extraction followed:

.. code-block:: text

   eco1: round 2 changed no net
   eco1: setup slow WNS 0.034 TNS 0.000
   eco1: hold slow WNS 0.193 TNS 0.000
   eco1: hold fast WNS 0.031 TNS 0.000
   eco1: clk 10916 sinks, insertion 1.702 to 2.264 ns, spread 0.562 ns

The router stopped on no pin without access (no DRT-1231), so the retry on named nets did not run. The worst path
through the new cells, timed on the final database with its slow and fast extraction (``report_checks -through`` the
new cells, in an OpenROAD session outside make, with ``flow/open.tcl`` and ``flow/eco_parasitics.tcl``), is ``u_postproc.shift_q[2]`` to ``u_postproc.t_q[7]`` at
+0.09 ns (slow corner); the block's worst path stays release 1.1's, in the combiner. The nearest hold on a new
cell is +0.20 ns at the scan inputs of the two new flops (fast corner).

Wires and clock
---------------

``make eco1-wires`` compares every net's wires, segment by segment, with the base:

.. code-block:: text

   wire_diff: 175 start nets with changed wires (8 clock nets), 397 new nets, 253 nets removed
   wire_diff: clock net clk_tap_202_net changed
   wire_diff: clock net clk_tap_84_net changed
   wire_diff: clock net u_postproc_u_gate_post_tap_21_net changed
   wire_diff: clock net u_postproc_u_gate_post_tap_22_net changed
   wire_diff: clock net u_postproc_u_gate_post_tap_38_net changed
   wire_diff: clock net u_postproc_u_gate_post_tap_39_net changed
   wire_diff: clock net u_postproc_u_gate_post_tap_40_net changed
   wire_diff: clock net u_postproc_u_gate_post_tap_54_net changed

The stage removed the wires of 136 start nets, and the router moved 39 more. Two of the eight clock nets are the
leaves that gained the new flops; the router moved the other six, all leaf nets of the tree. ``check-clock`` at the
slow corner, on each database's own extraction:

.. list-table::
   :header-rows: 1

   * - ``make check-clock``
     - release 1.1 (``8_eco.odb``)
     - release 1.2 (``eco1_final.odb``)
   * - sinks
     - 10,914
     - 10,916
   * - insertion
     - 1.702 to 2.264 ns
     - 1.702 to 2.264 ns
   * - skew (limit 0.6 ns)
     - 0.562 ns
     - 0.562 ns

The skew did not grow, so no clock net was held.

Before and after
----------------

Sign-off figures of ``signoff/che.toml`` on the base and of ``signoff/che_eco1.toml`` on the ECO, both from run r15:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (``che``)
     - release 1.2 (``che_eco1``)
   * - ``func`` setup, slow corner
     - +0.034341 ns
     - +0.034310 ns
   * - hold, fast corner, both modes
     - +0.034011 ns
     - +0.034010 ns
   * - ``shift`` setup, slow corner
     - +5.631 ns
     - +5.630 ns
   * - ``clk`` skew (``make check-clock``, limit 0.6 ns)
     - 0.562 ns
     - 0.562 ns
   * - port skew, clock pin slew at typ
     - 0.264 ns, 71 ps
     - 0.264 ns, 71 ps
   * - logic cells without ABC buffers (sign-off's count), synthesized cells
     - 71,676, 147,181
     - 71,441, 146,806
   * - registers (sign-off's count from the synthesized netlist), flops on the chains
     - 11,516, 11,516
     - 11,517, 11,518 (``u_postproc.filter_q[8]`` stays)
   * - placed cells without fill, cell area, utilization
     - 101,142, 1,599,874 um2, 60.13%
     - 101,288, 1,601,939 um2, 60.17%
   * - wire length, vias
     - 6,680,131 um, 690,615
     - 6,697,660 um, 692,373
   * - power on the workload (typical corner), of it clock
     - 74.76 mW, 24.54 mW
     - 74.78 mW, 24.54 mW
   * - static drop, worst rail
     - 0.198% (2.38 mV)
     - 0.198% (2.38 mV)
   * - timed endpoints, exceptions, excepted endpoints
     - 53,030, 17, 1,118
     - 53,040, 17, 1,120
   * - AXI multicycle exceptions, endpoints covered (from inputs, to outputs)
     - 186, 40
     - 186, 40
   * - reset exceptions (``set_max_delay`` and ``set_false_path -hold`` from the reset ports), endpoints covered
     - 7 each
     - 8 each
   * - coverage, lines and branches
     - 99.64%, 99.64%
     - 99.64%, 99.64%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - -
     - 397, 253, 0, 0; 820

Setup moved by 0.03 ps on the same path (``u_combiner.dot_q[12]`` to ``u_combiner.decision_q[35]``), hold by
0.001 ps; both read +0.034 ns as release 1.1's did, and the skew is release 1.1's. The AXI multicycle paths gained
no endpoint. The two excepted endpoints that the ECO adds are one under each reset exception: the input of a new
gate in ``tap_floor``'s reset logic that reads ``rst_n`` (``eco1_cell_1``). Power grew by 0.02 mW.


Sign-off and own checks
-----------------------

``signoff run signoff/che_eco1.toml -D base=build/che -D build=build/che_eco1 --out build/signoff/eco1 --record -j 8``
and the own checks (``make eco1-wires``, ``make eco1-own-checks``, ``make stage-margins`` for the base):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 624 s
   PASS  slack        36 of 36 items passed, 638 s
   PASS  frozen       7 of 7 items passed, 750 s
           note: placement: frozen.except allows 253 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  exceptions   3 of 3 items passed, 1113 s
   PASS  gatesim      24 of 24 items passed, 1889 s
   PASS  lvs          11 of 11 items passed, 2161 s
   PASS  mutants      2 of 2 items passed, 2335 s
   PASS  drc          3 of 3 items passed, 2434 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS che_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   axi_multicycle: PASS, proved by k-induction on build/che_eco1/src/rtl/che_regs.sv
   four_state_reset: PASS 9 control outputs known in all 2733 core cycles after power-up and after each reset alone, 10 AXI transfers done
   scan_shift: PASS 8 chains, 11,518 flops (612 to 1,559 a chain), each shifts 128 bits to scan_out in exactly its length
   cell_lists: PASS all 561,092 instances of build/che_eco1/eco1_final.odb are listed cells or SRAMs (55 masters)
   check_clock_tree: skew 0.562 ns, limit 0.6 ns
   check_clock_tree: PASS
   views_readback: PASS at slow_1p08V_125C, 18 figures within 20 ps of the block
   views_readback: PASS at typ_1p20V_25C, 18 figures within 20 ps of the block
   views_readback: PASS at fast_1p32V_m40C, 18 figures within 20 ps of the block
   eco1-own-checks: every check passed
   stage_margins: PASS margins synthesis 6.14, placement 1.19, clock tree 1.04, global route 0.54 ns; no endpoint that met the clock tree margin fails after extraction

Equivalence compared the ECO's netlist with the resynthesized patched RTL register by register; its one note on
registers is ``u_postproc.filter_q[8]``, which has no partner. Release 1.1's sign-off on the base in the same run
ended ``SIGNOFF PASS che: 29 passed`` with the figures of r14, and its own checks passed (``check-scan``,
``check-reset``, ``check-axi``, ``check-cells``, ``check-floorplan``, ``check-clock``, ``rc-fit`` with 500 of 500
endpoints within 5%, worst 4.96%, and ``stage-margins``). ``eco/port_figures.py``, the recipe of ``make eco1-port-figures``, compared the 54 port figures of
both sets of views: the largest change is 1 ps.

Release 1.2
-----------

The release run followed on the same database and GDS, ``signoff run signoff/che_eco1.toml -D base=build/che -D
build=build/che_eco1 --release --out build/signoff/eco1-release -j 8``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 632 s
   PASS  drc          3 of 3 items passed, 2173 s
   PASS  lvs          11 of 11 items passed, 2379 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS che_eco1: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` from a clean clone of commit b241571 with an empty HOME passed in 1,184 s, the ECO's lock, design and
bench checks and its AXI proof among its steps.



Picture
-------

.. image:: r15_eco1_cells.png

``make eco1-picture``: the die with the start cells in grey and the SRAMs dark, and on the right the 300 um square
around the new cone enlarged. Red are the added cells (the cone, the buffers at the start nets' drivers, which lie
across the die where those drivers are, the fanout buffers and the antenna diodes), black the two new flops, blue
the removed gates of the old cone where they stood in the base.
