r16: hold repair and the top's cell count
=========================================

The routed top held 28,178 cells (run r11) against the specification's ceiling of 24,000, and the routed slice 24,806 cells at 56.4% against its 52% floorplan. Hold repair had inserted 4,941 cells at the top and 3,056 in the slice. Cell counts here leave out taps, fill, decap and macros, as the flow's stage summaries do.

Diagnosis
---------

One pass-through bit and one AXI read-data bit were timed for hold after the top's clock tree and before any repair, in the flow's session (both corners loaded, clocks propagated, constraints read with the tree marked as built) and in an OpenROAD session like sign-off's (one corner, the same constraints, placement parasitics). The port delays count from the register nearest the mean clock arrival, as they should. At FF in the OpenROAD session::

   m_axi_rdata[5] -> u_axi_read.rcap_data_q[5]
     input external delay at 232.3 ps, the early arrival of the reference u_ptr_cache.g_rsp_slot[1].data_q[100]
     capture clock at 277.3 ps (late), uncertainty 8.0 ps, hold time 5.2 ps, slack -43.8 ps

and at SS the reference arrives at 367.9 ps and the capture at 431.7 ps, slack -49.4 ps. The flow's session read -31.3 and -42.1 ps on the same placement, so the repair saw less than sign-off does, not more. Both registers sit near the mean of a tree balanced within about 25 ps; the gap of 45 ps at FF and 64 ps at SS comes from the 5% early and late derates on the whole 240 to 400 ps clock path, which the timer applies to the reference's clock path and to the capturing register's without any reconvergence credit between them. Every input port bit therefore needs 30 to 50 ps of delay at both corners, with the port's -min at the specification's 0.

What the repair then spent was larger than this need. Three causes were found in the logs:

- Hold repair used ``BUFx2`` (about 12 ps at FF), because the kit's delay cells fall under the flow's bar on narrow cells. Four to six buffers went on each bit.
- Hold repair on global routes padded every end that met the margin as well, against crosstalk. From a placement whose hold already met (WNS +0.001 ps), a margin of 10 ps and a margin of 0 both inserted about 2,400 cells; with only the missed ends padded it inserted 271 (from the same clock-tree database).
- The routed repair buffered 549 nets into and over the slices for sharper edges against crosstalk, and its hold repair padded as above (949 cells). Sign-off times no crosstalk, and no limit asks for either.

Fixes
-----

Hold repair now frees the HB delay cells for its own use, pads only the ends under the margin at every stage, and the router's crosstalk buffering of nets into and over hardened blocks is off. The margins (10 ps after the tree and on global routes, 5 ps after routing) are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top after the tree
     - top after global route
     - top routed
     - slice routed
   * - r11 (before)
     - 
     - 24,527 (2,263 hold)
     - 27,205 (2,678 hold)
     - 28,178
     - 24,806, 56.4%
   * - T0
     - delay cells freed everywhere
     - 25,552 (1,225 hold)
     - 28,046 (2,494 hold)
     - not routed
     - not run
   * - T1
     - delay cells for hold only, missed ends only before routing, new grid
     - 23,031 (1,060 hold)
     - 23,401 (365 hold)
     - 24,917 (949 hold, 567 design)
     - 22,857, 55.1%
   * - T2
     - also missed ends only after routing
     - 23,031
     - 23,401
     - 23,990 (24 hold, 568 design)
     - 22,857, 55.1%
   * - T3
     - T2 with placement's timing repair kept virtual
     - 22,666
     - 23,829
     - 24,732
     - 22,857
   * - T4
     - T2 with crosstalk buffering off
     - 22,921
     - 23,376
     - 23,383
     - 22,857, 55.1%
   * - T6
     - T4 with the pin table (run r17, commit b645014)
     - 22,795
     - 22,986
     - 23,003
     - 22,857, 55.1%

T3 was taken back: keeping the placer's buffering virtual moved the buffers to design repair and the hold repair, and the routed top grew. In the slice, the tree stage now inserts 1,445 hold cells where it inserted 3,056, and the routed slice holds 22,857 cells at 55.1%; its placed figure, which the floorplan's 52% governs, is 53.0%.

Timing of T6 in the flow (SS setup, FF hold): top +208.5 and +6.0 ps, slice +111.9 and +6.7 ps. Flat timing of both levels on T4 passes at SS and FF in both modes, with hold +4.4 ps at SS and +3.9 ps at FF.

The block now holds 4 x 22,857 + 23,003 = 114,431 routed cells, against the specification's 108,000 placed cells. Placed, after design repair and before the tree, it holds 4 x 20,774 + 20,897 = 103,993 (T6, counted the same way).

Not done in this run: the slice's chains were not reordered further, and the tree's skew bound (30 ps) and the 8 ps hold uncertainty were left as they are. The remaining 1,445 hold cells in the slice sit mostly on scan paths between clock leaves.
