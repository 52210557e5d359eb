name,figure,value
trr,bench_cycles,3483
trr,bench_param_read_contended_max,5
trr,bench_param_read_contended_min,5
trr,bench_param_read_cycles,5
trr,bench_param_read_min_cycles,5
trr,bench_prims_per_cycle,4
trr,cell_area_um2,4250.84
trr,core_area_um2,86085.9
trr,die_area_um2,86175.6
trr,excepted_endpoints,444
trr,exceptions,10
trr,hold_slack_ns,0.001314
trr,max_delays_ns,1.25
trr,period_ns,1.25
trr,power_mw,111.122
trr,setup_slack_ns,0.231
trr,synth_cells,15610
trr,timed_endpoints,35150
trr,wire_length_um,581014
trr_1g,bench_cycles,3548
trr_1g,bench_param_read_contended_max,5
trr_1g,bench_param_read_contended_min,5
trr_1g,bench_param_read_cycles,5
trr_1g,bench_param_read_min_cycles,5
trr_1g,bench_prims_per_cycle,4
trr_1g,cell_area_um2,4532.44
trr_1g,core_area_um2,86085.9
trr_1g,die_area_um2,86175.6
trr_1g,excepted_endpoints,676
trr_1g,exceptions,10
trr_1g,hold_slack_ns,0.005784
trr_1g,max_delays_ns,1
trr_1g,period_ns,1
trr_1g,power_mw,139.457
trr_1g,setup_slack_ns,0.117257
trr_1g,synth_cells,15586
trr_1g,timed_endpoints,35174
trr_1g,wire_length_um,585968
trr_error_clear,bench_cycles,3374
trr_error_clear,bench_param_read_contended_max,5
trr_error_clear,bench_param_read_contended_min,5
trr_error_clear,bench_param_read_cycles,5
trr_error_clear,bench_param_read_min_cycles,5
trr_error_clear,bench_prims_per_cycle,4
trr_error_clear,cell_area_um2,4260.76
trr_error_clear,core_area_um2,86085.9
trr_error_clear,die_area_um2,86175.6
trr_error_clear,excepted_endpoints,672
trr_error_clear,exceptions,10
trr_error_clear,hold_slack_ns,0.003563
trr_error_clear,max_delays_ns,1.25
trr_error_clear,period_ns,1.25
trr_error_clear,power_mw,111.19
trr_error_clear,setup_slack_ns,0.226371
trr_error_clear,synth_cells,15584
trr_error_clear,timed_endpoints,35150
trr_error_clear,wire_length_um,587450
trr_error_overflow,bench_cycles,3374
trr_error_overflow,bench_param_read_contended_max,5
trr_error_overflow,bench_param_read_contended_min,5
trr_error_overflow,bench_param_read_cycles,5
trr_error_overflow,bench_param_read_min_cycles,5
trr_error_overflow,bench_prims_per_cycle,4
trr_error_overflow,cell_area_um2,4371.32
trr_error_overflow,core_area_um2,86085.9
trr_error_overflow,die_area_um2,86175.6
trr_error_overflow,excepted_endpoints,680
trr_error_overflow,exceptions,10
trr_error_overflow,hold_slack_ns,0.008362
trr_error_overflow,max_delays_ns,1.25
trr_error_overflow,period_ns,1.25
trr_error_overflow,power_mw,111.084
trr_error_overflow,setup_slack_ns,0.229862
trr_error_overflow,synth_cells,15652
trr_error_overflow,timed_endpoints,35178
trr_error_overflow,wire_length_um,591124
trr_lp,bench_cycles,3374
trr_lp,bench_param_read_contended_max,5
trr_lp,bench_param_read_contended_min,5
trr_lp,bench_param_read_cycles,5
trr_lp,bench_param_read_min_cycles,5
trr_lp,bench_prims_per_cycle,4
trr_lp,cell_area_um2,4406.73
trr_lp,core_area_um2,86085.9
trr_lp,die_area_um2,86175.6
trr_lp,excepted_endpoints,676
trr_lp,exceptions,10
trr_lp,hold_slack_ns,0.006556
trr_lp,max_delays_ns,1.25
trr_lp,period_ns,1.25
trr_lp,power_mw,78.3125
trr_lp,setup_slack_ns,0.223236
trr_lp,synth_cells,15605
trr_lp,timed_endpoints,35158
trr_lp,wire_length_um,583902
trr_si,bench_cycles,3374
trr_si,bench_param_read_contended_max,5
trr_si,bench_param_read_contended_min,5
trr_si,bench_param_read_cycles,5
trr_si,bench_param_read_min_cycles,5
trr_si,bench_prims_per_cycle,4
trr_si,cell_area_um2,4279.36
trr_si,core_area_um2,86085.9
trr_si,die_area_um2,86175.6
trr_si,excepted_endpoints,672
trr_si,exceptions,10
trr_si,hold_slack_ns,0.007977
trr_si,max_delays_ns,1.25
trr_si,period_ns,1.25
trr_si,power_mw,111.259
trr_si,setup_slack_ns,0.231043
trr_si,synth_cells,15584
trr_si,timed_endpoints,35150
trr_si,wire_length_um,588391
trr_slice,bench_cycles,3483
trr_slice,bench_param_read_contended_max,5
trr_slice,bench_param_read_contended_min,5
trr_slice,bench_param_read_cycles,5
trr_slice,bench_param_read_min_cycles,5
trr_slice,bench_prims_per_cycle,4
trr_slice,cell_area_um2,4547.25
trr_slice,core_area_um2,13449.8
trr_slice,die_area_um2,13465.6
trr_slice,excepted_endpoints,0
trr_slice,exceptions,2
trr_slice,hold_slack_ns,0.004251
trr_slice,period_ns,1.25
trr_slice,power_mw,22.89
trr_slice,setup_slack_ns,0.120049
trr_slice,synth_cells,19226
trr_slice,timed_endpoints,33806
trr_slice,wire_length_um,201367
trr_slice_1g,bench_cycles,3548
trr_slice_1g,bench_param_read_contended_max,5
trr_slice_1g,bench_param_read_contended_min,5
trr_slice_1g,bench_param_read_cycles,5
trr_slice_1g,bench_param_read_min_cycles,5
trr_slice_1g,bench_prims_per_cycle,4
trr_slice_1g,cell_area_um2,4693.3
trr_slice_1g,core_area_um2,13449.8
trr_slice_1g,die_area_um2,13465.6
trr_slice_1g,excepted_endpoints,0
trr_slice_1g,exceptions,2
trr_slice_1g,hold_slack_ns,0.0084
trr_slice_1g,period_ns,1
trr_slice_1g,power_mw,28.4765
trr_slice_1g,setup_slack_ns,0.048851
trr_slice_1g,synth_cells,18764
trr_slice_1g,timed_endpoints,33806
trr_slice_1g,wire_length_um,208140
trr_slice_lp,bench_cycles,3374
trr_slice_lp,bench_param_read_contended_max,5
trr_slice_lp,bench_param_read_contended_min,5
trr_slice_lp,bench_param_read_cycles,5
trr_slice_lp,bench_param_read_min_cycles,5
trr_slice_lp,bench_prims_per_cycle,4
trr_slice_lp,cell_area_um2,4616.35
trr_slice_lp,core_area_um2,13449.8
trr_slice_lp,die_area_um2,13465.6
trr_slice_lp,excepted_endpoints,0
trr_slice_lp,exceptions,2
trr_slice_lp,hold_slack_ns,0.008774
trr_slice_lp,period_ns,1.25
trr_slice_lp,power_mw,15.1207
trr_slice_lp,setup_slack_ns,0.180818
trr_slice_lp,synth_cells,18786
trr_slice_lp,timed_endpoints,33814
trr_slice_lp,wire_length_um,208491
trr_slice_si,bench_cycles,3483
trr_slice_si,bench_param_read_contended_max,5
trr_slice_si,bench_param_read_contended_min,5
trr_slice_si,bench_param_read_cycles,5
trr_slice_si,bench_param_read_min_cycles,5
trr_slice_si,bench_prims_per_cycle,4
trr_slice_si,cell_area_um2,4552.81
trr_slice_si,core_area_um2,13449.8
trr_slice_si,die_area_um2,13465.6
trr_slice_si,excepted_endpoints,0
trr_slice_si,exceptions,2
trr_slice_si,hold_slack_ns,0.006997
trr_slice_si,period_ns,1.25
trr_slice_si,power_mw,22.8944
trr_slice_si,setup_slack_ns,0.119105
trr_slice_si,synth_cells,19226
trr_slice_si,timed_endpoints,33806
trr_slice_si,wire_length_um,202153
trr_slice_spare,bench_cycles,3483
trr_slice_spare,bench_param_read_contended_max,5
trr_slice_spare,bench_param_read_contended_min,5
trr_slice_spare,bench_param_read_cycles,5
trr_slice_spare,bench_param_read_min_cycles,5
trr_slice_spare,bench_prims_per_cycle,4
trr_slice_spare,cell_area_um2,4607.11
trr_slice_spare,core_area_um2,13449.8
trr_slice_spare,die_area_um2,13465.6
trr_slice_spare,excepted_endpoints,0
trr_slice_spare,exceptions,2
trr_slice_spare,hold_slack_ns,0.007719
trr_slice_spare,period_ns,1.25
trr_slice_spare,power_mw,22.8952
trr_slice_spare,setup_slack_ns,0.119994
trr_slice_spare,synth_cells,19226
trr_slice_spare,timed_endpoints,33806
trr_slice_spare,wire_length_um,202500
trr_spare,bench_cycles,3374
trr_spare,bench_param_read_contended_max,5
trr_spare,bench_param_read_contended_min,5
trr_spare,bench_param_read_cycles,5
trr_spare,bench_param_read_min_cycles,5
trr_spare,bench_prims_per_cycle,4
trr_spare,cell_area_um2,4409.28
trr_spare,core_area_um2,86085.9
trr_spare,die_area_um2,86175.6
trr_spare,excepted_endpoints,672
trr_spare,exceptions,10
trr_spare,hold_slack_ns,0.007977
trr_spare,max_delays_ns,1.25
trr_spare,period_ns,1.25
trr_spare,power_mw,111.264
trr_spare,setup_slack_ns,0.230824
trr_spare,synth_cells,15584
trr_spare,timed_endpoints,35150
trr_spare,wire_length_um,589147
