Runs
====

Each row is one run of the flow; the records beside this file give the tool's lines, the diagnosis and the fix.
``signoff.csv`` is generated: ``signoff run signoff/che.toml --record`` wrote its ``che`` rows in the sign-off of run
r14 (SIGNOFF PASS), and ``signoff run signoff/che_eco1.toml --record`` its ``che_eco1`` rows in run r15 (SIGNOFF
PASS). Run r16 recorded both again, and no row changed. Run r17 recorded all three and added the ``che_eco2``
rows of ``signoff run signoff/che_eco2.toml --record`` (SIGNOFF PASS).
Slack is ``func`` setup at the slow corner with 5% OCV and 0.26 ns uncertainty, ideal clocks before the tree.
Hold, overflow and DRC are not measured before routing (``-``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area without ABC buffers
   * - r01
     - before f08dda1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - about 71,000, 1.08 mm2 (147,525 and 1.68 mm2 with them)
   * - r02
     - before f08dda1
     - detailed placement
     - -12.398
     - -2371.1
     - -
     - -
     - -
     - as r01
   * - r03
     - f08dda1, flow e77bba5
     - detailed placement
     - -0.674
     - -30.93
     - -
     - -
     - -
     - 68,285, 1.07 mm2
   * - r04
     - see the commit that adds this row
     - detailed placement
     - +0.079
     - 0
     - -
     - -
     - -
     - 65,373, 1.04 mm2; placed 2.82 mm2 with SRAMs (57%)

   * - r05
     - r03's placement, flow of the commit that adds this row
     - global route, failed
     - -0.375 after the tree
     - -3.285
     - -0.170 slow, +0.007 fast
     - 13,528 gcells
     - -
     - 60% utilization after the tree

   * - r06
     - 7735491
     - detailed placement
     - +0.054
     - 0
     - -
     - -
     - -
     - 65,547, 1.04 mm2; placed 2.82 mm2 with SRAMs (58%)
   * - r07
     - 3cebb6f, flow 59d23b7 (corridor floorplan, stock tree)
     - GDS
     - -1.183 extracted
     - -
     - -0.058 slow, -0.172 fast
     - 0
     - 0 routing violations; 1 antenna net (204.7 against 200)
     - 65,547, 1.04 mm2; 59.6% in the core after routing
   * - r08
     - 255c48d, frozen RTL (first trunk, new grid)
     - global route, failed
     - +0.045 placed
     - 0
     - -
     - 1 gcell (Metal5)
     - -
     - 71,678, 1.12 mm2; 57.6% placed
   * - r09
     - 255c48d, flow 0d35fd8 (faster trunk, Metal5 at 0.05)
     - GDS
     - -0.761 (flow extraction); -1.278 at sign-off
     - -3.174; -25.57 at sign-off
     - +0.016 slow, -0.025 fast; -0.024 fast at sign-off
     - 0
     - 0 routing violations; 1 antenna net (325 against 200)
     - 71,678, 1.12 mm2; 57.6% placed
   * - r10
     - 255c48d, flow 655716c; whole ``make signoff``
     - GDS and sign-off
     - -0.579 (flow extraction); -1.222 at sign-off
     - -4.163 (flow)
     - +0.039 slow, -0.006 fast; -0.096 shift slow at sign-off
     - 0
     - 0 routing violations, sign-off DRC passed; 1 antenna net (325 against 200)
     - 71,678, 1.12 mm2; 57.6% placed
   * - r11
     - 255c48d, flow 22dd9d6 (Metal4 tree, repair on the global route)
     - detailed route, interrupted
     - -0.175 at global route
     - -
     - +0.189 slow, +0.080 fast at global route
     - 0
     - -
     - as r10
   * - r12
     - 255c48d, flow 4427d13 (ECO on the routed database); second ECO round b3ef361
     - GDS of the first ECO round and sign-off; second ECO round
     - -0.827 at sign-off (first round); -0.792 after the second, flow extraction as sign-off extracts
     - -1.749 at sign-off; -1.471 after the second round
     - +0.145 slow, +0.030 fast at sign-off, both modes
     - 0
     - 0 routing violations; sign-off DRC, LVS, antenna and routing passed
     - 71,677 logic cells, 57.59% placed
   * - r13
     - 255c48d, flow 2a8d086 (fitted RC, stage margins, SRAM pin buffers); second ECO round conditional d6a7def
     - GDS after one ECO round (the second found nothing to repair), sign-off PASS
     - +0.050 at global route; -0.049 routed, extracted as sign-off extracts; +0.056 at sign-off
     - 0 at global route; -0.049 routed; 0 at sign-off
     - +0.158 slow, +0.044 fast at sign-off, both modes
     - 0
     - 0 routing violations; sign-off DRC (0), LVS, antenna and routing passed
     - 71,676 logic cells (sign-off's count), 1,463 SRAM pin buffers, 58.28% placed
   * - r14
     - 255c48d, flow d3396d5 (RC fitted on r13's arrivals, stage margins from r13), from an empty build folder
     - GDS after one ECO round (the second found nothing to repair), sign-off PASS, every own check PASS
     - +0.202 at global route; +0.006 routed, extracted as sign-off extracts; +0.034 at sign-off
     - 0 at global route, routed and at sign-off
     - +0.133 slow, +0.034 fast at sign-off, both modes
     - 0
     - 0 routing violations; sign-off DRC (0), LVS, antenna and routing passed
     - 71,676 logic cells (sign-off's count), 58.28% placed
   * - r15
     - release 1.1 as r14 (commit 3d18448, from an empty build folder); the tap rounding ECO on its final database
       (scripts of 28293a0)
     - release 1.1 again with r14's figures, sign-off PASS; the ECO to GDS, sign-off PASS on
       ``signoff/che_eco1.toml``, every own check PASS on both
     - +0.034 at sign-off on both; the ECO's own paths +0.09
     - 0 on both
     - +0.034 fast at sign-off on both
     - 0
     - 0 routing violations; sign-off DRC (0), LVS, antenna and routing passed on both
     - 71,441 logic cells on the ECO (397 added, 253 removed), 60.17% with the tree and repairs
   * - r16
     - commit 81b6320 in a clean clone; release 1.1's stages up to date by content from r15's build, the ECO stage
       run again
     - one ``make signoff`` to its end: sign-off PASS on ``signoff/che.toml`` and ``signoff/che_eco1.toml``, every
       own check PASS on both; the ECO's layout equal to r15's byte for byte
     - +0.034 at sign-off on both
     - 0 on both
     - +0.034 fast at sign-off on both
     - 0
     - 0 routing violations; sign-off DRC (0), LVS, antenna and routing passed on both
     - as r15
   * - r17
     - release 1.1 from an empty build folder at 72104bb, release 1.2's stage at bc7e875, release 1.3's stage
       (scheduler pick ECO) at cc8694e
     - sign-off PASS on ``signoff/che.toml``, ``che_eco1.toml`` and ``che_eco2.toml``, every own check PASS on all
       three, as separate commands; release 1.2's layout equal to r16's byte for byte
     - +0.034 at sign-off on all three
     - 0 on all three
     - +0.034 fast at sign-off on all three
     - 0
     - 0 routing violations; sign-off DRC (0), LVS, antenna and routing passed on all three
     - 71,504 logic cells on release 1.3 (340 added, 127 removed)

The bench figures of the frozen RTL come from the whole sign-off of run r14 (the RTL of commit 255c48d, as in r08
to r13): array hold 643 cycles, 112 users a slot, latency 1,155 cycles, C = 4, mutants 29 of 30 and 19 of 20,
coverage 99.6% of lines and branches.
