r35: release run of all nine configurations
===========================================

``make signoff``, without ``--record``, ran from a clean clone of commit f2dfecd placed beside the project's own checkout, so that the specification lock was compared, with an empty build folder. It built both 800 MHz levels, the release 1.1 change, the release 1.3 crosstalk repair, the release 1.4 spares of both levels and both levels of the 1 GHz grade to GDS, ran the whole sign-off of ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_si``, ``trr_si``, ``trr_slice_spare``, ``trr_spare``, ``trr_slice_1g`` and ``trr_1g`` in that order, the withdrawn-shape check on every sign-off netlist, and the own checks of the five tops. It took 149 minutes (19:04 to 21:33, exit status 0). Without ``--record`` the ``record`` check compared every configuration with its rows of ``runs/signoff.csv``: those of run r21 for the 800 MHz part of release 1.1, of run r31 for release 1.3, of run r33 for release 1.4, and of runs r24 and r27 for the grade. Commits after f2dfecd change only records, documents, the layout picture, the trial's change file and the tools' notes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trr_error_clear: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS trr_slice_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_si: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_spare: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record  (each of the nine configurations, 20 or 21 items)
   withdrawn shape check: PASS
   scan: 8110 of 8166 scan flops lie on the 8 chains, 56 tied-off spare flops lie on none
   scan: 39620 of 39978 scan flops lie on the 40 chains, 358 tied-off spare flops lie on none
   scan: PASS  trr, every one of 40 chains shifts (each of the five tops)
   four_state: PASS  no control output unknown after reset in 3 seeds
   flat: PASS  SS func, SS shift, FF func, FF shift (each of the five tops)
   targets: PASS (each of the five tops)
   utilization: pass  placed 53.0% is within 1.0 points of 52.0%
   route: PASS every long route keeps setup slack at reference wires, worst 206.5 ps (800 MHz tops), 138.9 ps (trr_1g)
   spare: pass  every logic cell within 50 um of each spare type, late-change cells within 30 um (both levels)

Release 1.3 and release 1.4 share one synthesized top, so the four-state check ran once for both. ``record`` passing means that every figure of release 1.4 equals its row of run r33, so the table of run r33 stands for this run too.

Not run in this run: the coupling estimate (``make crosstalk-spare``), the views (``make views-spare check-views-spare``) and the metal-change trial, which ran in the project's checkout on the layouts of the same commit (runs r33 and r34). The CI steps (``.ci/run`` with an empty home folder) then passed from another clean clone of commit 46219b7: 29 steps, none failed, in 19 minutes 24 seconds.
