r13: fitted RC, stage margins and SRAM pin buffers; setup closed before the ECO
==============================================================================

The frozen RTL (commit 255c48d) on the closure set-up: the RC fitted to run r12's routed database as sign-off
extracts it (``flow/rc_fitted.tcl``), the stage margins derived from r12 (``flow/stage_margins.tcl``: placement
1.69, tree 1.38, global route 0.60 ns), a buffer at every SRAM signal pin, 20% slew and capacitance margins in the
repair at the global route, and an ECO that bars sg13g2_buf_1 and sg13g2_buf_2 while it repairs.

Starts that stopped
-------------------

``make signoff`` was started from an empty build folder in a clean checkout five times. Each stop was read and
fixed at its cause:

.. list-table::
   :header-rows: 1

   * - commit
     - stopped at
     - tool's line
     - cause and fix
   * - eaae257
     - placement
     - ``[ERROR RSZ-3001] insertBufferAfterDriver: Cannot convert net to odb::dbNet``
     - The SRAM pin names were escaped before STA read them, so no pin was found. Names go in plain, and a pin that
       is not found stops the stage (4ba6f1e).
   * - 4ba6f1e
     - placement
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net _000304_``
     - repair_design stops on a net that feeds a dont_touch cell. The short net between buffer and pin is held
       instead of the buffer (eec6550).
   * - eec6550
     - clock tree, stopped by hand
     - placement: 335 ``rebuffer`` cells, 60 of them in one chain ahead of SB2 ``A_ADDR[8]``, slack -0.524 ns
     - With the 1.69 ns margin and every move at once, repair_timing strung buffers along side paths until they
       failed. The margin is now met by sizing, pin swaps and cloning, and only outright failures get buffers
       (e225466). Placement then ended at +0.258 ns with no rebuffer chain.
   * - e225466
     - global route
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_pin_net45391``
     - odb refuses a diode on a held net. Diodes and antenna repair lift the hold for that moment only (2a8d086).
   * - 2a8d086
     - completed
     -
     - ``make signoff`` continued in the same build folder. The stages through the tree were up to date by content
       (their inputs are equal at e225466 and 2a8d086), so the global route and everything after it ran at 2a8d086.

Stage times on the build machine:

.. code-block:: text

   synth 118 s  floorplan 12 s  scan 3 s  pdn 14 s  global_place 470 s  place 325 s  stitch 85 s  cts 403 s
   global_route 1,531 s  route 4,211 s (detailed route 2,154 s, two antenna rounds 1,884 s)  gds 28 s
   eco 2,272 s (repair 94 s, detailed route 920 s, one antenna round of 11 diodes 915 s)  eco2 132 s  eco-gds 16 s

Timing by stage
---------------

Setup is ``func`` at the slow corner with 5% OCV; every estimate before routing uses the fitted RC.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (WNS, TNS)
     - hold slow / fast
     - ``clk`` insertion, spread
   * - placement
     - +0.258 ns, 0
     - -
     - ideal
   * - clock tree, before repair
     - -2.534 ns, -3.030 ns
     - -0.726 / -0.322 ns
     - 1.836 to 2.191 ns, 0.356 ns
   * - clock tree, repaired
     - +0.058 ns, 0
     - +0.143 / +0.024 ns
     - 1.830 to 2.171 ns, 0.340 ns
   * - global route, before repair
     - -0.556 ns, -0.856 ns
     - +0.103 / -0.037 ns
     - -
   * - global route, repaired
     - +0.050 ns, 0
     - +0.173 / +0.039 ns
     - 1.905 to 2.410 ns, 0.504 ns
   * - routed, the flow's extraction (nominal C)
     - +0.118 ns, 0
     - +0.135 / +0.037 ns
     - 1.659 to 2.137 ns, 0.478 ns
   * - routed, extracted as sign-off extracts (ECO input)
     - -0.049 ns, -0.049 ns (one endpoint)
     - +0.158 / +0.045 ns
     - -
   * - ECO, extracted again as sign-off extracts
     - +0.056 ns, 0
     - +0.158 / +0.044 ns
     - 1.712 to 2.218 ns, 0.506 ns

In r12 the same two figures were -0.175 ns at the global route and -0.933 ns on sign-off's parasitics, with 122
endpoints below zero. The routed database now reads within 0.1 ns of its global route, and no slew or capacitance
limit is broken before the ECO (r12: 19 slew and 25 capacitance misses at the SRAM pins and ECO buffers).

The ECO (``flow/eco.tcl`` with sg13g2_buf_1 and sg13g2_buf_2 barred) fixed the one setup endpoint by one resize and
one pin swap, split 26 nets over the fanout limit with 34 buffers, routed the 499 changed nets again and put a
diode beside each of the 11 gate pins that check_antennas then reported. Its new extraction showed no setup, hold,
slew or capacitance miss, so the second round (``flow/eco_clean.tcl``, commit d6a7def) wrote that database out as
the result without a further edit. The run's first make was stopped as the second round began and started again
at d6a7def in the same folder, every stage before it up to date by content.

Sign-off
--------

``signoff run signoff/che.toml -D build=build/che --out build/signoff/full --record -j 8`` from ``make signoff``, on
``8_eco.odb`` and ``8_eco.gds``, ``func`` and ``shift`` at every corner, 45 minutes. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock design size structure bench crossings coverage antenna placement equiv grid parasitics electrical
         slack corners constrained exceptions clocks sdc macros routing power lvs gatesim drc mutants rtl ir goals
   N/A   frozen rebuilt levels faults record (21 figures written to runs/signoff.csv)
   SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   power 74.66 mW (typ, workload run; clock 24.40 mW), IR drop VSS 0.170% (2.04 mV), VDD 0.133% (1.60 mV)
   electrical: 0 pins over; worst slew SB2 A_ADDR[2] 0.169 ns (at most 0.595), worst load 284.1 fF (at most 300)
   clocks: clk port registers within 0.222 ns of the mean (at most 0.5), clock pin slew 67 ps (at most 150)

