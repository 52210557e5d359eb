r37: release run of all ten configurations
==========================================

``make signoff`` without ``--record`` ran from a clean clone of commit 3fc5f9f beside the project, with an empty build folder, in 167 minutes, and exited 0. Every stage was rebuilt from committed files, release 1.5's change among them, and its final DEF equals the one of run r36 byte for byte.

.. code-block:: text

   SIGNOFF PASS trr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trr_error_clear: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS trr_slice_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_si: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_spare: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF OPEN trr_error_overflow (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared every configuration with ``runs/signoff.csv`` and passed in all ten. ``trr_error_overflow`` fails only ``goals`` on ``nets_rerouted`` (66, at most 34), which stands in ``signoff/pending``; its ``equiv``, ``rtl``, ``frozen``, ``faults`` and ``lock`` pass. The withdrawn-shape check passed on every sign-off netlist.

The own checks of the six tops passed, and those of release 1.5 as follows: scan shift through all 40 chains, four-state reset, flat timing at SS and FF in both modes, targets, long routes (+206.5 ps at reference wires), spare reach on the remaining spares, the mask list (M2 to M7 and V1 to V6 changed, no base layer) and its failing moved-cell case, the bench's reach of the same-edge cases. The slack comparison stands open on its listed row (3 endpoints through no rerouted net move by up to -3.2 ps).

CI (``.ci/run`` with an empty HOME) from a clean clone of commit bed371d, which differs from 3fc5f9f in CI, records and documents alone, passed 32 steps in 11 min 14 s, with the three function checks in the background.
