r34: metal-only change trial on the top with spares
===================================================

The metal-only change stage (``flow/spare_change.tcl``, ``make metal-change-trial``) opens a routed database with spares and reads a change file of edits: ``cut INSTANCE PIN``, ``connect INSTANCE PIN NET`` (a new net is created) and ``allow cell INSTANCE`` or ``allow clock NET`` for a pin that is not a spare's or a net that carries a clock. It refuses an edit that the change does not allow, a second driver on a net, an input left open and a net left with loads and no driver. It takes the wires off every net whose pins changed, routes only those nets, checks the router's rules, compares every cell and fill cell with the start and stops on any difference, then saves the database, the netlist and the SPEF. The spares' ``dont_touch`` is lifted for each edit and set again.

The trial put an inverter pair into one net of ``trr_spare`` as built at commit f2dfecd, the layout of release 1.4 (``make metal-change-trial``). Net ``_10471_`` (OR2x4 ``_18763_`` to six gates) is plain logic, neither clock, reset nor scan, and its load ``_23486_/C`` lies 6.5 um from group 036. The change cut ``spare_036_inv0/A`` and ``spare_036_inv1/A`` from their tie net and ``_23486_/C`` from its net, and chained the load through the pair (``tests/metal_change/inverter_pair.change``). The function is kept. The trial is not released.

.. code-block:: text

   change: 8 edits, 1 cells and 0 clock nets allowed beyond the spares
   change: 4 nets routed: _10471_ metal_10471_inverted metal_10471_restored spare_036_low_logic
   change: cells added 0, removed 0, resized 0, moved 0
   change: _23486_/C setup at slow 508.2 -> 478.9 ps, hold at fast 180.4 -> 192.2 ps
   change: 8 edits, 4 nets routed, 0 rule violations

.. list-table::
   :header-rows: 1

   * - figure
     - start (``trr_spare``)
     - after the change
   * - setup WNS at SS / FF (stage timing)
     - +214.5 / +398.8 ps
     - +214.5 / +398.8 ps
   * - hold WNS at SS / FF (stage timing)
     - +25.3 / +8.6 ps
     - +25.3 / +8.6 ps
   * - through ``_23486_/C``: setup at SS, hold at FF
     - +508.2, +180.4 ps
     - +478.9, +192.2 ps
   * - router violations
     -
     - 0
   * - stage run time
     -
     - 15 s

Sign-off's ``frozen`` check ran alone on the result under a scratch configuration, ``tests/metal_change/trr_spare_metal.toml``, with ``keep = ["base_layers", "logic"]`` and the layers V7 to M9 against ``trr_spare``'s final DEF (``signoff run tests/metal_change/trr_spare_metal.toml --only frozen --out build/metal_trial/signoff``, 61 s):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 61 s
           pass base_layers: 0 changes
           pass logic: 0 changes
           pass layer/V7: 0 changes
           pass layer/M8: 0 changes
           pass layer/V8: 0 changes
           pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
   SIGNOFF PARTIAL trr_spare_metal (not signed off): 1 passed

The fifth rerouted net is a neighbour whose wires the router moved. The same change on the first insertion's layout (run r33, attempt A1) gave the same result, with ``net6754`` as the moved neighbour, and there the components and special nets of the start and result DEFs were compared and found identical.

The checks were also seen to fail on bad inputs, in scratch runs on the first insertion's layout that are not kept. A change with one inverter of the pair made ``frozen`` fail on ``logic`` (``u_axi_read.g_vreq[3].u_vreq_skid.spare_valid_q``: its logic differs), and the trial's DEF with one filler swapped for another made it fail on ``base_layers``. The stage refused a non-spare pin without ``allow``, the clock pin of a design flop on ``clknet_leaf_42_clk``, a spare output onto the already driven ``_10471_`` and an input left open, and wrote no result for any of them.

Not run on the trial: every sign-off check but ``frozen`` (routing, antenna, DRC, LVS, timing, equivalence), the GDS, the spare map and the stage on the slice.
