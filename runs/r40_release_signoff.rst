r40: release run of all ten configurations, release 1.5 with kept wiring
========================================================================

``make signoff`` without ``--record`` ran from a clean clone of commit e685e4d beside the project, with an empty build folder, in 152 minutes, and exited 0. Every stage was rebuilt from committed files, and release 1.5's final DEF equals the one of run r39 byte for byte.

.. code-block:: text

   SIGNOFF PASS trr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trr_error_clear: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS trr_slice_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_si: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_spare: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_error_overflow: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared every configuration with ``runs/signoff.csv`` and passed in all ten. ``trr_error_overflow`` reads 27 rerouted nets (at most 34) and holds V4 to M9 in ``frozen``. ``signoff/pending`` is empty. The withdrawn-shape check passed on every sign-off netlist.

Every own check of the six tops passed: scan shift, four-state reset, flat timing at SS and FF in both modes, targets, slice utilization, long routes and spare reach. Those of release 1.5 also passed: the mask list (V1, M2, V2, M3, V3 and M4 changed, no base layer) and its failing moved-cell case, the bench's reach of the same-edge cases, the wiring comparison and its two failing inputs, the clock leaf's list, and the slack comparison:

.. code-block:: text

   slacks: setup SS: worst 230.8 -> 230.8 ps; 17348 endpoints through no rerouted net, largest shift -1.1 ps (u_axi_read.err_addr_q[53]$_DFF_P_/SI)
   slacks: hold FF: worst 8.0 -> 8.0 ps; 17348 endpoints through no rerouted net, largest shift -0.6 ps (u_passthru.stage1_q[99]$_DFF_P_/D)
   route_shapes: PASS  every start shape of the touched nets kept but the plan's stubs
   route compare: build/trr_error_overflow/whole/final.def fails the comparison, as it must
   route compare: build/trr_error_overflow/final/missing_wire.def fails the comparison, as it must

CI (``.ci/run`` with an empty HOME) from a clean clone of commit 76e62fb, which differs from e685e4d in records alone, passed 32 steps in 13 min 33 s while this run shared the machine.
