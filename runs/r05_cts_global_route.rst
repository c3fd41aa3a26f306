r05: scan stitching, clock tree and global route (failed)
=========================================================

The first pass of the stages after placement, on the r03 placement (WNS -0.674 ns), with the scripts of the commit
that adds this record: ``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and ``flow/global_route.tcl``.

Scan. 10,409 ``clk`` flops and 608 ``clk_sample`` flops, found by tracing each clock pin through the gates and
buffers to its port. Chains 0 to 6 hold 1,487 flops each in equal strips from west to east, up one half of the strip
and down the other, so both ends sit near the south pins; chain 7 holds the ``clk_sample`` flops. No chain ends on a
synchronizer's first stage. Each chain was traced on the database to its own ``scan_out``; no shift simulation has
been run yet.

Clock tree, slow corner:

.. code-block:: text

   setup  WNS -0.375 ns  TNS -3.285 ns   (placement -0.674, -0.920 right after the tree)
   hold   WNS -0.170 ns  TNS -1.691 ns   (SRAM inputs, e.g. u_hist1/A_DIN[50]); fast corner +0.007 ns
   clk    insertion 4.00 to 4.85 ns over 10,419 sinks with the SRAM clock pins, spread 0.85 ns
   clk_sample insertion 1.62 to 1.66 ns

Both clock targets are missed (3.0 ns and 0.6 ns). The stock tree builder made a register tree 17 to 18 buffers deep
with a buffer every 100 um, and padded the gated branches to balance them; the SRAM pins arrive at 4.39 to 4.85 ns.
The plan's trunk from the southwest pin, with fewer and stronger levels, has not been built yet. Hold repair added
728 buffers and stopped with RSZ-0064.

Global route ran its 50 congestion iterations in about 44 minutes and stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Report file.
   overflow: Metal2 3,563  Metal3 2,424  Metal4 6,958  Metal5 583  (13,528 gcells)

Diagnosis. 12,243 of the overflowing gcells have no capacity at all, and 10,061 of the overflow is vertical, over the
SRAM field (x 1,158 to 2,747 um, y 800 to 1,500 um). The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally,
so nothing can cross a row of SRAMs vertically except in the 20 um gap between the two columns and at the die edge.
Every net between the south band, channel C2 and channel C4 therefore has to reach a channel's open west end. The
floorplan, not routing effort, is at fault: the next floorplan needs vertical corridors (a wide gap between the
columns, or SRAM rows that leave the channels open in the middle) and logic placed so that few nets cross the rows.
That changes the plan's floorplan, which then goes through the same review.

Not reached: detailed routing, fill, GDS, extraction and every routed figure.
