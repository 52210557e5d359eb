r03: placed trial netlist of both levels
========================================

Both levels were taken through synthesis, floorplan, scan swap, global placement, scan stitching and detailed placement at full size. The slice is the one of run r02, and the top is placed with the slice's abstract and timing views written from the placed slice, one corner per session.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - utilization
     - WNS
     - hold WNS
   * - trr_slice
     - 20,707
     - 0.9%
     - 53.1%
     - +121.0 ps
     - +6.7 ps
   * - trr
     - 21,085
     - 2.4%
     - 69.3% (slices count as macros)
     - +125.8 ps
     - -9.6 ps

Placed timing is within the 5% target (no worse than -62 ps) at both levels. At the top, setup was +91.5 ps after scan stitching and +125.8 ps after detailed placement. The floorplan check passed 40 items at the slice and 38 at the top, among them the 2:1 die of 415.2 x 207.6 um, channels of 12.000, 12.000 and 11.952 um, macro orientations, the two pass-through regions of 320 flops each, and 8 chains at each level (chain 39 with the 133 ``pclk`` flops). The withdrawn-shape check found no ``fakeram_256x128`` in any synthesized or placed netlist.

The top holds 21,085 cells against the plan's 12,000 (the ceiling is 24,000). About 7,200 of them are registers: the pass-through (640), the cache tags (1,856), the fill buffer, the response queue, the R capture register and the skid buffers.

Not run: clock tree, hold repair, routing, extraction and sign-off timing. Hold is therefore still negative at the top.
