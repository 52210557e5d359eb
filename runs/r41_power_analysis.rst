r41: power of release 1.5 by unit, and the macro enables
========================================================

Runs at commit 7287b9d in the working checkout, on release 1.5's layouts and patched sources (``make overflow-sources``). Nothing here changes the RTL or a layout. Release 1.5's figures are read from the sign-off reports of the release run (run r40) for ``trr_slice_spare`` and ``trr_error_overflow``, which were not run again. One sign-off run was made, of the power check alone on a scratch configuration (below).

Reading the power reports
-------------------------

Sign-off's ``power/instances.tsv`` holds each instance's power from Liberty and the workload's activity alone. The 2.5 mW that the specification adds to each ``fakeram_256x64`` and, at the top, each slice's own figure appear only in ``power_mw`` and ``macro_power_mw``, and each slice instance has a row of zeros. The sums agree with that to 0.001 mW:

.. list-table::
   :header-rows: 1

   * - level
     - instances.tsv
     - macros added
     - slices added
     - power_mw
   * - slice
     - 12.895 mW
     - 4 x 2.5 mW
     -
     - 22.895 mW
   * - top
     - 14.687 mW
     - 2 x 2.5 mW
     - 4 x 22.895 mW
     - 111.267 mW

``scripts/power_table.py`` (``make power-table POWER_REPORT=folder``) prints the figures and the power by unit, with these additions put into the units that hold them, and the sum of the units against ``power_mw``. It finds the slice's report by the digest that the top's run recorded. It fails with exit 2 on a missing report, a missing figure, a line of ``instances.tsv`` that does not parse, or a total that matches neither reading of the additions. Each of these was tried on a cut copy of the slice's report in ``build/power/bad_input``.

Release 1.5's figures
---------------------

Both runs use the workload run ``test=workload`` at 1.25 ns, mode func, at the typical corner, with 100% of the pins annotated.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - slice (``trr_slice_spare``)
     - top (``trr_error_overflow``)
   * - power_mw
     - 22.895
     - 111.267
   * - internal_power_mw
     - 11.261
     - 8.905
   * - switching_power_mw
     - 1.075
     - 5.479
   * - leakage_power_mw
     - 0.559
     - 0.302
   * - clock_power_mw
     - 1.245
     - 1.821
   * - sequential_power_mw
     - 2.107
     - 3.301
   * - combinational_power_mw
     - 0.379
     - 4.907
   * - macro_power_mw
     - 19.164
     - 101.239
   * - workload_ns
     - 4353.89
     - 4217.65

The slice's run uses release 1.0's bench. The top counts every slice with that run's 22.895 mW, although its own workload is release 1.5's bench.

Power by unit
-------------

Clock buffers and clock gates count as clock tree wherever they sit. At the slice, the list readers include ``lookup_*`` and the list request port, the merge includes the tile queue and the descriptor port, the vertex fetch includes its request port, and the return bus is the slice's registers on the return bus (``ret_*``). At the top, the APB side is the APB registers (0.010 mW), the clock-domain crossing (0.088 mW) and the reset synchronizers with the slice reset pipeline (0.010 mW).

.. list-table:: Slice, release 1.0's bench
   :header-rows: 1

   * - unit
     - cells
     - mW
     - share
   * - parameter buffer macros (2.5 mW each added)
     - 4
     - 19.164
     - 83.7%
   * - parameter buffer
     - 1,635
     - 0.200
     - 0.9%
   * - clock tree
     - 578
     - 1.219
     - 5.3%
   * - list readers
     - 3,440
     - 0.755
     - 3.3%
   * - merge
     - 936
     - 0.599
     - 2.6%
   * - vertex fetch
     - 1,911
     - 0.502
     - 2.2%
   * - return bus
     - 264
     - 0.078
     - 0.3%
   * - spare cells
     - 392
     - 0.001
     - 0.0%
   * - other (0.233 buffers of the layout, 0.145 logic outside any unit, fill and taps included)
     - 53,745
     - 0.378
     - 1.7%

