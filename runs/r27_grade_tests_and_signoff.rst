r27: the grade's new tests, and its recorded sign-off
=====================================================

Run r24 left four survivors in the grade slice's mutants and seven in the top's, which the locked testbench could not answer. The grade's testbench patch ``grade_1g/02_survivor_tests.patch`` only adds lines to ``tb/trr_tb.sv``. It adds no run, because each configuration already has the twelve that sign-off allows. The released configurations keep the locked testbench.

New checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - phase or monitor
     - what it checks
   * - ``+test=errors``
     - failed header behind a good tile, twice
     - a slow good tile on every slice with a failed-header tile queued behind it, run twice with one tile between the rounds, so that the good tile sits once in each of the cache's two failed-flag entries of every slice. The phase that the locked testbench has for this reached slice 1 too late to meet the hazard.
   * - ``+test=errors``
     - read credits used up, with a list-order monitor
     - four tiles of four lists of seven blocks that cross 4 KB, fail on their first beat and are held for 300 cycles, so sixteen blocks take all 32 read credits. While every list of a slice waits, each vertex read must come from the next list in turn.
   * - ``+test=cache``
     - lookups of four slices in turn, with a lookup-order monitor
     - every slice is held by a tile until all four hold a test tile, whose lookups each miss on a line of their own. The line fills on AR then follow the lookup arbiter, and no slice may take three fills in a row while every slice waits.

The lookup order rests on the interface's round robin for pointer-cache lookups (*Paracas-TRR interface*, Order where requests meet). The list order rests on the vertex fetch's allocation "in list order" (*Paracas-TRR plan*, Data flow) and on the RTL's rotation between lists; the interface itself names no order between a slice's lists.

Mutants
-------

Both configurations drew the same mutants as run r24 (51 and 52 rows), and each survivor's number names the same change. Sign-off's function checks in a separate clone, before the patch was taken into the project:

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - how, or why it stays
   * - slice 30, ``priority_list[1]`` stuck at 1
     - caught
     - ``test=errors``: ``slice 3: vertex read of list 2 follows list 3 while every list waits``
   * - slice 107, ``tag_hit[15]`` stuck at 0
     - caught
     - ``test=errors``: ``slice 3: tile 300 descriptor 16 of 42``. The first beat's error no longer reaches the last beat on tag 15, so the primitive-error flag is lost.
   * - top 98, a failed-tile bit
     - caught
     - ``test=errors``: ``slice 1: tile 200 descriptor 14 of 18`` and ``tile 200 ended after 15 descriptors, expected 18``
   * - top 16, a round-robin mask bit
     - caught
     - ``test=cache``: ``lookups of one slice took 3 turns in a row while every slice waited``
   * - slice 18 and 95, top 93, reset terms of clock-gate enables
     - stays
     - The ``!rst_n`` term only adds clock edges during reset to registers without a reset (FIFO entries, write staging), which are always written before they are read. Losing it only widens gating (Resets; Parameter buffer and slots).
   * - top 10, an extra ``m_axi_rready`` drop
     - stays
     - The interface allows a one-cycle drop whenever a pointer-cache response has waited ``RET_WAIT`` cycles, and the extra drop stays a single cycle. It costs one R cycle (AXI4 read manager; Order where requests meet, return bus).
   * - top 15, the configured flag in a synchronizer's reset term
     - stays
     - Copies of unchanged values run back to back and land unseen, and a changed value waits only for the copy in flight (Registers; Order where requests meet, configuration copy).
   * - top 101 and 108, the cache's replacement choice
     - stays
     - Only the victim way changes, which the interface leaves free apart from never replacing a way with a fill pending. The effect is extra line fills (Order where requests meet, pointer cache set).

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all and control (run r24)
     - with the new checks
     - coverage, lines and branches (run r24)
     - with the new checks
   * - ``trr_slice_1g``
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 100%, 99.38%
     - 100%, 100%
   * - ``trr_1g``
     - 27 of 30, 16 of 20
     - 28 of 30, 17 of 20
     - 99.79%, 98.97%
     - 99.80%, 99.24%

The twelve runs of each configuration take 4.8 s (slice) and 4.0 s (top) of simulation, and every run passes on the RTL. The workload's figures are unchanged (``FIGURE cycles 3548``, ``param_read_cycles 5``, ``param_read_contended_max 5``, ``prims_per_cycle 4.000``). The longest run, ``+test=errors``, now takes 11,375 cycles against 10,192.

Weaknesses that the new tests do not close: the scoreboard masks the slot field of descriptors; each new monitor covers one constructed case; no run fills the pointer cache's four-entry response buffer with a read in flight (run r26); the cache keeps its two failed-flag entries of a slice in step by counting list ends, so one missing list end would shift every later tile of that slice; the interface's return-bus row lets ``m_axi_rready`` drop for responses to the walker too.

Recorded sign-off
-----------------

``make signoff-1g SIGNOFF_ARGS=--record`` ran in the working checkout at commit 7254530, on the layouts of run r24 (both grade netlists resynthesized byte for byte equal, so no stage after synthesis ran). It took 53 minutes on seven cores, beside a local run of the CI script.

.. code-block:: text

   SIGNOFF PASS trr_slice_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trr_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  gatesim      24 of 24 items passed   (each: passes from seed1, seed2, seed3, ones)
   levels: build/signoff/trr_slice_1g/report.json says PASS
   withdrawn shape check: PASS
   scan: PASS  trr_slice, every one of 8 chains shifts; trr, every one of 40 chains shifts
   four_state: PASS  no control output unknown after reset in 3 seeds
   flat: PASS  SS func, SS shift, FF func, FF shift
   targets: PASS   (SLVT top 7.4%, slice 3.4%, block 4.2%; 320 of 320 pass-through bits cross exactly two flops)
   utilization: pass  placed 53.0% is within 1.0 points of 52.0%
   route: PASS every long route keeps setup slack at reference wires, worst 138.9 ps

The timing, power, IR drop, cell and parameter-read figures equal those of run r24, so ``record`` wrote the same rows of ``runs/signoff.csv``. The mutant and coverage figures above are those of this run. Over all runs the slowest contended parameter read takes 19 cycles on the RTL, in ``+test=contention``, which keeps a bank busy with vertex data on purpose and which the new checks do not change. The workload's parameter reads take 5 cycles.
