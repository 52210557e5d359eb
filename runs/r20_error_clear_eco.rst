r20: the error-clear change on the released top
=================================================

Release 1.1 adds ``ERROR_CLEAR`` as a change on the released top's routed database (``build/trr/final/final.odb`` of release 1.0), with ``make final-eco`` at commit c75ae18. The four slices are the released ones, and the 1.0 stages stay as they are, so ``make final-top`` still rebuilds the released top.

How the change is made
----------------------

The RTL patch under ``eco/`` is applied to a copy of ``rtl/`` and synthesized with the released settings. Synthesis of the new RTL restructures logic far from the change (the pointer cache's response select, the walker), so a structural comparison of the two netlists marked 1,425 register inputs as changed. The changed registers are instead found by proving the new synthesized netlist against the released one with registers paired by name: exactly the registers whose next-state function differs fail. That gave 100 registers, all in ``u_apb_regs``, ``u_cdc`` and ``u_axi_read``.

.. list-table::
   :header-rows: 1

   * - registers
     - count
   * - ``u_axi_read.error_count_q``, ``error_addr_q``, ``error_addr_valid_q``
     - 16, 40, 1
   * - ``u_apb_regs.prdata_q``, ``index_q``, ``pending_q``, ``pready_q``, ``pslverr_q``
     - 32, 3, 1, 1, 1
   * - ``u_cdc.stat_index_q``, ``stat_req_q``, ``owned_q``
     - 3, 1, 1

Their input cones in the new netlist hold 449 gates and end at 398 nets of registers, blocks and ports. The ECO stage (``flow/trr_error_clear/eco.tcl``) builds those gates in the routed database, moves each changed register's D pin onto its new cone, and removes every gate that then drives nothing, hold and repair buffers included. The new gates are placed at the centre of the pins they join and legalized with every released cell held (``FIRM``). Every net that the change does not touch, and every cell not on a touched net, is set ``dont_touch``. The touched nets lose their old wires and are routed again in one incremental session, and timing is repaired on extracted wires with the same cells and nets held. Fillers are taken out before placement and placed again after, under the same names where the gap is unchanged.

The repair waits for extracted wires on purpose. A first trial repaired after placement, on placement estimates, and inserted 82 buffers and resized 270 gates. The routed and extracted layout without that repair missed setup by 454.9 ps on the new error-address cone (the ``stat_index_q`` decode lies about 100 um from the error registers), and the routed repair closed it with 52 buffers and 20 resized gates of the change.

Figures
-------

The sign-off runs of the changed top were ``--only`` runs on the working checkout at commit c75ae18 (``build/signoff/eco.timing``, ``eco.logic``, ``eco.decks``, ``eco.function``). The whole run on a clean checkout is run r21. The changed top's testbench, coverage and mutants are given there.

.. list-table::
   :header-rows: 1

   * - figure
     - released top (r18)
     - changed top
   * - setup slack, SS func (ps)
     - +231.0
     - +226.4
   * - hold slack, FF (ps)
     - +1.3
     - +3.6
   * - hold slack, SS (ps)
     - +4.4
     - +5.3
   * - flat timing, hold at FF / setup at SS (ps)
     - +3.4 / +111.9
     - +2.6 / +111.9
   * - routed cells of the top
     - 23,003
     - 23,135
   * - SLVT share of the top
     - 0.2%
     - 0.5%

.. list-table::
   :header-rows: 1

   * - [frozen] figure
     - value
     - bound
   * - ``cells_added``
     - 516 (449 cone gates, 67 repair buffers and cells)
     - 562
   * - ``cells_removed``
     - 384 (old cone gates with their hold and repair buffers)
     - listed under ``except``
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - kept
   * - ``nets_rerouted``
     - 2,073 (942 touched by the change, the rest moved by the router beside them)
     - 2,541

The bounds come from the cone. ``cells_added`` may be the cone's 449 gates and a quarter more for repair buffers, 562. ``nets_rerouted`` may be three times the cone's 847 nets (449 gate outputs and 398 boundary nets), 2,541, because the detailed router rips up and reroutes neighbours of each changed net to clear its spacing.

The [frozen] table keeps ports, pins, pin order, outline, placement and the clock tree, and the layers V7, M8, V8 and M9, which carry only the supply grid. The 384 removed cells stand under ``except``, written from the stage's cell list by ``make frozen-except``. No released cell moved and none was resized. Fillers are not counted by the check.

First trial
-----------

The first run held the released cells only during the stage's own legalization. The routed repair's legalization then moved 28 released cells by one site (0.054 um), and [frozen] placement failed with 412 changes (384 removed, 28 moved). The cells are now held during the routed repair too, and no cell moves.

Checks
------

All checks of the changed top that were run passed: lock, design, timing (slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics), structure, crossings, equiv, rtl, frozen, placement, macros, grid, routing, drc and lvs. The own checks on the changed top passed (``make own-checks-eco``): every one of 40 chains shifts, no control output is unknown after reset in three seeds, flat timing passes at SS and FF in both modes, and the SLVT share and the pass-through stages meet their targets.

Not checked here: crosstalk, which sign-off does not time, and the router's view of coupling on the rerouted nets. 
