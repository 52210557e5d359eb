r01: sizing OUTSTANDING from the first synthesis
=================================================

The specification plans 24,000 cells a slice and lets ``OUTSTANDING`` (vertex reads in flight a slice) lie between 8 and 32. The first synthesis of ``trr_slice`` at SS with LVT cells gave the counts below, before scan and repair.

.. list-table::
   :header-rows: 1

   * - OUTSTANDING
     - cells after synthesis
     - registers
   * - 8
     - 17,117
     - 6,926
   * - 16
     - 17,865
     - 7,322
   * - 32
     - 19,562
     - 8,110

The counts come from a synthesis with the same libraries as the flow but without the flow's register policy. The flow's own synthesis at 16 gave 17,686 cells, and the slice placed at 19,162 cells (run r01 in the table). Each step of 16 reads adds about 1,700 cells, mostly the per-read tracking table, so no legal value reaches 24,000. The count comes nearest at 32, which is therefore the value in ``trr_slice``. The flow's synthesis at 32 gave 19,230 cells and placement 20,707 (run r02), with a slice core of 91.9 x 146.3 um at 52% utilization.

The plan's estimate of 24,000 cells assumed about 0.14 um2 a cell after scan and repair. The slice after scan swap averages 0.21 um2 a cell (4,120.8 um2 for 19,226 cells), so the core is larger than the plan's 87 x 136 um although the count is lower. The die grows with it, to 415.2 x 207.6 um.

Not checked in this run: clock tree, hold repair and routing, which add cells.