.. list-table:: Top
   :header-rows: 1

   * - unit
     - cells
     - mW
     - share
   * - slices ``u_slice0`` to ``u_slice3`` (22.895 mW each)
     - 4
     - 91.581
     - 82.3%
   * - pointer cache macros (2.5 mW each added)
     - 2
     - 9.658
     - 8.7%
   * - pointer cache
     - 4,724
     - 0.793
     - 0.7%
   * - clock tree
     - 658
     - 1.778
     - 1.6%
   * - pass-through
     - 640
     - 1.423
     - 1.3%
   * - AXI read
     - 1,048
     - 0.548
     - 0.5%
   * - return bus
     - 268
     - 0.358
     - 0.3%
   * - walker
     - 418
     - 0.111
     - 0.1%
   * - APB side
     - 230
     - 0.109
     - 0.1%
   * - spare cells
     - 938
     - 0.002
     - 0.0%
   * - other (3.926 buffers of the layout, 0.980 logic outside any unit, fill and taps included)
     - 98,276
     - 4.906
     - 4.4%

The units sum to ``power_mw`` at both levels. The buffers of the layout at the top were traced back through buffer chains to their first driver. The pass-through's input ports and two stages drive 1.29 mW of them, the return bus's ``ret_data_q`` drives 0.65 mW of them to the four slices, and ``m_axi_rdata`` drives 0.25 mW. The rest is behind generated logic.

Leakage at the power corner (typical) is 2.4% of the slice's power and 0.27% of the top's. Of it, the macros' Liberty leakage is 0.516 mW a slice and 0.258 mW at the top, and the standard cells leak 0.043 mW a slice (0.041 LVT, 0.003 SLVT) and 0.044 mW at the top. All the block's standard cells leak 0.22 mW, 0.19% of 111.3 mW.

Macro enables
-------------

``make macro-enables`` builds release 1.5's RTL and bench from ``designs/trr_error_overflow.json`` with ``tests/macro_enables.sv``, which is bound to every ``trr_sram_256x64`` and counts the ``clk`` cycles after ``rst_n`` and those with ``ce`` high. It runs ``+test=workload`` through the simulator wrapper like the overflow reach run, cell models last, and fails unless the run ends with ``BENCH PASS`` and all 18 macros report. The Liberty view of ``fakeram_256x64`` gives the clock pin 1.345 pJ on every rising and every falling edge whatever ``ce_in`` is, which is 2.152 mW a macro at 800 MHz. With the clock gated by ``ce``, only the enabled cycles' edges remain.

.. code-block:: text

   macro_enables: clk pin 1.345 pJ a rising and 1.345 pJ a falling edge, 2.152 mW a macro at 1.25 ns
   macro_enables: predicted saving of gating all 18 macro clocks 32.44 mW
   macro_enables: parameter buffer, 16 macros, enabled 10.6% of cycles, saving 30.78 mW
   macro_enables: pointer cache, 2 macros, enabled 61.3% of cycles, saving 1.67 mW

.. list-table::
   :header-rows: 1

   * - macro
     - enabled cycles of 3,348
     - share
     - clock pin now (mW)
     - gated (mW)
     - saving (mW)
   * - ``u_ptr_cache.u_data_lo.u_macro``
     - 2,051
     - 61.3%
     - 2.152
     - 1.318
     - 0.834
   * - ``u_ptr_cache.u_data_hi.u_macro``
     - 2,051
     - 61.3%
     - 2.152
     - 1.318
     - 0.834
   * - ``u_slice0.u_param_buffer.u_bank0_low.u_macro``
     - 352
     - 10.5%
     - 2.152
     - 0.226
     - 1.926
   * - ``u_slice0.u_param_buffer.u_bank0_high.u_macro``
     - 352
     - 10.5%
     - 2.152
     - 0.226
     - 1.926
   * - ``u_slice0.u_param_buffer.u_bank1_low.u_macro``
     - 352
     - 10.5%
     - 2.152
     - 0.226
     - 1.926
   * - ``u_slice0.u_param_buffer.u_bank1_high.u_macro``
     - 352
     - 10.5%
     - 2.152
     - 0.226
     - 1.926
   * - ``u_slice1.u_param_buffer.u_bank0_low.u_macro``
     - 366
     - 10.9%
     - 2.152
     - 0.235
     - 1.917
   * - ``u_slice1.u_param_buffer.u_bank0_high.u_macro``
     - 366
     - 10.9%
     - 2.152
     - 0.235
     - 1.917
   * - ``u_slice1.u_param_buffer.u_bank1_low.u_macro``
     - 366
     - 10.9%
     - 2.152
     - 0.235
     - 1.917
   * - ``u_slice1.u_param_buffer.u_bank1_high.u_macro``
     - 366
     - 10.9%
     - 2.152
     - 0.235
     - 1.917
   * - ``u_slice2.u_param_buffer.u_bank0_low.u_macro``
     - 342
     - 10.2%
     - 2.152
     - 0.220
     - 1.932
   * - ``u_slice2.u_param_buffer.u_bank0_high.u_macro``
     - 342
     - 10.2%
     - 2.152
     - 0.220
     - 1.932
   * - ``u_slice2.u_param_buffer.u_bank1_low.u_macro``
     - 342
     - 10.2%
     - 2.152
     - 0.220
     - 1.932
   * - ``u_slice2.u_param_buffer.u_bank1_high.u_macro``
     - 342
     - 10.2%
     - 2.152
     - 0.220
     - 1.932
   * - ``u_slice3.u_param_buffer.u_bank0_low.u_macro``
     - 362
     - 10.8%
     - 2.152
     - 0.233
     - 1.919
   * - ``u_slice3.u_param_buffer.u_bank0_high.u_macro``
     - 362
     - 10.8%
     - 2.152
     - 0.233
     - 1.919
   * - ``u_slice3.u_param_buffer.u_bank1_low.u_macro``
     - 362
     - 10.8%
     - 2.152
     - 0.233
     - 1.919
   * - ``u_slice3.u_param_buffer.u_bank1_high.u_macro``
     - 362
     - 10.8%
     - 2.152
     - 0.233
     - 1.919

