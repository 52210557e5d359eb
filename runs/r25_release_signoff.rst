r25: release run of all five configurations
===========================================

``make signoff``, without ``--record``, ran from a clean clone of commit 13dfba6 placed beside the project's own checkout, so that the specification lock was compared, with an empty build folder. It built both 800 MHz levels, the release 1.1 change and both levels of the 1 GHz grade to GDS, ran the whole sign-off of ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_1g`` and ``trr_1g`` in that order, the withdrawn-shape check on every sign-off netlist, and the own checks of the three tops. It took 71 minutes (00:27 to 01:38). Without ``--record`` the ``record`` check compared every configuration with its rows of ``runs/signoff.csv``: those of run r21 for the 800 MHz part and those of run r24 for the grade.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trr_error_clear: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN trr_slice_1g (not signed off): 28 passed; open: gatesim
   SIGNOFF OPEN trr_1g (not signed off): 29 passed; open: levels
   PASS  record  (each of the five configurations, 20 or 21 items)
   PASS  lock    (each configuration)
   withdrawn shape check: PASS
   scan, four_state, flat (SS and FF, func and shift), targets: PASS on trr, trr_error_clear and trr_1g
   utilization: pass  placed 53.0% (trr_slice and trr_slice_1g)

The two open rows are those of ``signoff/pending``: the testbench's reset at 0.5 ns meets the first ``clk`` edge at the grade's 1.0 ns period, which stops the slice's gate-level runs from the second random start state (run r24), and the top's ``levels`` check follows the slice's verdict. Every other check of the grade passes.

The rebuilt layouts gave the same figures as their recorded runs: setup slack +120.0, +231.0, +226.4, +48.9 and +112.2 ps, hold slack at FF +4.3, +1.3, +3.6, +8.4 and +7.4 ps, and power at TT 22.9, 111.1, 111.2, 28.5 and 138.9 mW, in the order above. The release 1.2 move of the stage rules into make templates, the settings chosen by part and the feed points moved into a file of their own therefore changed none of the released figures.

Not run here
------------

The layout tool's coupling estimate and the views are not part of ``make signoff``; they are from the working checkout at the same layouts (runs r23 and r24, ``make check-views-1g``).
