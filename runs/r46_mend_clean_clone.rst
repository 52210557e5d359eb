r46: the mended configurations from a clean clone
=================================================

After run r45 recorded the two mended tops in the working build, the four configurations that the mend touches were signed off again from a clean clone of commit 01d5c1c beside the project, with an empty build folder, on CPUs 0 to 3 at four threads, and without ``--record``, so that ``record`` compared each with ``runs/signoff.csv``:

.. code-block:: text

   make final-overflow final-1g && signoff run signoff/trr_slice_spare.toml && make signoff-overflow && make signoff-1g

CI ran at the same time from another clean clone of the same commit and passed its 42 steps in 20 min 13 s.

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - ``trr_slice_spare``
     - SIGNOFF PASS, 30 checks, ``record`` compared
   * - ``trr_error_overflow``
     - SIGNOFF PASS, 32 checks, ``record`` compared; withdrawn shape and every own check pass
   * - ``trr_slice_1g``
     - SIGNOFF PASS, 29 checks, ``record`` compared
   * - ``trr_1g``
     - SIGNOFF PASS, 30 checks, ``record`` compared; withdrawn shape and every own check pass

.. code-block:: text

   SIGNOFF PASS trr_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_error_overflow: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS trr_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trr_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   withdrawn shape check: PASS
   scan: PASS  trr, every one of 40 chains shifts
   route: PASS every long route keeps setup slack at reference wires, worst 117.2 ps (7 s)

The layouts rebuilt from the clean clone gave the figures of run r45. The run took 84 minutes, from 02:02 to 03:26, and ended with exit status 0. Not run: the other eight configurations, which the mend does not change, and the release run of all twelve.