A slice's four macros are always enabled together. The monitor counts from the release of ``rst_n``, so its 3,348 cycles are 26 fewer than sign-off's 4,217.65 ns window. The saving leaves out the clock gates' own power, which the existing gates put at about 0.4 uW each.

Release 1.4's slice on release 1.5's bench
------------------------------------------

``tests/power/trr_slice_spare_bench15.toml`` takes the slice's design and layout (``build/trr_slice_spare/final``), its limits and its power settings, and runs it as ``dut.u_slice0`` of release 1.5's top and bench (the bench and top sources of ``designs/trr_error_overflow.json``, in ``tests/power/trr_slice_bench15.json``). The frozen comparison and spare goals of the slice's own configuration are left out. ``signoff run tests/power/trr_slice_spare_bench15.toml --only power --out build/power/trr_slice_spare_bench15`` took 320 s for the check:

.. code-block:: text

   PASS  power        3 of 3 items passed, 320 s
   figures: power_mw=22.912
   SIGNOFF PARTIAL trr_slice_spare_bench15 (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.0's bench (run r40)
     - release 1.5's bench (run r41)
   * - power_mw
     - 22.895
     - 22.912
   * - internal / switching / leakage
     - 11.261 / 1.075 / 0.559
     - 11.271 / 1.082 / 0.559
   * - parameter buffer macros
     - 19.164
     - 19.165
   * - clock tree
     - 1.219
     - 1.220
   * - list readers / merge / vertex fetch
     - 0.755 / 0.599 / 0.502
     - 0.756 / 0.600 / 0.503
   * - workload_ns
     - 4353.89
     - 4217.65

The two workloads differ by 0.017 mW, so releases 1.5 and 1.6 can be compared on release 1.5's bench with release 1.4's slice at 22.91 mW.

Own check of the top's power
----------------------------

``scripts/power_table.py --own 18.4`` sums the top's instances outside ``u_slice0`` to ``u_slice3`` and adds 2.5 mW for each of the top's own ``fakeram_256x64`` instances unless ``instances.tsv`` already holds it, which it decides from the reconciliation above. It exits 1 above the bound and 2 on an input it can't read. ``make own-power-bad`` runs it on release 1.5's top and passes only on exit 1:

.. code-block:: text

   own power: build/signoff/trr_error_overflow, 2 fakeram_256x64 of the top (2.5 mW added for each), 4 slices left out
   own power: FAIL  19.69 mW outside u_slice0 to u_slice3, bound 18.4 mW
   own power: release 1.5's top fails the check, as it must

Not run
-------

Release 1.6's configurations (``trr_slice_lp``, ``trr_lp``) had no reports yet, so ``make power-lp`` and ``make own-power-lp`` stop with exit 2 on the missing ``report.json``. Release 1.5's sign-off power checks were not run again. The enable share was measured on the RTL, not on the final netlist, and only on ``+test=workload``. No sign-off run judged the scratch configuration beyond its power check, and CI was not run.
