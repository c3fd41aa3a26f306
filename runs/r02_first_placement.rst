r02: first placement
====================

Global and detailed placement of the r01 netlist on the 54% outline, slow corner, 5% OCV, 0.26 ns uncertainty.

.. code-block:: text

   [INFO RSZ-0094] Found 286 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -12.611 |    -1380.1 |    -2409.6 |    286 | u_scheduler.lost_part_q\[3\]$_DFF_PN0_/D
   worst slack max -12.398
   tns max -2371.095

The worst paths were the scheduler's position-loss count and its picker, written as a ripple over the 128 users.
Repair cannot shorten a 128-stage chain. The scheduler was rewritten with a tree priority encoder, a registered
round-robin candidate, a one-hot pick, a separate table-read stage and a popcount spread over the cycles between
sample words (122 cycles apart), which is r03.

The same run showed 188 ns slews on the scan-enable net, which reaches all 10,813 scan flops: buffer_ports and
repair_design pass over a net under case analysis. The placement stage now buffers ``scan_en`` and ``test_mode``
explicitly and lifts their case analysis while repair_design runs.
