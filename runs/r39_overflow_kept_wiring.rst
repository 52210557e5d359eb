r39: release 1.5 again, keeping the touched nets' wiring
=========================================================

Release 1.5's first layout (run r36) routed each touched net again whole, and the router moved 39 neighbours, so sign-off counted 66 rerouted nets against the goal's 34 and three endpoints away from the change moved by up to -3.2 ps. This run keeps each touched net's wiring, takes off only the stubs that served pins leaving a net, and joins each new pin by a branch. Gates, spares, change file, limits, ``[frozen]`` keep list, crossing and goals are those of run r36. The method is in *Paracas-TRR plan*, Metal change of release 1.5. Layout figures come from ``make final-overflow`` at four threads, comparisons from ``make compare-routes-overflow`` (``scripts/route_shapes.py``), and the sign-off from ``make signoff-overflow SIGNOFF_ARGS=--record`` at commit 0b69549, with the row committed in e685e4d.

Trial and attempts
------------------

Sign-off counts all 27 touched nets as rerouted whatever the method, so the goal leaves room for 7 neighbours. The comparison below is by shape against release 1.4's DEF.

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - neighbours moved
     - changed layers
     - result
   * - 4 (run r36)
     - whole-net reroute (``ROUTE_METHOD=whole``)
     - 39
     - M1 to M7, V1 to V6
     - 66 rerouted by sign-off, rebuilt here as the comparison's first bad input
   * - trial
     - stubs taken off, kept wiring left to the router's incremental route (``ROUTE_METHOD=keep``)
     - 20
     - M1 to M7, V1 to V6
     - the router routed ``_07123_`` (61 start shapes gone) and ``eco_14028`` (25) again whole, cut into ``eco_14364``, ``net10242`` and ``spare_011_low_flop``, and grew three stubs again; not taken further
   * - 5
     - splice: branches on M2 to M4 in a scratch layout with every other wire held (``ROUTE_METHOD=splice``)
     - 0
     - M1 to M4, V1 to V3
     - no violation; ``lvs`` passed, the ``routing`` run stopped in favour of attempt 6; 309 net and layer pairs and 288.7 um of new wire within one track of other nets, the longest 12.9 um beside ``net5223`` and 11.2 um beside the clock trunk ``clknet_3_0_0_clk``
   * - 6
     - as 5, each new wire asking for twice the spacing
     - 0
     - M1 to M4, V1 to V3
     - 149 pairs and 47.9 um within one track, the longest 4.7 um (``clknet_leaf_65_clk``); ``routing``, ``lvs`` and ``frozen`` passed, ``nets_rerouted`` 27; the first recorded sign-off failed ``parasitics``
   * - 6, released
     - as 6, with each kept wire cut where a branch joins it and doubled branch wires dropped
     - 0
     - M1 to M4, V1 to V3
     - ``parasitics``, ``routing``, ``lvs`` and ``frozen`` passed before the recorded sign-off below

The first recorded sign-off of attempt 6 read ``clknet_leaf_46_clk`` and ``eco_14364`` as partly open: the extraction builds each net's resistance network from segment ends and vias, and those two branches landed in the middle of a kept wire. Cutting the kept wires at the joins alone then opened ``net99`` as well, because its branch ran on top of a kept wire and made a loop. The splice now cuts at joins and drops branch wires that lie on kept wiring (five nets), and ``--only parasitics`` passed. That run was stopped before its end and recorded nothing.

The scratch layout reports about 260 violations of its own. They come from the staying pins that it takes off each branch net, whose held wiring it then reads as touching pins of no net, and none is in the joined layout, where the router's rule check finds 0.

.. code-block:: text

   route_shapes: touched nets 19, new nets 8, moved neighbours 0 (at most 7)
   route_shapes: changed layers: M1 V1 M2 V2 M3 V3 M4
   route_shapes: PASS  every start shape of the touched nets kept but the plan's stubs
   route compare: build/trr_error_overflow/whole/final.def fails the comparison, as it must
   missing wire: took 'NEW M6 ( 104892 171728 ) ( 107436 * )' off net99
   route compare: build/trr_error_overflow/final/missing_wire.def fails the comparison, as it must
   mask list: 6 layers differ: M2 V1 V2 M3 V3 M4

Clock leaf
----------

``clknet_leaf_46_clk`` keeps its 152 shapes and gains a 14.1 um branch to ``spare_011_flop0``. The layout tool's timing at FF with extracted parasitics (``make leaf-sinks-overflow``) gives its 26 other sinks a clock arrival later by 0.4 to 1.3 ps and a worst hold of +16.04 ps (+16.11 ps before). The table gives the five sinks with the least hold and the two whose hold moved most.

