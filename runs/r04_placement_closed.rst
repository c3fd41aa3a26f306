r04: placement after the RTL fixes
==================================

The RTL with the fixes of r03, the flow of commit e77bba5. Synthesis gave 133,780 cells, of which 68,397 ABC buffers,
so 65,373 cells and 1,040,019 um2 with 11,042 flops.

.. code-block:: text

   floorplan: logic with scan                       1200296 um2
   floorplan: SRAMs                                 1444102 um2
   floorplan: core at 54%                        4897033 um2
   floorplan: core 2716.32 x 1810.62 um (4918223 um2, 53.77%)
   floorplan: logic column 1127.04 um wide, south band 567.00 um high
   [INFO RSZ-0094] Found 152 endpoints with setup violations.
   Design area 2819278 um^2 57% utilization.
   worst slack max 0.079
   tns max 0.000
   check_floorplan: PASS build/che/5_dpl.odb

Setup is met at placement in ``func`` at the slow corner with 5% OCV and 0.26 ns uncertainty, with ideal clocks.
The worst path now runs from the post-processor's row select to the history write data (0.092 ns): a register that
selects among 16 estimates drives about 200 loads through five levels of fanout buffers, which the fanout limit of
8 forces. Repair, sizing and buffering took the design area from 55% after global placement to 57%.

Not checked here: hold (the clock is ideal until the tree is built), the shift mode's slack (only its constraints are
checked in CI), and any routed or extracted figure.

Before and after the fixes:

.. list-table::
   :header-rows: 1

   * - run
     - cells without ABC buffers
     - core
     - WNS (ns)
     - TNS (ns)
   * - r03
     - 68,285
     - 2,727.36 x 1,818.18
     - -0.674
     - -30.93
   * - r04
     - 65,373
     - 2,716.32 x 1,810.62
     - +0.079
     - 0
