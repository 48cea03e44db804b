name,figure,value
rast_slice,bench_pixel_tests_per_cycle,255.9
rast_slice,bench_pixel_tests_per_cycle_disparity_0,256
rast_slice,bench_pixel_tests_per_cycle_disparity_110,160.5
rast_slice,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_slice,bench_pixel_tests_per_cycle_disparity_55,205
rast_slice,bench_pixel_tests_per_cycle_one_tile,255.7
rast_slice,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_slice,cell_area_um2,4776.07
rast_slice,core_area_um2,6880.07
rast_slice,die_area_um2,7246.78
rast_slice,excepted_endpoints,0
rast_slice,exceptions,2
rast_slice,hold_slack_ns,0.007234
rast_slice,period_ns,0.689655
rast_slice,power_mw,6.48088
rast_slice,setup_slack_ns,0.012005
rast_slice,synth_cells,25229
rast_slice,timed_endpoints,26300
rast_slice,wire_length_um,174893
rast_slice_1g50,bench_pixel_tests_per_cycle,255.9
rast_slice_1g50,bench_pixel_tests_per_cycle_disparity_0,255.9
rast_slice_1g50,bench_pixel_tests_per_cycle_disparity_110,160
rast_slice_1g50,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_slice_1g50,bench_pixel_tests_per_cycle_disparity_55,205.4
rast_slice_1g50,bench_pixel_tests_per_cycle_one_tile,255.7
rast_slice_1g50,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_slice_1g50,cell_area_um2,4761.54
rast_slice_1g50,core_area_um2,6880.07
rast_slice_1g50,die_area_um2,7246.78
rast_slice_1g50,excepted_endpoints,0
rast_slice_1g50,exceptions,2
rast_slice_1g50,hold_slack_ns,0.007051
rast_slice_1g50,period_ns,0.666667
rast_slice_1g50,power_mw,6.55239
rast_slice_1g50,setup_slack_ns,0.014909
rast_slice_1g50,synth_cells,25008
rast_slice_1g50,timed_endpoints,26300
rast_slice_1g50,wire_length_um,178466
rast_top,bench_pixel_tests_per_cycle,255.9
rast_top,bench_pixel_tests_per_cycle_disparity_0,256
rast_top,bench_pixel_tests_per_cycle_disparity_110,160.5
rast_top,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top,bench_pixel_tests_per_cycle_disparity_55,205
rast_top,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top,cell_area_um2,11677.9
rast_top,core_area_um2,201696
rast_top,die_area_um2,205704
rast_top,excepted_endpoints,292
rast_top,exceptions,14
rast_top,hold_slack_ns,0.004002
rast_top,max_delays_ns,5.68966
rast_top,period_ns,0.689655
rast_top,power_mw,287.086
rast_top,setup_slack_ns,0.00407
rast_top,synth_cells,54046
rast_top,timed_endpoints,74758
rast_top,wire_length_um,1.63835e+06
rast_top_1g50,bench_pixel_tests_per_cycle,255.8
rast_top_1g50,bench_pixel_tests_per_cycle_disparity_0,255.9
rast_top_1g50,bench_pixel_tests_per_cycle_disparity_110,160
rast_top_1g50,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top_1g50,bench_pixel_tests_per_cycle_disparity_55,205.4
rast_top_1g50,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top_1g50,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top_1g50,cell_area_um2,11666.5
rast_top_1g50,core_area_um2,201696
rast_top_1g50,die_area_um2,205704
rast_top_1g50,excepted_endpoints,292
rast_top_1g50,exceptions,14
rast_top_1g50,hold_slack_ns,0.005518
rast_top_1g50,max_delays_ns,5.66667
rast_top_1g50,period_ns,0.666667
rast_top_1g50,power_mw,291.764
rast_top_1g50,setup_slack_ns,0.009416
rast_top_1g50,synth_cells,54376
rast_top_1g50,timed_endpoints,74752
rast_top_1g50,wire_length_um,1.63487e+06
rast_top_1g50_mend,bench_pixel_tests_per_cycle,255.8
rast_top_1g50_mend,bench_pixel_tests_per_cycle_disparity_0,255.9
rast_top_1g50_mend,bench_pixel_tests_per_cycle_disparity_110,160
rast_top_1g50_mend,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top_1g50_mend,bench_pixel_tests_per_cycle_disparity_55,205.4
rast_top_1g50_mend,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top_1g50_mend,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top_1g50_mend,cell_area_um2,11666.5
rast_top_1g50_mend,core_area_um2,201696
rast_top_1g50_mend,die_area_um2,205704
rast_top_1g50_mend,excepted_endpoints,292
rast_top_1g50_mend,exceptions,14
rast_top_1g50_mend,hold_slack_ns,0.005518
rast_top_1g50_mend,max_delays_ns,5.66667
rast_top_1g50_mend,period_ns,0.666667
rast_top_1g50_mend,power_mw,291.764
rast_top_1g50_mend,setup_slack_ns,0.009416
rast_top_1g50_mend,synth_cells,54056
rast_top_1g50_mend,timed_endpoints,74752
rast_top_1g50_mend,wire_length_um,1.63488e+06
rast_top_compact,bench_pixel_tests_per_cycle,255.8
rast_top_compact,bench_pixel_tests_per_cycle_disparity_0,256
rast_top_compact,bench_pixel_tests_per_cycle_disparity_110,160.5
rast_top_compact,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top_compact,bench_pixel_tests_per_cycle_disparity_55,205
rast_top_compact,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top_compact,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top_compact,cell_area_um2,11611.8
rast_top_compact,core_area_um2,173376
rast_top_compact,die_area_um2,177323
rast_top_compact,excepted_endpoints,292
rast_top_compact,exceptions,14
rast_top_compact,hold_slack_ns,0.008288
rast_top_compact,max_delays_ns,5.68966
rast_top_compact,period_ns,0.689655
rast_top_compact,power_mw,248.219
rast_top_compact,setup_slack_ns,0.013332
rast_top_compact,synth_cells,54230
rast_top_compact,timed_endpoints,75172
rast_top_compact,wire_length_um,1.57064e+06
rast_top_compact_mend,bench_pixel_tests_per_cycle,255.8
rast_top_compact_mend,bench_pixel_tests_per_cycle_disparity_0,256
rast_top_compact_mend,bench_pixel_tests_per_cycle_disparity_110,160.5
rast_top_compact_mend,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top_compact_mend,bench_pixel_tests_per_cycle_disparity_55,205
rast_top_compact_mend,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top_compact_mend,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top_compact_mend,cell_area_um2,11611.8
rast_top_compact_mend,core_area_um2,173376
rast_top_compact_mend,die_area_um2,177323
rast_top_compact_mend,excepted_endpoints,292
rast_top_compact_mend,exceptions,14
rast_top_compact_mend,hold_slack_ns,0.008288
rast_top_compact_mend,max_delays_ns,5.68966
rast_top_compact_mend,period_ns,0.689655
rast_top_compact_mend,power_mw,248.219
rast_top_compact_mend,setup_slack_ns,0.013332
rast_top_compact_mend,synth_cells,54202
rast_top_compact_mend,timed_endpoints,75172
rast_top_compact_mend,wire_length_um,1.57068e+06
rast_top_eco,bench_pixel_tests_per_cycle,255.8
rast_top_eco,bench_pixel_tests_per_cycle_disparity_0,256
rast_top_eco,bench_pixel_tests_per_cycle_disparity_110,160.5
rast_top_eco,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top_eco,bench_pixel_tests_per_cycle_disparity_55,205
rast_top_eco,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top_eco,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top_eco,cell_area_um2,11677.9
rast_top_eco,core_area_um2,201696
rast_top_eco,die_area_um2,205704
rast_top_eco,excepted_endpoints,292
rast_top_eco,exceptions,14
rast_top_eco,hold_slack_ns,0.004002
rast_top_eco,max_delays_ns,5.68966
rast_top_eco,period_ns,0.689655
rast_top_eco,power_mw,286.663
rast_top_eco,setup_slack_ns,0.00407
rast_top_eco,synth_cells,54216
rast_top_eco,timed_endpoints,74758
rast_top_eco,wire_length_um,1.6385e+06
rast_top_mend,bench_pixel_tests_per_cycle,255.8
rast_top_mend,bench_pixel_tests_per_cycle_disparity_0,256
rast_top_mend,bench_pixel_tests_per_cycle_disparity_110,160.5
rast_top_mend,bench_pixel_tests_per_cycle_disparity_27,239.2
rast_top_mend,bench_pixel_tests_per_cycle_disparity_55,205
rast_top_mend,bench_pixel_tests_per_cycle_one_tile,255.7
rast_top_mend,bench_pixel_tests_per_cycle_vertical_bar,256.1
rast_top_mend,cell_area_um2,11677.9
rast_top_mend,core_area_um2,201696
rast_top_mend,die_area_um2,205704
rast_top_mend,excepted_endpoints,292
rast_top_mend,exceptions,14
rast_top_mend,hold_slack_ns,0.004004
rast_top_mend,max_delays_ns,5.68966
rast_top_mend,period_ns,0.689655
rast_top_mend,power_mw,286.663
rast_top_mend,setup_slack_ns,0.004071
rast_top_mend,synth_cells,54364
rast_top_mend,timed_endpoints,74758
rast_top_mend,wire_length_um,1.63855e+06
