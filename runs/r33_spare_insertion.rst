r33: spare cells in the 800 MHz layouts
=======================================

Release 1.4 puts spare groups into release 1.3's routed slice and top (``make final-spare``). The plan, its reach and its figures are in *Paracas-TRR plan*, Spare cells. The stage (``flow/spare_insert.tcl``) opens the routed database, takes the fill out, creates each group's 12 spares and 2 tie cells at their planned places with every other cell held, ties every input, scan input, enable and flop clock to the group's own tie cells, marks the spares ``dont_touch``, routes only the tie nets, checks the router's rules, fills again, connects the supplies and saves the database, netlist, SPEF and GDS. The top starts from release 1.3's DEF read with the spare slice's abstract, and no top net broke a rule against the slice's new shapes at the start.

Plan
----

The group sites were first planned by the stage in a plan-only mode on release 1.3's databases, before any insertion. With late-change squares split only where a third of the logic cells belonged to the late-change units, 19 slice and 51 top groups were planned, and a late-change cell of the slice's list readers lay 29.7 um from its nearest site, over the 25 um that was then the late-change reach. The share was lowered to 10% (28 and 67 groups) and the late-change reach set to 30 um, 1.9% of the period in wire, which the plan derives. The goals in ``signoff/trr_slice_spare.toml`` and ``signoff/trr_spare.toml`` follow from those counts: 392 and 938 cells added, none moved, resized or removed, and at most four nets routed a group (112 and 268). They were written before the first insertion and committed with the stage (commit 0fbd65f), after a first trial of the slice's insertion that changed none of them.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - change
     - slice: nets rerouted (tie nets, others)
     - top: nets rerouted (tie nets, others)
     - result
   * - A1
     - 804137d
     - each group created at its site and legalized by the detailed placer with every other cell held
     - 94 (56, 38)
     - 312 (134, 178)
     - ``trr_slice_spare`` SIGNOFF PASS; ``trr_spare`` failed only the goal ``nets_rerouted`` (312, at most 268)
   * - A2
     - ffa8b84
     - each spare placed in the free sites within 5 um of its site that the fewest M2 wires cross, chosen on the start layout by ``scripts/spare_map.py sites``
     - 65 (56, 9)
     - 169 (134, 35)
     - SIGNOFF PASS for both, every goal met

In A1 every rerouted net that was not a tie net had wiring within 2 um of a spare: the detailed placer put spares under M2 wires, and the router moved those wires to reach the new pins. A2 reads the M2 shapes of the start layout and places each spare where the fewest of them pass, within a Manhattan distance of 5 um of its group's site (the window doubles, up to 40 um, where no site is free). A first version of A2 read each row's segments as if one row began at each height, which in the top's macro rows shifted the free sites and placed three groups 12 to 45 um from their sites, and ``make check-spares`` then failed the late-change reach (33.7 um). Joining the segments of each height fixed it before any sign-off run.

Results
-------

``make signoff-spare SIGNOFF_ARGS=--record`` at commit ffa8b84 gave SIGNOFF PASS for ``trr_slice_spare`` (29 checks) and ``trr_spare`` (31 checks, ``frozen``, ``goals``, ``faults`` and ``levels`` among them), and recorded their rows of ``runs/signoff.csv`` (commit 8a3d827). Its own checks then stopped on the scan shift check, which failed the 56 spare flops of each slice as scan flops on no chain. The check now passes a flop that lies on no chain only when every input, the clock included, is on a net that only a tie-low cell drives and its output is open, and ``tests/cases/scan_spare_clocked.v`` (a spare flop on ``clk``) fails it. With that change (commit fcfb792) ``make own-checks-spare`` passed:

.. code-block:: text

   scan: 8110 of 8166 scan flops lie on the 8 chains, 56 tied-off spare flops lie on none
   scan: 39620 of 39978 scan flops lie on the 40 chains, 358 tied-off spare flops lie on none
   scan: PASS  trr, every one of 40 chains shifts
   flat: PASS  SS func / SS shift / FF func / FF shift (setup SS +111.7 ps, hold FF +8.6 ps)
   targets: pass  block: 917 of 117712 cells SLVT (0.8%, limit 25%)
   utilization: pass  placed 53.0% is within 1.0 points of 52.0%
   route: PASS every long route keeps setup slack at reference wires, worst 206.5 ps (7 s)
   spare: pass  every logic cell within 50 um of each spare type, late-change cells within 30 um

.. list-table::
   :header-rows: 1

   * - figure
     - ``trr_slice_spare`` (release 1.3)
     - ``trr_spare`` (release 1.3)
   * - sign-off setup slack, SS func
     - +120.0 ps (+119.1)
     - +230.8 ps (+231.0)
   * - sign-off hold slack, FF / SS
     - +7.7 / +22.7 ps (+7.0 / +22.7)
     - +8.0 / +24.6 ps (+8.0 / +24.3)
   * - coupling estimate, setup SS func / shift
     - +16.1 / +6985.8 ps (+15.9 / +6985.6)
     - +20.5 / +282.3 ps (+20.5 / +282.5)
   * - coupling estimate, hold SS / FF, both modes
     - +14.3 / +3.3 ps (+14.2 / +3.2)
     - +4.4 / +3.0 ps (+4.4 / +3.0)
   * - cells added, moved, resized, removed
     - 392, 0, 0, 0
     - 938, 0, 0, 0
   * - nets rerouted
     - 65
     - 169
   * - routed cells
     - 23,339 (22,947)
     - 24,356 (23,418)
   * - routed utilization before fill
     - 55.5% (55.1%)
     - 69.4% with slices and macros (69.25%)
   * - power at TT, IR drop (estimates)
     - 22.9 mW, 0.25% (22.9 mW, 0.25%)
     - 111.3 mW, 1.30% (111.3 mW, 1.30%)
   * - farthest logic cell from a spare of each type, late-change cell
     - 34.8 to 37.0 um, 23.6 to 26.5 um
     - 38.3 to 40.1 um, 18.3 to 20.8 um

The coupling figures are the layout tool's estimate (``make crosstalk-spare``), which sign-off does not make. The spares' leakage (0.64 uW in a slice and 1.53 uW at the top, at TT) does not show in the power figure.

Not checked: the spare flops are not on the scan chains, so scan shift does not exercise them, and no bench test reaches the spares, whose outputs are open. The nets rerouted figure counts the tie nets as new nets.
