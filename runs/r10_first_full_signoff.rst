r10: first whole make signoff, frozen RTL to GDS
================================================

The frozen RTL (commit 255c48d) on the flow of commit 655716c: clock trunk and cell names apart, taps balanced on
the platform's clock wire estimate, electrical repair last after the tree. Built and judged by ``make signoff`` in
one run from an empty build folder (``-j 8`` for the sign-off command). Stage times on the build machine:

.. code-block:: text

   synth 128 s  floorplan 13 s  scan 4 s  pdn 15 s  global_place 527 s  place 218 s  stitch 82 s
   cts 297 s  global_route 318 s  route 3,984 s (detailed route 2,117 s, two antenna rounds)  gds 24 s
   sign-off command about 51 minutes

Flow figures (the flow's own extraction at nominal capacitance for the routed line):

.. code-block:: text

   clock tree     clk insertion 2.332 to 2.669 ns, spread 0.336 ns
   global route   clk spread 0.784 ns
   routed         setup slow WNS -0.579 ns, TNS -4.163 ns; hold slow +0.039 ns, fast -0.006 ns
                  clk insertion 1.842 to 2.479 ns, spread 0.637 ns

Sign-off results on the routed GDS, ``func`` and ``shift`` at every corner:

.. code-block:: text

   PASS  lock design bench coverage mutants size placement macros grid routing power (75.5 mW) ir gatesim
         rtl equiv structure drc (main rules) lvs parasitics clocks sdc corners goals record
   OPEN  crossings    one reset-synchronizer crossing not listed (the FIFO's write-side reset into clk)
   OPEN  antenna      one net, _013951_, Metal2 cumulative ratio 325 against 200
   OPEN  slack        setup func slow -1.222 ns, 123 endpoints: u_postproc.field_high_q[3] to
                      operand_q[1][13] through a sg13g2_buf_1 loaded with 318 fF (slew 2.0 ns);
                      hold shift -0.096 ns slow, -0.044 typ, -0.034 fast at scan_in[0]
   OPEN  electrical   42 slew, 37 capacitance and 1 fanout misses
   OPEN  constrained  scan_in and scan_out without input or output delay in func (false paths instead)
   OPEN  exceptions   the two false paths on the scan ports match no path in func
   verdict FAIL: the pending rows of run r09 that now passed count as misses too

Own checks: ``check-scan`` PASS (eight chains on the final netlist), ``check-reset`` PASS, ``check-cells`` PASS
(569,627 instances), ``check-floorplan`` PASS (57.60% placed), ``check-clock`` PASS on the clock tree database
(2.669 ns, 0.336 ns); the Makefile of that commit measured the clock on the tree's database, not the routed one.

Diagnosis.

- Sign-off reads setup 0.64 ns worse than the flow's extraction. Sign-off extracts with the kit's rules and the
  technology's cut resistances and scales capacitance by 1.12 at the slow corner; a script that does the same on
  this database read -1.222 ns, equal to sign-off. The worst paths run through cells that no repair sized after
  routing: the 318 fF buf_1 gives a 2.0 ns slew.
- The taps were still balanced on the platform's clock wire estimate, so the spread grew to 0.637 ns after
  routing.
- The scan ports carried false paths in ``func``, which sign-off reports as unconstrained ports and unused
  exceptions; ``shift`` hold at ``scan_in[0]`` had no repair, since ``func`` never timed that port.
- The antenna net kept its ratio through both rounds: repair_antennas judges nets on their global route and
  inserted nothing for it.

Changes that followed (flow of commit 22dd9d6 and the ECO stage after it): taps balanced on Metal4 wire RC, clock
nets routed on Metal4 and Metal5, repair of slews, setup and hold on the global route, budgets for the scan ports in
``func``, hold repair with the test inputs free, and an ECO stage on the routed database that extracts as sign-off
does, repairs, reroutes and places a diode beside every gate of a net that still breaks an antenna ratio.
