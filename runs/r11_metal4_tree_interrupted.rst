r11: Metal4-balanced tree and repair on the global route (interrupted)
======================================================================

The frozen RTL on the flow of commit 22dd9d6, run by ``make signoff``. The machine was restarted while detailed
routing was in its third antenna round, so the run has no GDS and no sign-off; its build folder was lost with it.
Stage times: synth 117 s, floorplan 11 s, scan 2 s, pdn 15 s, global_place 458 s, place 212 s, stitch 67 s,
cts 300 s, global_route 664 s, detailed route 2,417 s before the antenna rounds.

.. code-block:: text

   clock tree                clk insertion 1.830 to 2.200 ns, spread 0.370 ns (r10: 0.336 on the old estimate)
   global route, unrepaired  setup slow -0.723 ns
   global route, repaired    setup slow -0.175 ns; hold slow +0.189 ns, fast +0.080 ns
                             clk insertion 1.726 to 2.050 ns, spread 0.324 ns (r09: 0.784)
   antenna rounds            28, then 2, then 1 nets; diodes inserted in each round

What it showed: balancing the taps on Metal4 wire RC keeps the spread at the global route near that after the tree,
and repair on the global route takes setup from -0.723 to -0.175 ns with hold met at both corners.
