r32: release run of all seven configurations
============================================

``make signoff``, without ``--record``, ran from a clean clone of commit 48ae9f5 placed beside the project's own checkout, so that the specification lock was compared, with an empty build folder. It built both 800 MHz levels, the release 1.1 change, the release 1.3 crosstalk repair of both levels and both levels of the 1 GHz grade to GDS, ran the whole sign-off of ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_si``, ``trr_si``, ``trr_slice_1g`` and ``trr_1g`` in that order, the withdrawn-shape check on every sign-off netlist, and the own checks of the four tops. It took 113 minutes (14:25 to 16:18, wall clock 1:53:05, exit status 0). Without ``--record`` the ``record`` check compared every configuration with its rows of ``runs/signoff.csv``: those of run r21 for the 800 MHz part of release 1.1, of run r31 for release 1.3, and of runs r24 and r27 for the grade. Commits after e3a2548, the commit of run r31, change only records, documents and the layout picture.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trr_error_clear: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS trr_slice_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_si: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record  (each of the seven configurations, 20 or 21 items)
   PASS  lock    (each configuration)
   PASS  frozen  trr_error_clear 11 items, trr_slice_si 7 items, trr_si 12 items
   PASS  goals   trr_slice_si 6 items, trr_si 7 items
   PASS  faults  trr_si 1 item (the broken credit check fails the bench)
   withdrawn shape check: PASS
   scan: PASS  trr_slice, every one of 8 chains shifts; trr, every one of 40 chains shifts (each of the four tops)
   four_state: PASS  no control output unknown after reset in 3 seeds (each of the four tops)
   flat: PASS  SS func, SS shift, FF func, FF shift (each of the four tops)
   targets: PASS (each of the four tops)
   utilization: pass  placed 53.0% is within 1.0 points of 52.0% (trr_slice, trr_slice_si, trr_slice_1g)
   route: PASS every long route keeps setup slack at reference wires, worst 206.5 ps (trr, trr_error_clear, trr_si), 138.9 ps (trr_1g)

``signoff/pending`` is empty. The slices' gate-level simulations passed from every start, and each top's ``levels`` check read its slice's PASS.

Figures
-------

The rebuilt layouts gave the same figures as their recorded runs. In the order of the verdicts above:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS (ps)
     - hold FF / SS (ps)
     - power TT (mW)
     - IR drop
     - mutants caught, all / control
   * - trr_slice
     - +120.0
     - +4.3 / +20.3
     - 22.9
     - 0.25%
     - 28 of 30 / 19 of 20
   * - trr
     - +231.0
     - +1.3 / +4.4
     - 111.1
     - 1.30%
     - 27 of 30 / 19 of 20
   * - trr_error_clear
     - +226.4
     - +3.6 / +5.3
     - 111.2
     - 1.30%
     - 29 of 30 / 17 of 20
   * - trr_slice_si
     - +119.1
     - +7.0 / +22.7
     - 22.9
     - 0.25%
     - 28 of 30 / 19 of 20
   * - trr_si
     - +231.0
     - +8.0 / +24.3
     - 111.3
     - 1.30%
     - 29 of 30 / 19 of 20
   * - trr_slice_1g
     - +48.9
     - +8.4 / +22.6
     - 28.5
     - 0.31%
     - 29 of 30 / 19 of 20
   * - trr_1g
     - +112.2
     - +7.4 / +22.6
     - 138.9
     - 1.62%
     - 28 of 30 / 17 of 20

Release 1.3's change figures, read by sign-off's ``goals``: cells added 90 (slice) and 283 (top), nets rerouted 158 and 1,015. Flat timing of ``trr_si`` with the repaired slices: setup +111.9 ps at SS, hold +22.8 ps at SS and +8.6 ps at FF in func mode, and the same hold in shift mode.

After the run: the coupling estimate and the views
--------------------------------------------------

``make crosstalk-si`` then ran on the same clone's repaired layouts (22 s). It is the layout tool's estimate, not part of ``make signoff``, and it gave the figures of runs r30 and r31 exactly:

.. code-block:: text

   crosstalk: trr_slice_si  slow setup without 111.9 ps, with 15.9 ps;  slow hold without 23.9 ps, with 14.2 ps;  fast hold without 8.6 ps, with 3.2 ps
   crosstalk: trr_si        slow setup without 214.8 ps, with 20.5 ps;  slow hold without 25.2 ps, with 4.4 ps;  fast hold without 8.6 ps, with 3.0 ps
   shift mode: slice setup with coupling 6985.6 ps, top 282.5 ps; hold as in func mode

``make views-si check-views-si`` on the same clone (5 min 8 s) wrote release 1.3's hand-off views and read them back: ``views: PASS`` for the slice's and the top's abstract (block) and for their func and shift constraints, each corner's Liberty with the netlist's port bits, and output slack growing from SS to TT to FF (slice 1003.0, 1145.0, 1227.3 ps; top 879.0, 989.8, 1051.9 ps).

Each corner's timing view is written in a session of its own with only that corner loaded (``flow/trr_slice/abstract.tcl``, ``flow/trr/abstract.tcl``), so the fast view carries the fast corner's clock-to-output. Read from this run's views: the first rising-edge arc of the repaired slice's view starts at 302.3 ps at SS and 178.8 ps at FF, and of the repaired top's at 174.5 ps and 96.5 ps.

Not run here
------------

``make equivalence-grade`` and the views of the other releases are not part of ``make signoff``; the equivalence proof is a CI step (run r26), and the other releases' views were read back in their own runs.
