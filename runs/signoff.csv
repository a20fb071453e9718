name,figure,value
sca_slice,bench_axis_beats_per_cycle,1
sca_slice,bench_cycles,8326
sca_slice,bench_samples_per_cycle,1
sca_slice,bench_spectrum_cycles_per_point,1
sca_slice,cell_area_um2,9925.01
sca_slice,core_area_um2,26302.3
sca_slice,die_area_um2,26462.4
sca_slice,excepted_endpoints,0
sca_slice,exceptions,4
sca_slice,hold_slack_ns,0.007663
sca_slice,period_ns,0.941
sca_slice,power_mw,99.3596
sca_slice,setup_slack_ns,0.003204
sca_slice,synth_cells,61444
sca_slice,timed_endpoints,39607
sca_slice,wire_length_um,379309
verden_sca,bench_axis_beats_per_cycle,1
verden_sca,bench_cycles,8507
verden_sca,bench_samples_per_cycle,1
verden_sca,bench_spectrum_cycles_per_point,1
verden_sca,cell_area_um2,5630.53
verden_sca,core_area_um2,277058
verden_sca,die_area_um2,279637
verden_sca,excepted_endpoints,410
verden_sca,exceptions,16
verden_sca,hold_slack_ns,-0.0558
verden_sca,max_delays_ns,10.941
verden_sca,period_ns,0.941
verden_sca,setup_slack_ns,-0.357356
verden_sca,synth_cells,20958
verden_sca,timed_endpoints,37297
verden_sca,wire_length_um,775735
