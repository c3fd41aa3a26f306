r03: placement with the tree scheduler
======================================

The RTL of commit f08dda1 (scheduler rewritten after r02), synthesized to 141,217 cells, of which 72,932 ABC
buffers that the floorplan removes, so 68,285 cells and 1,071,839 um2. The floorplan made a 2,727.36 x 1,818.18 um
core (53.96%), and detailed placement ended at 57.7% utilization.

.. code-block:: text

   worst slack max -0.674
   tns max -30.933

About 164 endpoints failed, all on paths that the RTL had to shorten:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``u_regs``: captured AXI address, decode and the wide read multiplexer into the read-data register, in one cycle
     - -0.67
   * - ``u_combiner``: symbol index, pilot select and accumulate into the pilot sums (high fanout)
     - -0.57
   * - ``u_tap_out``: FIFO read pointer and the 18-entry read multiplexer into the tap port registers
     - -0.49
   * - ``tap_ready`` through logic before the port registers, against 8.51 - 3.8 - 0.26 = 4.45 ns
     - -0.49
   * - ``u_postproc`` noise floor into the tap output FIFO, across the die
     - -0.48
   * - ``u_context``: restore state into the valid flags
     - -0.41
   * - ``u_scheduler``: table write enable into the pending set
     - -0.33

The fixes, in r04. The register slave decodes the address as it is captured into a one-hot select, gathers the
selected register into three words (pilots, weights, the rest) as OR trees every cycle, and writes the register file
from a registered strobe in the cycle after the access is taken, still before its response; the ports see the same
handshakes and no exception was added. The combiner's pilot selection and the context and scheduler enables were
split by a register. The tap output FIFO shrank to nine beats (one packet, which the post-processor's pass rule
guarantees room for) with one-hot pointers, a register stage carries every beat from the post-processor into it,
and a spare register holds the beat read during a stall, so ``tap_ready`` only drives the load of the port registers,
which choose between registered beats.
