r30: crosstalk repair of the 800 MHz layouts
=============================================

The repair (``flow/crosstalk_repair.tcl``, ``make final-si``) opens a routed database, extracts it, and times it with the layout tool's coupling terms alone, as the estimate of run r29 does. It then works each class of run r29 where it arises:

- Hold whose delay is mostly wire: a delay cell (HB1xp67 to HB4xp67, one size up for each 12 ps of need) goes in front of the capture pin and is placed beside it, so that the added delay comes from a cell and not from the coupled wire. An end gets one only where setup keeps 60 ps after it.
- Weak driver on a long late net: on each setup path under 5 ps with coupling, a driver of a net longer than 30 um is swapped in place for a stronger cell of the same function, or, where none exists (scan flops, full adders, AO32x2, AO221x2), gets a BUFx4f buffer at its output.
- Clock nets and the cells that drive them are left out.

The new and resized cells are legalized with every other cell held in place, only their nets lose their wires and are routed again, and the round is timed again, up to three rounds a mode. The functional mode is repaired first, then the shift mode from that result, which also fills and writes the final views. A top starts from its DEF read with the repaired slice's abstract and first routes again any net that breaks a rule against the slice's new edge shapes. No budget, uncertainty or derate was changed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - change
     - slice: cells added, resized; hold FF with coupling
     - top: cells added, resized; setup SS, hold SS, hold FF with coupling
     - result
   * - T0
     - (trial, not committed)
     - first version of the script, on the released slice views
     - 61, 0; +0.2 ps
     - 207, 5; +20.5, +6.1, +0.3 ps
     - targets met; the goals were written after this trial (run r29)
   * - A1
     - 5451623
     - the same, built by ``make final-si`` with the repaired slice's views
     - 61, 0; +0.2 ps
     - 207, 5; +20.5, +6.1, +0.3 ps
     - ``trr_slice_si`` SIGNOFF PASS; ``trr_si`` failed LVS on one short
   * - A2
     - fdd49b9
     - top read from DEF with the repaired slice's abstract; nets that break a rule are routed again first
     - 61, 0; +0.2 ps
     - 205, 5; +20.5, +2.1, +0.3 ps
     - not signed off: the end search was found to miss its own targets
   * - A3
     - 32651a3
     - the end search takes its targets in ps
     - 90, 0; +3.2 ps
     - 283, 5; +20.5, +4.4, +3.0 ps
     - the release candidate

A1's sign-off of ``trr_si`` failed one LVS item:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 478 s
           fail shorts: 1 shorts: net4492 to the inside of u_slice2

``net4492`` is a top net that the repair did not touch; it ends on ``u_slice2/tile_index[9]``. The slice's repair had routed its own ``net1141`` (the input buffer of a tile port to its registers) again on M5 at x = 62.46 um up to 0.26 um below the slice's north edge, the track on which the top drops onto that pin 0.42 um inside the slice. The top had been routed against the released slice's abstract, which showed nothing there. A2 reads release 1.1's DEF with the repaired slice's abstract, and the router's rule check then finds the same short (``Short, srcs: net:net4492 inst:u_slice2`` on M5), routes ``net4492`` again and finds no violation left. The stage now stops on any rule violation after that step or after fill. In A3 the slice's changed routes no longer meet any top net at the edge, so the check finds none.

In A1 and A2 the search for ends under the targets passed the target through a second conversion to seconds, so the repair worked on ends under 0 ps and not under its 3 ps hold and 5 ps setup targets, and hold with coupling stayed at +0.2 and +0.3 ps. A3 reads the targets as set.

Figures of A3
-------------

Coupling estimate of the layout tool (``make crosstalk-start crosstalk-si``), in ps:

.. list-table::
   :header-rows: 1

   * - layout
     - mode
     - setup SS, without / with
     - hold SS, without / with
     - hold FF, without / with
   * - slice, released
     - func and shift
     - +111.9 / +18.2 (shift +7063.8 / +6985.5)
     - +21.0 / -15.9
     - +6.7 / -18.4
   * - slice, repaired
     - func and shift
     - +111.9 / +15.9 (shift +7063.7 / +6985.6)
     - +23.9 / +14.2
     - +8.6 / +3.2
   * - top, release 1.1
     - func / shift
     - +208.8 / -16.8, +503.6 / +282.3
     - +11.9 / -21.4
     - +5.1 / -18.7
   * - top, repaired
     - func / shift
     - +214.8 / +20.5, +503.8 / +282.5
     - +25.2 / +4.4
     - +8.6 / +3.0

Hold is the same in both modes at both levels, because the shift constraints time the same capture ends. The slice's setup with coupling drops by 2.3 ps and stays above the 5 ps target, so the slice gets no driver change. Its cause was not traced.

Cells and nets by class:

.. list-table::
   :header-rows: 1

   * - class
     - slice
     - top
   * - hold mostly in wire: port and pass-through registers
     - 35 delay cells (34 tile registers, 1 request port)
     - 202 delay cells (pass-through stage 1)
   * - hold into macros through logic on long wires
     - 21 delay cells (bank address and enable pins)
     - 20 delay cells (cache macro pins)
   * - hold at other registers and scan inputs
     - 34 delay cells (request entries, free-slot, tag and list registers, scan inputs)
     - 55 delay cells (``base_q``, job skid, cache tag words, scan inputs, ``u_clk_reset_sync.stage2`` reset pin)
   * - weak driver on a long late net
     - none
     - 5 cells resized (INVx1 to INVx2, INVx3 to INVx4, OR2x2 to OR2x4, OR2x4 to OR2x6, OA331x1 to OA331x2), 6 buffers added
   * - top nets that met the slice's new edge shapes
     - 
     - none in A3 (``net4492`` in A2)
   * - nets whose wires the repair removed and routed again
     - 152
     - 567 in func, 2 in shift

Delay cells: 69 HB1xp67 and 21 HB2xp67 in the slice, 167 HB1xp67, 109 HB2xp67 and 1 HB3xp67 at the top. Four of the top's resized cells (``_18758_``, ``_18762_``, ``_21741_``, ``_24085_``) were moved by legalization, since their larger sizes did not fit in place. ``make frozen-except-si`` writes them under ``except`` of ``signoff/trr_si.toml``; the slice's list is empty. No start cell was removed, and no clock net or clock cell changed.

Left open
---------

- The delay cell on the reset pin of ``u_clk_reset_sync.stage2`` repairs a removal check under coupling. It delays that register's asynchronous reset by one cell, which the reset's two-stage release does not notice, but it is the only change on a reset path.
- The estimate charges a net its whole coupling without naming the aggressor, so the class "long parallel run beside a same-direction aggressor" cannot be told apart from a weak driver on a long net. No net got a non-default rule, because the driver changes met the setup target.
- Hold with coupling ends at +3.2 ps in the slice and +3.0 ps at the top, the repair's 3 ps target. These are the layout tool's figures; sign-off does not time crosstalk.
