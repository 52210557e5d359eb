r18: whole sign-off of both levels with the record
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 331bbd1 with an empty build folder: every stage of both levels from synthesis to GDS, the whole sign-off of ``trr_slice`` and then of ``trr`` with ``--record``, the withdrawn-shape check on every sign-off netlist, and the own checks. The clone stood outside the project's usual folder, so the sign-off command found no specification lock to compare with and reported ``lock`` as not applicable there; the lock check passes in the working checkout (``make bench`` and CI, commit 331bbd1). The layouts equal those of runs r16 and r17, and the figures equal those of the whole runs made on them before the record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trr_slice
     - trr
   * - setup slack, SS func (ps)
     - +120.0
     - +231.0
   * - hold slack, FF (ps)
     - +4.3
     - +1.3
   * - hold slack, SS (ps)
     - +20.3
     - +4.4
   * - clock latency, skew (ps)
     - 223.4, 24.7
     - 354.5, 39.9
   * - static IR drop
     - 0.25%
     - 1.30%
   * - routed cells
     - 22,857
     - 23,003
   * - die area (um2)
     - 13,465.6
     - 86,175.6
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - power at TT (mW, estimate)
     - 22.9
     - 111.1

The deck ran on 36 of the slice's 150 windows and on 177 of the top's 882; the markers in rules that stock blocks also break are not judged. The static IR drop and the power rest on the SRAM's typical-only view, so they are estimates.

Report excerpts
---------------

The check lines of each level, as the command printed them:

.. code-block:: text

   trr_slice  N/A   rebuilt      no [[rebuilt]] view is listed
   trr_slice  N/A   lock         there is no ../shared/lock, so nothing was compared
   trr_slice  N/A   frozen       the configuration freezes nothing
   trr_slice  N/A   antenna      the kit has no antenna rules
   trr_slice  PASS  placement    4 of 4 items passed, 13 s
   trr_slice  PASS  grid         7 of 7 items passed, 21 s
   trr_slice  PASS  size         2 of 2 items passed, 24 s
   trr_slice  PASS  macros       7 of 7 items passed, 25 s
   trr_slice  PASS  structure    7 of 7 items passed, 26 s
   trr_slice  PASS  crossings    2 of 2 items passed, 58 s
   trr_slice  PASS  design       14 of 14 items passed, 61 s
   trr_slice  PASS  equiv        6 of 6 items passed, 81 s
   trr_slice  PASS  parasitics   3 of 3 items passed, 84 s
   trr_slice  PASS  electrical   13 of 13 items passed, 85 s
   trr_slice  PASS  corners      11 of 11 items passed, 86 s
   trr_slice  PASS  slack        36 of 36 items passed, 87 s
   trr_slice  PASS  lvs          7 of 7 items passed, 104 s
   trr_slice  PASS  routing      6 of 6 items passed, 142 s
   trr_slice  PASS  rtl          6 of 6 items passed, 193 s
   trr_slice  PASS  bench        14 of 14 items passed, 265 s
   trr_slice  PASS  coverage     3 of 3 items passed, 300 s
   trr_slice  PASS  exceptions   3 of 3 items passed, 326 s
   trr_slice  PASS  constrained  19 of 19 items passed, 326 s
   trr_slice  PASS  clocks       10 of 10 items passed, 326 s
   trr_slice  PASS  sdc          20 of 20 items passed, 326 s
   trr_slice  PASS  gatesim      22 of 22 items passed, 340 s
   trr_slice  PASS  drc          3 of 3 items passed, 346 s
   trr_slice  PASS  power        3 of 3 items passed, 413 s
   trr_slice  PASS  mutants      2 of 2 items passed, 439 s
   trr_slice  PASS  ir           2 of 2 items passed, 492 s
   trr_slice  N/A   levels       no macro is a hardened block with a gds and no netlist
   trr_slice  PASS  goals        2 of 2 items passed, 0 s
   trr_slice  N/A   faults       no [[fault]] is listed for this run
   trr_slice  N/A   record       18 figures were written to runs/signoff.csv, not compared

.. code-block:: text

   trr        N/A   frozen       the configuration freezes nothing
   trr        N/A   rebuilt      no [[rebuilt]] view is listed
   trr        N/A   lock         there is no ../shared/lock, so nothing was compared
   trr        N/A   antenna      the kit has no antenna rules
   trr        PASS  placement    4 of 4 items passed, 18 s
   trr        PASS  size         2 of 2 items passed, 24 s
   trr        PASS  structure    7 of 7 items passed, 25 s
   trr        PASS  grid         7 of 7 items passed, 40 s
   trr        PASS  design       14 of 14 items passed, 54 s
   trr        PASS  crossings    8 of 8 items passed, 61 s
   trr        PASS  equiv        6 of 6 items passed, 68 s
   trr        PASS  parasitics   3 of 3 items passed, 89 s
   trr        PASS  electrical   13 of 13 items passed, 90 s
   trr        PASS  corners      11 of 11 items passed, 91 s
   trr        PASS  slack        48 of 48 items passed, 93 s
   trr        PASS  rtl          6 of 6 items passed, 208 s
   trr        PASS  bench        15 of 15 items passed, 216 s
   trr        PASS  coverage     3 of 3 items passed, 227 s
   trr        PASS  macros       11 of 11 items passed, 227 s
   trr        PASS  gatesim      22 of 22 items passed, 305 s
   trr        PASS  power        4 of 4 items passed, 306 s
   trr        PASS  lvs          7 of 7 items passed, 416 s
   trr        PASS  clocks       16 of 16 items passed, 465 s
   trr        PASS  exceptions   3 of 3 items passed, 465 s
   trr        PASS  constrained  19 of 19 items passed, 465 s
   trr        PASS  sdc          23 of 23 items passed, 470 s
   trr        PASS  ir           2 of 2 items passed, 534 s
   trr        PASS  routing      6 of 6 items passed, 597 s
   trr        PASS  mutants      2 of 2 items passed, 960 s
   trr        PASS  drc          3 of 3 items passed, 1136 s
   trr        PASS  levels       1 of 1 items passed, 0 s
   trr        PASS  goals        3 of 3 items passed, 0 s
   trr        N/A   faults       no [[fault]] is listed for this run
   trr        N/A   record       19 figures were written to runs/signoff.csv, not compared

Own checks
----------

.. code-block:: text

   withdrawn shape check: PASS  (12 netlists: synthesized and final of each level, and layout/final.v,
                                 layout/final.pg.v, gatesim/synth/flat.sv and gatesim/final/flat.sv of each sign-off run)
   scan: PASS  trr_slice, every one of 8 chains shifts
   scan: PASS  trr, every one of 40 chains shifts
   four_state: PASS  no control output unknown after reset in 3 seeds
   flat: PASS  SS func, SS shift, FF func, FF shift   (hold +3.7 ps at SS and +3.4 ps at FF, setup +111.9 ps at SS)
   targets: pass  block: 840 of 114431 cells SLVT (0.7%, limit 25%); top 0.2%, each slice 0.9%
   targets: pass  320 of 320 pass-through bits cross exactly two flops from pt_in to pt_out
   utilization: pass  placed 53.0% is within 1.0 points of 52.0% (routed 55.1%)

The rows of ``runs/signoff.csv`` (18 of the slice, 19 of the top) are those that this run recorded. Run time: 29 min 55 s for the whole command, on 11 cores.

Not run or not checked
----------------------

The DRC deck covers the drawn windows only, as the sign-off command draws them. The top's hold slack of +1.3 ps at FF is the narrowest margin of the block.
