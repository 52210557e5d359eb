r02: first testbench runs on the RTL
====================================

The testbench was written from the interface specification while the RTL was written. Its first runs on the full RTL, through the sign-off command's bench check, passed one run of eleven (``+test=cache``). Each failure was read against the specification, and all four faults were in the top level.

.. list-table::
   :header-rows: 1

   * - seen in the runs
     - cause
     - fix
   * - ``m_axi_rready`` low two cycles in a row (every run but cache; workload at cycle 1049)
     - the return bus could force the bus for a cache response again in the cycle right after a forced drop
     - a forced drop cannot follow another; the cache holds back its last response credit while a slice response waits behind an R beat, so no response waits over ``RET_WAIT`` + 2
   * - a failed header fill dispatched the tile with its lists (errors, cycle 936, tile 10)
     - the walker did not act on the error flag of its header responses
     - the first lookup of each list of a failed tile is answered with an error, so the slice ends all four lists at once and emits one empty-tile descriptor with tile error
   * - a job accepted before ``presetn`` read its header at base 0 (reset_apb, tile 739)
     - the header address was formed at the header read from the live configuration
     - the job's base is taken at acceptance, and the specification now says so
   * - an APB write in the first ``pclk`` cycle after ``presetn`` never completed
     - its setup edge fell inside the synchronizer's reset hold
     - a setup phase seen at the last reset edge is answered

After the fixes all eleven runs pass (commit fbb6095). Every uncontended parameter read took exactly 5 cycles in every run, and the workload run measured 4.000 primitives a cycle.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 38 s
   figures: bench_cycles=3483 bench_param_read_cycles=5

The top's synthesis estimate moved from -34.2 ps to +21.7 ps with the fixes, since a reset was added to ``way_q`` and the walker's address path was split.

Not covered by these runs: the cache response's wait cannot be seen at the ports, so the ``RET_WAIT`` + 2 bound was checked only by a scratch monitor outside the project.
