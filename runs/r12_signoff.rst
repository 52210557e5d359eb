r12: sign-off of the routed slice and top
=========================================

Both levels of runs r10 and r11 were signed off in whole runs, the slice first and the top with the slice as a hardened block. The slice is fed for its static drop at the 465 points a net where the top's M8 straps land on its M5 straps, and the top at its M9 straps.

Slice
-----

The first whole run failed structure on the 14 constant descriptor bits ``desc_data[63:50]``, which the descriptor format defines as 0. They are now listed under ``[[allow]]``. The second run passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` has no row for the slice yet::

   SIGNOFF FAIL trr_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +124.6 / +239.6 / +290.7 ps
   * - hold slack, SS / TT / FF
     - +25.3 / +15.0 / +8.1 ps
   * - clock latency, skew, port skew (SS)
     - 223 ps, 25.0 ps, 10.6 ps
   * - placed cells, utilization
     - 24,806, 56.4%
   * - router violations, DRC markers
     - 0, 0
   * - power (TT, workload)
     - 23.08 mW, of which 19.16 mW in the macros
   * - static drop
     - 0.44% (3.11 mV), fed at the 20 um grid of M8 landing points

The drop was read with the landing points of the first top grid, whose M8 straps stood 20 um apart. The top's straps now stand 10 um apart, and the configuration lists the 465 points a net of that grid. Mutants passed in this run (2 of 2 items), where the first run had caught 25 of 30 (83.3%, at least 85 needed).

Top
---

The first whole run failed crossings (175 crossings of the handshakes without an entry, since listed in the configuration), equivalence on one pass-through register and the static drop (2.39% on VDD and 2.88% on VSS), and its legality check gave no verdict (run r11). With the chain ends, the rows and the upper straps mended, the second whole run passed 25 checks, among them crossings, equivalence, LVS, clocks and the static drop, and failed gatesim and routing. Routing failed on 2,224 end-of-line markers at the slice pins, which the abstract caused (run r11). With the abstract mended and the top rebuilt on it, two partial runs passed placement, equivalence, electrical, slack, routing, structure, grid, macros, power, LVS, clocks and the static drop::

   PASS  routing      6 of 6 items passed, 606 s
   figures: ... period_ns=1.25 setup_slack_ns=0.19798 hold_slack_ns=0.01003

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +198.0 / +316.5 / +378.7 ps
   * - hold slack, SS / TT / FF
     - +24.5 / +16.2 / +10.0 ps
   * - placed cells, utilization
     - 28,178, 69.7% (slices counted as macros)
   * - router violations
     - 0
   * - static drop, VDD / VSS
     - 0.42% / 0.29% (at most 2%)

The second whole run failed gatesim on the synthesized and the final netlist alike, in every test and from every start::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: trr_vertex_fetch.sv:310: Assertion failed in trr_tb.dut.u_u_slice0.u_vertex_fetch: 'assert' failed.

The assertion on ``credits_used`` fires at 1 ns, before any reset has reached the slices through the top's reset pipeline. The slice is simulated as its RTL there, and its own gatesim passes, so the layout is not the cause.

Not finished on the final top: the KLayout DRC deck. Bench, coverage, gatesim, crossings, sdc, constrained and exceptions were judged by the second whole run on the layout before the abstract was mended. Mutants, levels, record and flat timing of both levels together were not run on the top.

Gate-level runs after the assertion fix
---------------------------------------

The slice's internal assertions now arm at the first reset they see, in simulation only (commit c7344cb). The top's gate-level runs then pass on the same netlists::

   PASS  gatesim      22 of 22 items passed, 102 s

DRC of the final top
--------------------

The deck on the final top (commit e22db1b, 177 of the die's 882 windows) fails four rules that stock blocks do not break::

   fail rule/M6.W.2: 1269 of 'Max. vertical width of M6 : 640nm' at (239.76, 197.60) in trr ...
   fail rule/M6.W.3: 89 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (52.21, 1.40) ...
   fail rule/V4.S.1-2-3: 149 of 'Min. spacing between V4 : 33nm' at (226.00, 151.28) ...
   fail rule/V6.S.1-2-3: 77159 of 'Min. spacing between V6 : 45nm' at (245.55, 205.53) ... (in the grid's via arrays)

The V6 markers sit in the M6 to M7 via arrays of the top's grid, which need a wider cut pitch. The V4 markers stand at the slices' north pins (y = 151.28 um), and the M6 width markers at the north and south edges. None of these was mended in this run; the item is open under ``trr:drc``.