.. list-table::
   :header-rows: 1

   * - sink
     - arrival before, after (ps)
     - hold at FF before, after (ps)
   * - ``u_axi_read.error_addr_q[34]``
     - 229.43, 229.87
     - +16.11, +16.04
   * - ``u_walker.tiles_done_q[0]``
     - 231.65, 232.78
     - +16.79, +16.74
   * - ``u_ptr_cache.fill_err_valid_q``
     - 231.67, 232.80
     - +17.11, +17.07
   * - ``u_axi_read.err_valid_q[4]``
     - 231.50, 232.59
     - +19.09, +19.02
   * - ``u_walker.done_low_q[1]``
     - 229.48, 229.92
     - +23.20, +23.13
   * - ``u_axi_read.error_addr_q[1]`` (its SI now comes from the new flop)
     - 231.68, 232.93
     - +43.75, +51.41
   * - ``u_axi_read.err_addr_q[121]``
     - 231.24, 232.20
     - +39.30, +37.87

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  frozen       18 of 18 items passed, 125 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  routing      6 of 6 items passed, 917 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 280 s
   SIGNOFF PASS trr_error_overflow: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` now holds V4 to M9 as well as base layers, placement, ports, pins, pin order, outline and clock tree, and ``goals`` reads 27 rerouted nets, the 27 that the change touches. The two rows of ``signoff/pending`` are gone. Every own check passed after the sign-off (``make own-checks-overflow``), the wiring comparison with its two bad inputs and the clock leaf's list among them.

.. code-block:: text

   slacks: setup SS: worst 230.8 -> 230.8 ps; 17348 endpoints through no rerouted net, largest shift -1.1 ps (u_axi_read.err_addr_q[53]$_DFF_P_/SI)
   slacks: hold FF: worst 8.0 -> 8.0 ps; 17348 endpoints through no rerouted net, largest shift -0.6 ps (u_passthru.stage1_q[99]$_DFF_P_/D)
   slacks: PASS  every endpoint through no rerouted net is within 2 ps of the start

The worst endpoint through a changed net is ``error_count_q[13]`` at +331.0 ps setup (+337.1 before), through the carry taps, and ``error_addr_q[34]``'s SI at +15.7 ps hold (+15.8 before), a sink of the clock leaf. The beside list predicted shifts of well under 1 ps; the largest off the rerouted nets is -1.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r35)
     - release 1.5, whole-net layout (r36)
     - release 1.5, kept wiring (this run)
   * - sign-off setup SS, hold FF
     - +230.8, +8.0 ps
     - +230.8, +8.0 ps
     - +230.8, +8.0 ps
   * - nets rerouted by sign-off (goal at most 34)
     -
     - 66
     - 27
   * - neighbours moved
     -
     - 39
     - 0
   * - changed masks in the GDS
     -
     - 12: V1 to V6, M2 to M7
     - 6: V1 to V3, M2 to M4
   * - clock leaf's other sinks, worst hold at FF (layout tool)
     - +16.11 ps
     - +16.08 ps
     - +16.04 ps
   * - endpoints off the rerouted nets, largest shift
     -
     - -3.2 ps, 3 over 2 ps
     - -1.1 ps setup, -0.6 ps hold
   * - coupling estimate, setup SS func / shift
     - +20.5 / +282.3 ps
     - +20.5 / +282.2 ps
     - +20.5 / +274.8 ps
   * - coupling estimate, hold SS / FF
     - +4.4 / +3.0 ps
     - +4.5 / +3.0 ps
     - +4.3 / +3.0 ps
   * - flat timing, setup SS / hold FF
     - +111.7 / +8.6 ps
     - +111.7 / +8.5 ps
     - +111.7 / +8.4 ps
   * - wire length
     -
     - 589,424 um
     - 589,533 um

The coupling estimate is ``make crosstalk-overflow`` on this layout. Its shift setup at SS falls by 7.4 ps to +274.8 ps, on the bounded crossing from ``stat_index_q[2]`` to the error capture, through ``eco_14366``, which gains the AO21's input and its branch. ``make views-overflow check-views-overflow`` wrote release 1.5's views again and read them back with the marked spare map and the new mask list.

Not checked here: the scratch layout's own violations are read only as described above, and the splice's cut and drop were judged by sign-off's extraction, not by a check of the project's own.
