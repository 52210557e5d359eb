r36: release 1.5, the overflow flag as a metal-only change
==========================================================

Release 1.5 adds ``ERROR_ADDR_HI[30]`` (``overflow``) and ID 0x54525203 to release 1.4's routed top by wiring alone. The RTL and bench changes are ``metal/01_overflow_rtl.patch`` and ``metal/02_overflow_tb.patch`` on release 1.4's sources, and the layout change is ``flow/trr_error_overflow/overflow.change`` applied by ``flow/spare_change.tcl`` to ``build/trr_spare/final`` (``make final-overflow``). The plan, with the gates, spares, clock leaf, scan link and routes, is in *Paracas-TRR plan*, Metal change of release 1.5. Figures below come from ``make signoff-overflow SIGNOFF_ARGS=--record`` at commit cfeddcb, at four threads, and the slack comparison from commit 4c1564d.

Attempts
--------

Each attempt used the same gates and spares and routed the 27 touched nets with no router violation and no cell added, moved, resized or removed. The stage's own timing stayed at setup +214.5 ps (SS) and hold +8.6 ps (FF) before and after in every attempt.

.. list-table::
   :header-rows: 1

   * - attempt
     - change to the previous
     - nets rerouted or new
     - result
   * - 1
     - not-in-reset from ``eco_07969``, full layer range
     - 91 (DEF comparison)
     - routed in 30 s
   * - 2
     - the router's layer range set to M2-M6 for the change
     - none
     - stopped after 13 min with 161,078 violations: the range applies to every net, so every existing M7 wire became illegal
   * - 3
     - not-in-reset from ``net7335``, M7 to M9 taken out of the incremental global route's capacity
     - 71 (sign-off), 72 (DEF comparison)
     - sign-off: every check passed but ``goals``; the router still used M7 for five nets
   * - 4, released
     - that capacity left in
     - 66 (sign-off), 67 (DEF comparison)
     - sign-off: every check passed but ``goals``

The goal of at most 34 rerouted nets (27 touched and 7 neighbours) was committed before the first sign-off run and is missed by all attempts: the stage routes each touched net again whole, and the detailed router moves about 40 neighbours around the new pins and along the 56.5 um route from group 17. The miss stands in ``signoff/pending`` with its figure.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  frozen       12 of 12 items passed, 131 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  faults       2 of 2 items passed, 225 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 66 (at most 34) [open: ...]
   SIGNOFF OPEN trr_error_overflow (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record

``frozen`` keeps base layers, placement, ports, pins, pin order, outline and clock tree, with ``spare_011_flop0`` excepted as the clock leaf's new sink, and V7, M8, V8 and M9. The planted same-edge fault fails the bench at its ports (``faults``, with the text "overflow mismatch").

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 ``trr_spare`` (r35)
     - release 1.5 ``trr_error_overflow``
   * - sign-off setup, SS func
     - +230.8 ps
     - +230.8 ps
   * - sign-off hold, FF
     - +8.0 ps
     - +8.0 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 66 (27 touched)
   * - coverage, lines and branches
     - 99.80%, 99.24%
     - 99.80%, 99.50%
   * - mutants, all and control
     -
     - 29 of 30, 19 of 20
   * - static IR drop, VDD
     -
     - 1.30%

Paths through the change
------------------------

From the stage's own extraction (``build/trr_error_overflow/final/change.log``), the worst slack through each touched net before and after, and through the new nets:

.. code-block:: text

   change: net clknet_leaf_46_clk setup at slow 375.6 -> 340.2 ps, hold at fast 15.0 -> 15.4 ps
   change: net _04068_ setup at slow 882.5 -> 876.3 ps, hold at fast 32.8 -> 35.1 ps
   change: net net10244 setup at slow 321.4 -> 309.3 ps, hold at fast 103.7 -> 97.7 ps
   change: net eco_14366 setup at slow 483.4 -> 477.3 ps, hold at fast 132.9 -> 83.0 ps
   change: net _14220_ setup at slow 631.7 -> 585.0 ps, hold at fast 36.2 -> 56.2 ps
   change: new net overflow_n setup at slow 991.3 ps, hold at fast 33.2 ps
   change: new net failures_two setup at slow 766.6 ps, hold at fast 97.7 ps
   change: new net status_bit30 setup at slow 585.0 ps, hold at fast 56.2 ps

``make compare-slacks-overflow`` compares every endpoint of the two sign-off runs. 337 endpoints have a data or clock path through one of the 66 rerouted or new nets; the worst of them after the change is ``error_count_q[13]`` at +328.6 ps setup (+337.1 before) and ``err_addr_q[59]`` at +9.3 ps hold (+9.1 before). Of the 17,236 endpoints whose paths cross no rerouted net, 3 move by more than 2 ps, all setup at SS and by at most -3.2 ps (``u_passthru.stage1_q[131]``, +301.5 to +298.3 ps). Their paths cross ``net189``, ``net318`` and ``_00185_``, which were not rerouted, but a rerouted wire now runs beside them and adds 2 to 3% to their extracted capacitance (``net189``: 12.03 to 12.33 fF). Hold moves by at most +1.2 ps there. The 2 ps bound is missed for these three, and the item stands in ``signoff/pending`` under ``own:overflow_slack_shift``.

Coupling estimate
-----------------

``make crosstalk-overflow`` (the layout tool's estimate, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - mode, check
     - release 1.4, with coupling
     - release 1.5, without / with coupling
   * - func, setup SS
     - +20.5 ps
     - +214.5 / +20.5 ps
   * - func, hold SS
     - +4.4 ps
     - +25.3 / +4.5 ps
   * - func, hold FF
     - +3.0 ps
     - +8.6 / +3.0 ps
   * - shift, setup SS
     - +282.3 ps
     - +497.4 / +282.2 ps

Own checks
----------

All pass in the same run: scan shift through all 40 chains (chain 32 holds 1,008 flops and no longer inverts, against 1,007 inverting in release 1.4), four-state reset in three seeds (``ID`` reads 0x54525203), flat timing at SS and FF in both modes (setup +111.7 ps, hold +8.5 ps at FF), SLVT share and pass-through stages, long routes (+206.5 ps at reference wires), the withdrawn-shape check, the spare reach on the spares that remain, the reach of the same-edge cases by the bench (two failures with no address held 6, with an address held 3, a clear meeting one failure 1, meeting two 1, one failure with an address held 28, two vertex blocks 0), and the mask list.

The mask list (``make masks-overflow``, ``build/trr_error_overflow/views/trr_mask_list.csv``) finds M2 to M7 and V1 to V6 changed, and no base layer. M1 does not change. A copy of release 1.4's GDS with one buffer moved by 0.054 um fails it, with 14 base layers listed (``make masks-moved-cell``). The spare map marks the 8 used spares, and on the rest every type keeps its reach (late-change cells: ``ao21`` 25.9 um, ``nand2`` 24.0 um, ``oa21`` 22.2 um, bound 30 um).

Views of release 1.5 are written and read back (``make check-views-overflow``: block, func and shift pass, spare map with used spares and mask list present).

Not done: the stage can't keep a touched net's old wiring and add only a branch, so no attempt tried splicing. The reach counts for a clear meeting one or two failures are 1 each, so the bench reaches those cases once a run.