Worst path of each mode and check (sign-off's timing reports, the least slack over all path groups and corners):

.. code-block:: text

   setup/func/slow    +0.056 ns  u_sample_buffer.u_sram2.u_macro/A_DOUT[39] -> u_sample_buffer.sram_rdata[39]
   hold/func/fast     +0.044 ns  u_postproc.weights[156] -> u_postproc.doppler_select_q[4]/SCD
   setup/shift/slow   +5.634 ns  u_async_fifo.rd_gray_q[1] -> u_async_fifo.u_sync_rd_ptr.stage1_q[1]
   hold/shift/fast    +0.044 ns  u_postproc.weights[156] -> u_postproc.doppler_select_q[4]/SCD
   output_hold/func/fast +0.120 ns  s_axi_rdata[19]
   recovery/func/slow +1.331 ns, removal/func/slow +0.912 ns (resets in func only; shift holds them off)

The reset pins are held inactive by case analysis in ``shift``, so recovery and removal are timed in ``func`` only,
where the resets reach the flops through the synchronizers. Sign-off counted 17 exceptions over 1,118 endpoints, where
r12 counted 16 over 11,634: the two reset bounds no longer match the 5,258 flops that ``test_mode`` reaches in
``shift``.

The release run followed on the same database and GDS (``signoff run signoff/che.toml -D build=build/che --release
--out build/signoff/release -j 8``, about 45 minutes, beside the own checks):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

From the same ``make signoff``, on the final database unless named:

.. code-block:: text

   scan_shift: PASS 8 chains, 11,516 flops (612 to 1,558 a chain), each shifts 128 bits to scan_out in exactly its length
   four_state_reset: PASS 9 control outputs known in all 2733 core cycles after power-up and after each reset alone
   axi_multicycle: PASS, proved by k-induction
   cell_lists: PASS all 561,422 instances of build/che/8_eco.odb are listed cells or SRAMs (55 masters)
   check_floorplan: utilization 58.28% (placed), PASS build/che/5_dpl.odb
   check_clock_tree: SRAM clock pins 1.844 to 2.180 ns, insertion 2.218 ns, skew 0.506 ns, PASS
   rc_fit: in_use RC, global-route arrival against extracted on the 500 worst endpoints: 491 within 5%,
           mean +1.73%, worst 6.01% at u_postproc.operand_q[1][13]
   rc_correlation: FAIL 9 of the 500 worst endpoints outside 5% with the set-up's RC (flow/rc_fitted.tcl)
   stage_margins: global route margin 0.60 ns, 1 endpoints met it and fail after extraction
   stage_margins: PASS ... no endpoint that met the clock tree margin fails after extraction
   signoff: failed: rc-fit

The RC correlation compares the global route's data arrival, estimated with the committed fit (from r12), with the
arrival on the routed database extracted as sign-off extracts, over the 500 worst endpoints:

.. list-table::
   :header-rows: 1

   * - RC
     - within 5%
     - mean
     - worst
   * - platform's values
     - 485
     - -2.10%
     - -21.73% at ``u_postproc.operand_q[1][13]``
   * - committed fit (r12), used by the flow
     - 491
     - +1.73%
     - -6.01% at ``u_postproc.operand_q[1][13]``
   * - this run's own fit
     - 489
     - +1.83%
     - +6.03% at ``u_scheduler.waiting_part_q[46]``

The misses lie on both sides: the SRAM read registers of the history (``operand_q``, -6.0 and -5.8%) arrive later
than estimated, and seven scheduler registers (``waiting_part_q``, ``repeated_part_q``, +5.0 to +5.8%) earlier, so
no shift of the whole estimate brings all 500 inside. r13's own fit came out within 3% of r12's on every layer
(Metal2 0.112 against 0.110 fF/um, Metal5 0.184 against 0.181), so the fit is stable between runs; what limits it is
one capacitance per layer for short dense nets and long SRAM nets alike. ``rc_correlation`` stays in
``signoff/pending`` with these figures.

The stage margins check passed on the post-tree margin. Their losses on r13 are smaller than the margins derived
from r12 at every stage (placement 1.21, tree 1.07 ns), except at the global route, where the history read register
``operand_q[1][13]`` lost 0.707 ns against the 0.60 ns margin and read -0.049 ns before the ECO.

Hand-off views
--------------

``make views-check`` on the final database (the views of ``flow/views*.tcl``, each corner in a session of its own):
``che.lef`` of 2,796 x 1,882.44 um with 232 pins and blockages on Metal1 to Metal5, ``che.v`` and ``che.pg.v``,
Liberty and SPEF at slow, typ and fast (99,992 nets), ``che_func.sdc`` and ``che_shift.sdc``, and the GDS. The
read-back links the LEF and Liberty as the one instance of a small top and compares port timing with the block
timed on its own parasitics:

.. code-block:: text

   views_readback: slow_1p08V_125C tap_ready setup rise: model 0.670 ns, block 0.670 ns, +0 ps
   views_readback: slow_1p08V_125C tap_data[0] clock-to-output rise: model 2.670 ns, block 2.670 ns, +0 ps
   views_readback: PASS at slow_1p08V_125C, 18 figures within 20 ps of the block
   views_readback: PASS at typ_1p20V_25C, 18 figures within 20 ps of the block
   views_readback: PASS at fast_1p32V_m40C, 18 figures within 20 ps of the block

Not checked: the netlists of the views were not simulated, and no route was made to the LEF's pins.
