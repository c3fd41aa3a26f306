r16: one make signoff for release 1.1 and release 1.2
======================================================

Run r16 is one ``make signoff`` from its start to its end, at commit 81b6320, which judges release 1.1 with
``signoff/che.toml`` and its own checks, builds the tap rounding ECO on release 1.1's final database, and judges
release 1.2 with ``signoff/che_eco1.toml`` and the ECO's own checks. Run r15 had done the same steps, but its one
``make signoff`` was cut after ``rc-fit`` and the rest ran as separate commands (``runs/r15_eco1_tap_rounding.rst``,
The run).

The run
-------

A clean clone of commit 81b6320, with its build folder holding a copy of run r15's stages. Every stage re-runs when
the content of its inputs, its command or the tools change (``Makefile``, stage), so the copy decides only what is
reused:

- Release 1.1's fifteen stages, setup to ``eco-gds``, were up to date (0 s). Their inputs at 81b6320 are those of
  commit 3d18448, from which r15 built them in an empty build folder; the RTL is the frozen RTL, which the lock
  check held. This run therefore did not build release 1.1 from an empty folder; r15 did, with the same inputs.
- ``eco1-src`` applied the three patches again, and the patched RTL's synthesis was up to date.
- The ECO stage ran again (2,668 s against r15's 2,727 s), since ``eco/cone.py`` changed after r15's stage ran (the
  exception list that its ``--frozen`` option writes leaves out antenna diodes; the patch that the stage reads is
  written by the same code). It wrote the same patch and a final DEF equal to r15's byte for byte (``sha256sum`` of both builds' files:
  ``eco1_patch.tsv`` 8fe43f8caae68e32..., ``eco1_final.def`` 7f89e4d2efa595e7...). ``eco1-gds`` was then up to date by
  content, and the ECO's GDS is the one streamed from that DEF.

``make signoff`` ran from 18:02 to 20:47 UTC and ended ``signoff: every check passed``. Its steps in order:

.. code-block:: text

   signoff: stage times of this run                         (release 1.1: every stage up to date)
   SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift: PASS 8 chains, 11,516 flops (612 to 1,558 a chain), each shifts 128 bits to scan_out in exactly its length
   four_state_reset: PASS 9 control outputs known in all 2733 core cycles after power-up and after each reset alone, 10 AXI transfers done
   axi_multicycle: PASS, proved by k-induction
   cell_lists: PASS all 561,527 instances of build/che/8_eco.odb are listed cells or SRAMs (55 masters)
   check_floorplan: PASS build/che/5_dpl.odb
   check_clock_tree: skew 0.562 ns, limit 0.6 ns
   check_clock_tree: PASS
   rc_correlation: PASS all 500 worst endpoints within 5% with the set-up's RC (flow/rc_fitted.tcl) (worst 4.96%); ...
   stage_margins: PASS margins synthesis 6.14, placement 1.19, clock tree 1.04, global route 0.54 ns; no endpoint that met the clock tree margin fails after extraction
   signoff: release 1.1 judged, the ECO follows
   eco1-src: 3 patches applied in build/che_eco1/src
   eco1: done in 2668 s
   eco1-gds: up to date
   wire_diff: 175 start nets with changed wires (8 clock nets), 397 new nets, 253 nets removed
   PASS  frozen       7 of 7 items passed, 791 s
           note: placement: frozen.except allows 253 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 967 s
   PASS  drc          3 of 3 items passed, 2888 s
   PASS  goals        12 of 12 items passed, 0 s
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
   signoff: every check passed

The ECO stage's lines are r15's, with round 1's 786 changed nets and 136 removed wires, three antenna diodes, round 2
changing no net, and at the flow's extraction setup +0.034 ns, hold +0.031 ns at the fast corner and ``clk`` 10,916
sinks at 1.702 to 2.264 ns (spread 0.562 ns). The router stopped on no pin without access, so the retry on named
nets did not run here either.

Figures
-------

Both sign-off runs gave r15's figures to the last digit, and their ``--record`` wrote ``runs/signoff.csv`` again
with no change to any row:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, run r16)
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
   * - logic cells without ABC buffers, synthesized cells
     - 71,676, 147,181
     - 71,441, 146,806
   * - placed cells without fill, wire length
     - 101,142, 6,680,131 um
     - 101,288, 6,697,660 um
   * - power on the workload (typical corner), static drop on the worst rail
     - 74.76 mW, 0.198%
     - 74.78 mW, 0.198%
   * - timed endpoints, exceptions, excepted endpoints
     - 53,030, 17, 1,118
     - 53,040, 17, 1,120
   * - ``[frozen]``: cells added, removed, resized, moved; nets rerouted
     - -
     - 397, 253, 0, 0; 820 (goals: at most 437, 253, 0, 0; 1,000)

Release run and views
---------------------

The release run followed on the same database and GDS, ``signoff run signoff/che_eco1.toml -D base=build/che -D
build=build/che_eco1 --release --out build/signoff/eco1-release -j 8``, from 20:36 to 21:17 UTC:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 670 s
   PASS  lvs          11 of 11 items passed, 2191 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS che_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make eco1-port-figures`` then wrote release 1.1's views and the ECO's views again from the two final databases,
read both back at each corner (``views_readback: PASS`` at slow, typ and fast on both, 18 figures within 20 ps of
the block) and compared the timing models' port figures:

.. code-block:: text

   port_figures: 54 figures compared, largest change +1 ps (slow s_axi_wdata[0] setup rise)

The change picture of ``runs/r15_eco1_cells.png`` stands for this run too, since the layout is r15's; ``make
eco1-picture`` was not run again.

Tests beside the run
--------------------

``make eco1-retry-test`` (commit 1c633f7) runs the ECO stage's retry after a routing stop on a pin without access,
``eco1_detailed_route`` read from ``eco/eco1_common.tcl``, in tclsh on stubs of the router and the block: 7 of 7
cases passed, and each of three mutants of the procedure (the retry's stop caught instead of failing, no wire
removed, every stop retried) failed it. It shows what the procedure does with a message, not that the router
recovers so. ``.ci/run`` from a clean clone of commit 1c633f7 with an empty HOME passed in 1,361 s, this test among
its steps.

What stays open
---------------

- The run reused release 1.1's stages by content from r15's build, which started from an empty folder with the same
  inputs. ``make signoff`` with the ECO's steps has never run from an empty build folder; release 1.1's run r14,
  before the ECO existed, did.
- The retry on a real DRT-1231 stop, the dead register ``u_postproc.filter_q[8]`` and the other weaknesses that the
  README lists are as r15 left them.
