r44: release run of all twelve configurations, stopped at the session's end
==========================================================================

``make signoff`` without ``--record`` ran from a clean clone of commit 59c2f06 beside the project (``/work/trr-release``), with an empty build folder, from 11:54. The session had to end while the run was signing off ``trr_lp``, the last configuration, so the run was stopped after the configurations below, each with every check passing and ``record`` comparing its figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - ``trr_slice``
     - SIGNOFF PASS, 29 checks, record compared
   * - ``trr``
     - SIGNOFF PASS, 30 checks, record compared
   * - ``trr_error_clear``
     - SIGNOFF PASS, 31 checks, record compared
   * - ``trr_slice_si``
     - SIGNOFF PASS, 30 checks, record compared
   * - ``trr_si``
     - SIGNOFF PASS, 32 checks, record compared
   * - ``trr_slice_spare``
     - SIGNOFF PASS, 30 checks, record compared
   * - ``trr_spare``
     - SIGNOFF PASS, 32 checks, record compared
   * - ``trr_error_overflow``
     - SIGNOFF PASS, 32 checks, record compared
   * - ``trr_slice_1g``
     - SIGNOFF PASS, 29 checks, record compared
   * - ``trr_1g``
     - SIGNOFF PASS, 30 checks, record compared
   * - ``trr_slice_lp``
     - SIGNOFF PASS, 30 checks, record compared (``power_mw`` 15.121, setup +180.8 ps, hold +8.8 ps, as in run r43)
   * - ``trr_lp``
     - running when the run was stopped

The released parts rebuilt from the clean clone with the revision's changes to the Makefile and tools in place and met their recorded figures, so releases 1.0 to 1.5 stay as they were. Not reached: the end of ``trr_lp``, the withdrawn-shape check over every sign-off netlist and the own checks of the seven tops. ``trr_slice_lp`` passed from the clean clone and ``trr_lp`` passed in the project's checkout in run r43, from the same commit's inputs, but the release run did not end, so release 1.6 is not declared signed off. The next release run is ``make signoff`` from a clean clone of the commit that holds this record.
