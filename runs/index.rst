Runs
====

Each row is one run of the flow or of the testbench that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty. Placement-stage timing uses ideal clocks and estimated parasitics, so hold figures are before any clock tree or hold repair. Overflow and DRC columns stay empty until a run reaches global or detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - cells
   * - r01
     - 4764046
     - trr_slice, OUTSTANDING 16
     - detailed placement
     - +157.6
     - 0
     - +10.2
     -
     -
     - core 89.7 x 142.0 um
     - 19,162
   * - r01
     - 4764046
     - trr
     - detailed placement
     - +228.1
     - 0
     - -8.8
     -
     -
     - die 406.3 x 203.1 um
     - 19,960
   * - r02
     - ee32625
     - trr_slice, OUTSTANDING 32
     - detailed placement
     - +121.0
     - 0
     - +6.7
     -
     -
     - core 91.9 x 146.3 um
     - 20,707
   * - r03
     - fbb6095
     - trr
     - detailed placement
     - +125.8
     - 0
     - -9.6
     -
     -
     - die 415.2 x 207.6 um
     - 21,085
   * - r10
     - 1c43198
     - trr_slice
     - GDS, whole sign-off
     - +124.6
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - core 91.9 x 146.3 um
     - 24,806
   * - r11
     - 1c43198
     - trr
     - GDS, partial sign-off
     - +198.0
     - 0
     - +10.0 (FF)
     - 0
     - 0 (router); deck see r12
     - die 415.2 x 207.6 um
     - 28,178
   * - r13
     - dafb403
     - both, flat
     - flat timing of the routed levels
     - -175.0
     - -18,416.8
     - -312.0 (SS)
     -
     -
     -
     -
   * - r14
     - bca0b98
     - both, flat
     - flat timing with the tree built
     - +118.5
     - 0
     - +1.5 (FF)
     -
     -
     -
     -
   * - r16
     - b645014
     - trr_slice
     - detailed routing, hold repair with delay cells
     - +111.9
     - 0
     - +6.7 (FF)
     -
     - 0
     - 55.1% routed
     - 22,857
   * - r16, r17
     - b645014
     - trr
     - detailed routing, new grid, pin table
     - +208.5
     - 0
     - +6.0 (FF)
     - 99 edges (global)
     - 0
     - die 415.152 x 207.576 um
     - 23,003
   * - r18
     - 331bbd1
     - both, sign-off
     - SIGNOFF PASS at both levels, recorded
     - +120.0 / +231.0
     - 0
     - +4.3 / +1.3 (FF)
     -
     - 0
     - 13,465.6 / 86,175.6 um2
     - 22,857 / 23,003
   * - r19
     - f1cf431
     - trr, gate-level bench
     - cause of the gate-level cycle counts found in the testbench
     -
     -
     -
     -
     -
     -
     -
   * - r20
     - c75ae18
     - trr_error_clear
     - ECO routed and filled, --only sign-off runs pass
     - +226.4
     - 0
     - +3.6 (FF)
     -
     - 0
     - die 415.152 x 207.576 um
     - 23,135
   * - r21
     - bc5535e
     - all three, sign-off
     - SIGNOFF PASS for trr_slice, trr and trr_error_clear, recorded
     - +120.0 / +231.0 / +226.4
     - 0
     - +4.3 / +1.3 / +3.6 (FF)
     -
     - 0
     - 13,465.6 / 86,175.6 / 86,175.6 um2
     - 22,857 / 23,003 / 23,135
   * - r22
     - 84a27c3
     - trr_slice_1g / trr_1g, released settings
     - GDS, flow timing
     - +73.7 / +88.0
     - 0
     - +7.7 / +5.9 (FF)
     - 0
     - 0
     - 13,465.6 / 86,175.6 um2
     - 23,176 / 22,882
   * - r23
     - 1f33d20
     - trr_slice_1g / trr_1g, coupling-aware repair, clock delays, budgets (A5)
     - GDS, flow timing
     - +48.0 / +99.8
     - 0
     - +9.0 / +7.7 (FF)
     - 0
     - 0
     - 13,465.6 / 86,175.6 um2
     - 24,211 / 24,471
   * - r24
     - c8ce5e9
     - trr_slice_1g / trr_1g, sign-off
     - SIGNOFF OPEN for both (testbench reset race at 1.0 ns), recorded
     - +48.9 / +112.2
     - 0
     - +8.4 / +7.4 (FF)
     -
     - 0
     - 13,465.6 / 86,175.6 um2
     - 24,211 / 24,471
   * - r25
     - 13dfba6
     - all five, release run from a clean clone
     - SIGNOFF PASS for trr_slice, trr and trr_error_clear; OPEN for trr_slice_1g and trr_1g (pending rows); record compared
     - +120.0 / +231.0 / +226.4 / +48.9 / +112.2
     - 0
     - +4.3 / +1.3 / +3.6 / +8.4 / +7.4 (FF)
     -
     - 0
     - as r21 and r24
     - as r21 and r24
   * - r26
     - 783c2fd
     - trr_slice_1g / trr_1g, armed top checks, long routes on the routed tops
     - gate-level simulation of the grade slice passes 24 of 24; long routes pass at the references' resistivity on all three tops
     - long routes: grade +138.9 (pass-through), 1.1 top +206.5
     -
     -
     -
     -
     - as r24
     - as r24
   * - r27
     - 7254530
     - trr_slice_1g / trr_1g, new testbench checks, sign-off
     - SIGNOFF PASS for both, recorded
     - +48.9 / +112.2
     - 0
     - +8.4 / +7.4 (FF)
     -
     - 0
     - as r24
     - as r24
   * - r28
     - 1fb2044
     - all five, release run from a clean clone
     - SIGNOFF PASS for all five; record compared
     - +120.0 / +231.0 / +226.4 / +48.9 / +112.2
     - 0
     - +4.3 / +1.3 / +3.6 / +8.4 / +7.4 (FF)
     -
     - 0
     - as r21 and r24
     - as r21 and r24
   * - r29
     - 4d2852c
     - trr_slice and trr_error_clear, coupling estimate of the released layouts
     - routed, estimate only
     - with coupling: +18.2 / -16.8
     - 
     - with coupling: -18.4 / -18.7 (FF), -15.9 / -21.4 (SS)
     -
     -
     - as r21
     - as r21
   * - r30
     - 32651a3
     - trr_slice_si and trr_si, crosstalk repair A3
     - repaired, routed, GDS
     - with coupling: +15.9 / +20.5; without: +111.9 / +214.8
     - 0
     - with coupling: +3.2 / +3.0 (FF), +14.2 / +4.4 (SS)
     -
     - 0
     - as r21
     - 22,947 / 23,418
   * - r31
     - e3a2548
     - trr_slice_si and trr_si, recorded sign-off
     - SIGNOFF PASS for both
     - +119.1 / +231.0
     - 0
     - +7.0 / +8.0 (FF)
     -
     - 0
     - as r21
     - 22,947 / 23,418
   * - r32
     - 48ae9f5
     - all seven, release run from a clean clone
     - SIGNOFF PASS for all seven; record compared
     - +120.0 / +231.0 / +226.4 / +119.1 / +231.0 / +48.9 / +112.2
     - 0
     - +4.3 / +1.3 / +3.6 / +7.0 / +8.0 / +8.4 / +7.4 (FF)
     -
     - 0
     - as r21, r24 and r31
     - as r21, r24 and r31
   * - r33
     - ffa8b84
     - trr_slice_spare and trr_spare, spare insertion and recorded sign-off
     - SIGNOFF PASS for both (A2); A1 missed the top's goal on nets rerouted
     - +120.0 / +230.8
     - 0
     - +7.7 / +8.0 (FF)
     -
     - 0
     - as r21
     - 23,339 / 24,356
   * - r34
     - f2dfecd
     - trr_spare, metal-only change trial (not released)
     - frozen PASS on base layers and logic
     - +214.5 (stage)
     - 0
     - +8.6 (stage, FF)
     -
     - 0
     - as r21
     - 24,356
   * - r35
     - f2dfecd
     - all nine, release run from a clean clone
     - SIGNOFF PASS for all nine; record compared
     - +120.0 / +231.0 / +226.4 / +119.1 / +231.0 / +120.0 / +230.8 / +48.9 / +112.2
     - 0
     - +4.3 / +1.3 / +3.6 / +7.0 / +8.0 / +7.7 / +8.0 / +8.4 / +7.4 (FF)
     -
     - 0
     - as r21, r24, r31 and r33
     - as r21, r24, r31 and r33
   * - r36
     - cfeddcb
     - trr_error_overflow, metal-only change (four attempts) and recorded sign-off
     - SIGNOFF OPEN, goals (nets rerouted 66, at most 34) pending
     - +230.8
     - 0
     - +8.0 (FF)
     -
     - 0
     - as r21
     - 24,356
   * - r37
     - 3fc5f9f
     - all ten, release run from a clean clone
     - SIGNOFF PASS for nine, OPEN for trr_error_overflow (goals pending); record compared
     - +120.0 / +231.0 / +226.4 / +119.1 / +231.0 / +120.0 / +230.8 / +230.8 / +48.9 / +112.2
     - 0
     - +4.3 / +1.3 / +3.6 / +7.0 / +8.0 / +7.7 / +8.0 / +8.0 / +8.4 / +7.4 (FF)
     -
     - 0
     - as r21, r24, r31, r33 and r36
     - as r21, r24, r31, r33 and r36
   * - r38
     - d4d60d9
     - trr_error_overflow, bench and reach run
     - reset table of the interface checked at the ports in three release orders; each clear case reached 5 times at both clear latencies (was once)
     -
     -
     -
     -
     -
     -
     -
   * - r39
     - 0b69549
     - trr_error_overflow, kept wiring with spliced branches (trial, attempts 5 and 6) and recorded sign-off
     - SIGNOFF PASS, nets rerouted 27 (at most 34), no neighbour moved, 6 changed masks
     - +230.8
     - 0
     - +8.0 (FF)
     -
     - 0
     - as r21
     - 24,356
   * - r40
     - e685e4d
     - all ten, release run from a clean clone
     - SIGNOFF PASS for all ten; record compared
     - +120.0 / +231.0 / +226.4 / +119.1 / +231.0 / +120.0 / +230.8 / +230.8 / +48.9 / +112.2
     - 0
     - +4.3 / +1.3 / +3.6 / +7.0 / +8.0 / +7.7 / +8.0 / +8.0 / +8.4 / +7.4 (FF)
     -
     - 0
     - as r21, r24, r31, r33 and r36
     - as r21, r24, r31, r33 and r36
   * - r41
     - 7287b9d
     - trr_slice_spare on release 1.5's bench; trr_slice_spare and trr_error_overflow read from run r40
     - power check alone: slice 22.912 mW (22.895 on release 1.0's bench), top 111.267 mW, 19.69 mW outside the slices
     -
     -
     -
     -
     -
     -
     -
   * - r42
     - bb89e0c to 4c4e9c8
     - trr_slice_lp, trr_lp, layouts of release 1.6
     - final, with macro clock arrival, pins, utilization and the proof settled; slice placed at 53.088%, 53.051% and 53.011%
     - slice +180.8 ps at sign-off of the released layout (run r43)
     -
     -
     -
     - 0
     - slice 13,465.6 um2, die 86,175.6 um2
     -
   * - r43
     - c29bf56 to 59c2f06
     - trr_slice_lp, trr_lp, recorded sign-off
     - SIGNOFF PASS for both; the top's first two runs failed electrical (scan enable slew) and flat hold
     - +180.8 / +223.2
     - 0
     - +8.8 / +6.6 (FF)
     -
     - 0
     - as r42
     - 23,033 / 24,494
   * - r44
     - 59c2f06
     - all twelve, release run from a clean clone
     - stopped at the session's end while signing off trr_lp; SIGNOFF PASS with record compared for the other eleven
     - as r40 for the ten released; trr_slice_lp +180.8
     - 0
     - as r40; trr_slice_lp +8.8 (FF)
     -
     - 0
     - as r40 and r43
     - as r40 and r43
   * - r45
     - 75d71af to 21f8270
     - trr_error_overflow, trr_1g, configuration copy mend, new tops, recorded sign-off
     - SIGNOFF PASS for both tops and both slices; the first mend failed the locked bench, and release 1.5's first two new tops failed electrical (scan enable slew)
     - +229.9 (1.5 top) / +117.3 (1.2 top)
     - 0
     - +8.4 / +5.8 (FF)
     -
     - 0
     - die 86,175.6 um2, as r18
     - top 24,601 (1.5)
   * - r46
     - 01d5c1c
     - trr_slice_spare, trr_error_overflow, trr_slice_1g, trr_1g from a clean clone
     - SIGNOFF PASS for all four with record compared; withdrawn shape and every own check pass
     - as r45
     - 0
     - as r45
     -
     - 0
     - as r45
     - as r45

Cell counts leave out the tap cells (1,744 in a slice, 2,382 at the top) and, after routing, the fillers. Rows r10 and r11 give sign-off timing with extracted parasitics; the hold column there is the fast corner's. Rows r16 and r17 give the flow's timing after routing, at SS for setup and FF for hold. The records below give the cause and the figures of each decision.

.. toctree::

   r01_outstanding
   r02_first_bench
   r03_placed_trial
   r10_slice_routing
   r11_top_routing
   r12_signoff
   r13_flat_timing
   r14_flat_timing_fix
   r15_mutants
   r16_hold_and_cells
   r17_grid_and_pins
   r18_signoff
   r19_gate_cycles
   r20_error_clear_eco
   r21_signoff
   r22_grade_trial
   r23_grade_closure
   r24_grade_signoff
   r25_release_signoff
   r26_reset_race_and_long_routes
   r27_grade_tests_and_signoff
   r28_release_signoff
   r29_crosstalk_culprits
   r30_crosstalk_repair
   r31_crosstalk_signoff
   r32_release_signoff
   r33_spare_insertion
   r34_metal_change_trial
   r35_release_signoff
   r36_overflow_metal_change
   r37_release_signoff
   r38_reset_table_and_reach
   r39_overflow_kept_wiring
   r40_release_signoff
   r41_power_analysis
   r42_lp_layouts
   r43_lp_signoff
   r44_release_signoff
   r45_copy_reset_mend
   r46_mend_clean_clone
