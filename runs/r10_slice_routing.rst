r10: slice from detailed placement to GDS
=========================================

The slice of run r02 was taken through the clock tree, global and detailed routing and fill to a GDS, with setup and hold repaired at SS and FF after the tree and again on the global routes. Two faults of the placed slice decided the run: the scan chains cost thousands of hold buffers, and the fence of the parameter buffer crowded the routing at its top edge.

Hold on the scan chains
-----------------------

The first tree had 456 buffers of ``BUFx12f``, a latency of 217 to 273 ps at SS and 56 ps of skew. Hold repair then found 5,350 endpoints within its 10 ps margin, 4,535 of them scan inputs, and stopped at its buffer limit::

   [INFO RSZ-0046] Found 5350 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4582 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4582 buffers

The chains were stitched by location before the tree existed, so consecutive flops often sat on different leaves, and a direct ``QN`` to ``SI`` wire cannot cover 20 to 50 ps of skew at FF. After the tree, each chain is now ordered by clock leaf (``order_chains_by_clock`` in ``flow/scan.tcl``). A chain keeps its flops and its ports, and the flops of one leaf follow each other in the order of their mean place in the old chain. On the first floorplan this cut the steps between leaves from 6,035 to 720 and the hold buffers to 2,110. The final floorplan below places the parameter buffer differently and needs 3,056.

Congestion at the fence
-----------------------

With the whole parameter buffer fenced into the centre column below y = 48 um, global routing overflowed by 5,826 tracks on 3,639 gcell edges, all of it in a band from y = 35 to 50 um across the column::

   [WARNING GRT-1285] 2096 nets must cross the edge of the area from (16.0, 0.0) to (75.8, 42.2) um, but at these settings the router counts 1887 tracks across it

Of the 2,193 nets that crossed y = 45 um in the column, 1,516 joined cells inside the fence to cells just above it. The fence is closed to every other cell, so both ends packed against its top edge. Raised to 84 um, the fence moved the hot spot to y = 82 um with the same overflow. The fence now holds only the read side (read capture, bank join, response and request queue, 544 cells) in the lowest 24 um, next to the raster pins, and the write staging is placed freely. Routing capacity is held back by a fifth on M2 to M5 instead of a quarter.

Spacing between stacked macros
------------------------------

Detailed routing then left two M4 spacing markers, one in each bank, where a wire to the low macro's top pins passed the edge of the high macro at y = 42.0 um. The high macros now stand 0.48 um (ten M4 tracks) above the low ones.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - first try
     - final
   * - hold buffers after the tree
     - 4,582
     - 3,056
   * - chain steps between clock leaves
     - 6,035
     - 986 (5,679 before ordering)
   * - global route overflow
     - 5,826 tracks on 3,639 edges
     - 0 (14 edges over the adjusted capacity by 14 tracks, all with free tracks)
   * - detailed route markers
     - 2
     - 0
   * - cells (without taps and fillers)
     - 25,745 after the tree
     - 24,393 after the tree, 24,806 routed
   * - setup WNS, SS / FF (flow, extracted)
     -
     - +118.5 / +286.7 ps
   * - hold WNS, SS / FF (flow, extracted)
     -
     - +28.2 / +9.6 ps

Sign-off read +124.6 ps of setup and +8.1 ps of hold on the final layout (run r12). The flow's own slack after routing is that of a session holding the extraction for timing; an extraction that is not handed to the timer leaves the wires out, and read 16 ps of hold short at an SRAM address pin in a first check of the final database.

On four cores the tree took 7 s, global routing with its repair 6 s, detailed routing with its repair 10 s, fill and the final views 5 s, the GDS merge 9 s and the three timing views 24 s. Not checked in this run: flat timing of the slice inside the top.
