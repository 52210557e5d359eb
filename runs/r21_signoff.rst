r21: whole sign-off of release 1.1
===================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit bc5535e, placed beside the project's own checkout so that the specification lock was compared, with an empty build folder. It built every stage of both levels to GDS, the release 1.1 change on the released top, then the whole sign-off of ``trr_slice``, ``trr`` and ``trr_error_clear`` in that order, the withdrawn-shape check on every sign-off netlist, and the own checks of both tops. It took 56 min 35 s. ``runs/signoff.csv`` now holds the rows of ``trr_error_clear`` as well.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS trr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS trr_error_clear: 30 passed; not applicable: antenna, rebuilt, faults, record
   withdrawn shape check: PASS
   scan: PASS  trr, every one of 40 chains shifts          (both tops)
   four_state: PASS  no control output unknown after reset in 3 seeds   (both tops)
   flat: PASS  SS func, SS shift, FF func, FF shift       (both tops)
   targets: PASS                                          (both tops)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trr_slice
     - trr (1.0)
     - trr_error_clear (1.1)
   * - setup slack, SS func (ps)
     - +120.0
     - +231.0
     - +226.4
   * - hold slack, FF / SS (ps)
     - +4.3 / +20.3
     - +1.3 / +4.4
     - +3.6 / +5.3
   * - routed cells of the level
     - 22,857
     - 23,003
     - 23,135
   * - static IR drop
     - 0.25%
     - 1.30%
     - 1.30%
   * - power at TT (mW, estimate)
     - 22.9
     - 111.1
     - 111.2
   * - coverage, lines and branches
     - 100% and 99.38%
     - 99.07% and 98.18%
     - 99.79% and 98.97%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 17 of 20
   * - bench cycles (workload), throughput
     - 3,483, 4.000
     - 3,483, 4.000
     - 3,374, 4.000
   * - parameter read, uncontended and workload's contended maximum
     - 5, 5
     - 5, 5
     - 5, 5

The change's [frozen] figures equal those of run r20: 516 cells added, 384 removed (listed under ``except``), none resized or moved, 2,073 nets rerouted, within the goals of 562 and 2,541.

Mutants of the change
---------------------

Before commit bc5535e, a run of the change's function checks left mutant 105 alive: the load condition of ``u_apb_regs.index_q`` inverted, which loads the index in idle cycles. It shows only when a fetch starts after its setup edge, behind the acknowledge of the previous access. ``+test=error_clear`` now makes back-to-back accesses around clears with no idle ``pclk`` cycle, and the mutant fails there (a copy of the RTL with that change alone read ``ERROR_ADDR_HI`` as 0x00000005 where 0x80000000 was due). The survivors of run r21:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - 10, ``trr_return_bus.sv:80``
     - the same mutant as in run r15: an extra ``m_axi_rready`` drop that the ports cannot tell from a permitted one
     - not caught, as in run r15
   * - 93, ``trr_fifo.sv:49``
     - the reset term of a clock gate over registers without reset, as in run r15
     - not caught, no output reads them before a write
   * - 101 and 108, ``trr_ptr_cache.sv:235``
     - the pointer cache's choice of way to replace
     - not caught. The interface leaves the replacement policy free, apart from never replacing a way whose fill is pending, which the mutants keep

Not checked
-----------

Crosstalk is not timed by sign-off, and the flow's crosstalk buffering is off. The testbench was not run on the released design with the release 1.1 patches beyond what the sign-off command runs. A later version of the back-to-back test, which differs from the committed one in two comment lines, was left out.
