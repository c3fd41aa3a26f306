r01: first synthesis
====================

The first synthesis of the whole RTL (C = 4, all ten SRAMs, 16 lanes, 128 users), run before the RTL was first
committed, with the flow's delay-mapping ABC script.

.. code-block:: text

   147525 1.68E+06 cells
    73543 5.34E+05   sg13g2_buf_1
    10813  5.3E+05   sg13g2_dfrbpq_1
   Chip area for module '\che': 1676717.204401
     of which used for sequential elements: 529715.894400 (31.59%)

Half of the cells are ABC's own ``buffer -c`` buffers, which the floorplan stage removes before placement, since
the placer sizes and buffers with wire loads it knows. Without them the netlist holds about 71,000 cells, 2.3 times
the 31,000 of the first plan and within the size check's 1.5 x 62,000. The flops alone are 10,813: the 128-entry
user table (enable, phase and slot index, 1,920 flops), the pilot, weight and counter registers, the combiner's
rotating estimate registers, the post-processor's estimate and packet buffer, and the tap and crossing FIFOs.

We kept C at 4 and took the count as it came; the floorplan computes the outline from it.
