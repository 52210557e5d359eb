r28: release run of all five configurations
===========================================

``make signoff``, without ``--record``, ran from a clean clone of commit 1fb2044 placed beside the project's own checkout, so that the specification lock was compared, with an empty build folder. It built both 800 MHz levels, the release 1.1 change and both levels of the 1 GHz grade to GDS, ran the whole sign-off of ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_1g`` and ``trr_1g`` in that order, the withdrawn-shape check on every sign-off netlist, and the own checks of the three tops. It took 78 minutes (05:27 to 07:01). Without ``--record`` the ``record`` check compared every configuration with its rows of ``runs/signoff.csv``: those of run r21 for the 800 MHz part and those of runs r24 and r27 for the grade.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trr_error_clear: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS trr_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record  (each of the five configurations, 20 or 21 items)
   PASS  lock    (each configuration)
   withdrawn shape check: PASS
   scan, four_state, flat (SS and FF, func and shift), targets, long routes: PASS on trr, trr_error_clear and trr_1g
   utilization: pass  placed 53.0% (trr_slice and trr_slice_1g)
   route: PASS every long route keeps setup slack at reference wires, worst 206.5 ps (trr, trr_error_clear), 138.9 ps (trr_1g)

``signoff/pending`` is empty. The grade slice's gate-level simulation passed from every start, and the top's ``levels`` check read the slice's PASS.

The rebuilt layouts gave the same figures as their recorded runs: setup slack +120.0, +231.0, +226.4, +48.9 and +112.2 ps, hold slack at FF +4.3, +1.3, +3.6, +8.4 and +7.4 ps, and power at TT 22.9, 111.1, 111.2, 28.5 and 138.9 mW, in the order above. Mutants caught, all and control: 28 of 30 and 19 of 20, 27 of 30 and 19 of 20, 29 of 30 and 17 of 20, 29 of 30 and 19 of 20, 28 of 30 and 17 of 20.

Not run here
------------

The layout tool's coupling estimate, the views and their read-back, and ``make equivalence-grade`` are not part of ``make signoff``. The coupling figures are those of runs r23 and r24 on the same layouts, and the equivalence proof is a CI step (run r26).
