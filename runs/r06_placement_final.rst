r06: placement of commit 7735491
================================

The RTL after the second round of path splitting (combiner and post-processor one-hot selects, the scheduler's
word strobe moved behind its comparators, the slave's read words and delayed register writes), with the flow of
the same commit. Synthesis gave 134,223 cells, of which 68,676 ABC buffers, so 65,547 cells and 1,039,187 um2
with 11,068 flops.

.. code-block:: text

   floorplan: logic with scan                       1199841 um2
   floorplan: SRAMs                                 1444102 um2
   floorplan: core 2710.56 x 1806.84 um (4897548 um2, 53.99%)
   floorplan: logic column 1121.28 um wide, south band 563.22 um high
   Design area 2820548 um^2 58% utilization.
   worst slack max 0.054
   tns max 0.000
   check_floorplan: PASS build/che/5_dpl.odb

Setup is met at placement with ideal clocks, as in r04. Most repaired paths end at about zero slack because
``repair_timing`` runs with no setup margin, so the figure does not show the margin that the RTL changes bought: at
unit level the slave's read path went from 3.96 to 2.05 ns and the scheduler's count stage from 4.55 to 4.09 ns. The
scheduler's completion match is the path with the least room left in the RTL: the sample buffer's 10-bit word phase
reaches 128 comparators spread over about 0.95 x 0.6 mm through two buffer trees of about 6.4 ns. Copies of the
phase at the source, or a stage of setup margin in the flow, are the next steps there.

r04's figures came from a working tree whose post-processor differed from the commit that recorded it; this run is
on a committed state throughout.
