r31: recorded sign-off of release 1.3
=====================================

``make signoff-si SIGNOFF_ARGS=--record`` ran three times on the repair's layouts. Only the last is the record.

.. list-table::
   :header-rows: 1

   * - commit
     - layouts
     - ``trr_slice_si``
     - ``trr_si``
     - cause and fix
   * - 5451623
     - A1 of run r30
     - SIGNOFF PASS, 29 checks
     - FAIL ``lvs``: ``shorts: net4492 to the inside of u_slice2``
     - the top was routed against the released slice's abstract; the top now reads the repaired slice's abstract and routes such nets again (run r30, A2)
   * - 32651a3
     - A3 of run r30
     - SIGNOFF PASS, 29 checks
     - FAIL ``grid``: ``161112 supply pins are on no net of their kind``; 30 other checks passed, ``lvs``, ``drc``, ``faults`` and ``goals`` among them
     - a DEF carries no supply connection rules, so ``global_connect`` tied none of the fillers and new cells; the repair now adds the rules after reading the DEF and stops on any open supply pin (it stops on the same 161,112 pins when the rules are left out)
   * - e3a2548
     - A3 with the supply rules (the same cells, places and wires)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
     - recorded, 33 minutes with the own checks

The run at e3a2548 wrote the rows of both configurations in ``runs/signoff.csv``. The withdrawn-shape check passed on the flow's and sign-off's netlists of both parts, and ``make own-checks-si`` passed: all 8 slice chains and 40 top chains shift, no control output is unknown after reset in 3 seeds, flat timing passes at SS and FF in both modes, the targets pass (320 pass-through bits cross exactly two flops), the placed slice stands at 53.0%, and the long routes keep +377.3 ps (return bus to slice 0) and +206.5 ps (pass-through) at the references' resistivity.

.. code-block:: text

   SIGNOFF PASS trr_slice_si: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trr_si: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       12 of 12 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   flat: pass  hold WNS 8.6 ps, TNS 0.0 ps          (FF func)
   flat: pass  setup WNS 111.9 ps, TNS 0.0 ps       (SS func)

.. list-table::
   :header-rows: 1

   * - figure
     - ``trr_slice_si``
     - ``trr_si``
   * - setup slack, SS func
     - +119.1 ps (released slice +120.0)
     - +231.0 ps (release 1.1 +226.4)
   * - hold slack, FF / SS
     - +7.0 / +22.7 ps (released +4.3 / +20.3)
     - +8.0 / +24.3 ps (release 1.1 +3.6 / +5.3)
   * - cells added, resized, moved, removed
     - 90, 0, 0, 0
     - 283, 5, 4, 0
   * - nets rerouted
     - 158
     - 1,015
   * - routed cells
     - 22,947
     - 23,418
   * - power at TT (estimate), IR drop (estimate)
     - 22.9 mW, 0.25%
     - 111.3 mW, 1.30%
   * - coverage, lines and branches
     - 100%, 99.38%
     - 99.80%, 99.24%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The top's ``faults`` check planted ``tests/faults/broken_credit_check.patch`` in a copy of the project, rebuilt the patched sources and saw the bench fail, as the new ``+test=cache`` phase should. The slice configuration lists no fault.
