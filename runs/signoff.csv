name,figure,value
mtr,bench_peak_from_ns,575634
mtr,bench_peak_to_ns,1.69016e+06
mtr,bench_target_cycles,37062
mtr,cell_area_um2,1.0043e+06
mtr,core_area_um2,3.40864e+06
mtr,die_area_um2,3.4915e+06
mtr,excepted_endpoints,3124
mtr,exceptions,20
mtr,hold_slack_ns,0.026843
mtr,max_delays_ns,7.518
mtr,period_ns,7.518
mtr,power_mw,85.0018
mtr,setup_slack_ns,0.691749
mtr,synth_cells,48765
mtr,timed_endpoints,63275
mtr,wire_length_um,3.27569e+06
mtr_150,bench_peak_from_ns,510652
mtr_150,bench_peak_to_ns,1.49887e+06
mtr_150,bench_target_cycles,37062
mtr_150,bench_workload_transform_flags,0
mtr_150,cell_area_um2,1.0118e+06
mtr_150,core_area_um2,3.40864e+06
mtr_150,die_area_um2,3.4915e+06
mtr_150,excepted_endpoints,3124
mtr_150,exceptions,20
mtr_150,hold_slack_ns,0.049207
mtr_150,max_delays_ns,6.666
mtr_150,period_ns,6.666
mtr_150,power_mw,95.0805
mtr_150,setup_slack_ns,0.621206
mtr_150,synth_cells,49243
mtr_150,timed_endpoints,63275
mtr_150,wire_length_um,3.3129e+06
mtr_150_b0,bench_clamp_flag_reports,2
mtr_150_b0,bench_peak_from_ns,510652
mtr_150_b0,bench_peak_to_ns,1.49887e+06
mtr_150_b0,bench_target_cycles,37062
mtr_150_b0,bench_workload_transform_flags,0
mtr_150_b0,cell_area_um2,970318
mtr_150_b0,core_area_um2,3.40864e+06
mtr_150_b0,die_area_um2,3.4915e+06
mtr_150_b0,excepted_endpoints,3124
mtr_150_b0,exceptions,20
mtr_150_b0,hold_slack_ns,0.039716
mtr_150_b0,max_delays_ns,6.666
mtr_150_b0,period_ns,6.666
mtr_150_b0,power_mw,68.6341
mtr_150_b0,setup_slack_ns,0.492853
mtr_150_b0,synth_cells,42120
mtr_150_b0,timed_endpoints,64608
mtr_150_b0,wire_length_um,3.13982e+06
mtr_150_compact,bench_clamp_flag_reports,2
mtr_150_compact,bench_peak_from_ns,510652
mtr_150_compact,bench_peak_to_ns,1.49887e+06
mtr_150_compact,bench_target_cycles,37062
mtr_150_compact,bench_workload_transform_flags,0
mtr_150_compact,cell_area_um2,969555
mtr_150_compact,core_area_um2,2.72458e+06
mtr_150_compact,die_area_um2,2.79865e+06
mtr_150_compact,die_aspect_ratio,1.58081
mtr_150_compact,excepted_endpoints,3124
mtr_150_compact,exceptions,20
mtr_150_compact,hold_slack_ns,0.044608
mtr_150_compact,max_delays_ns,6.666
mtr_150_compact,period_ns,6.666
mtr_150_compact,power_mw,69.5782
mtr_150_compact,setup_slack_ns,0.813144
mtr_150_compact,synth_cells,42120
mtr_150_compact,timed_endpoints,64607
mtr_150_compact,wire_length_um,3.06344e+06
mtr_150_compact_b1,bench_clamp_flag_reports,2
mtr_150_compact_b1,bench_peak_from_ns,510652
mtr_150_compact_b1,bench_peak_to_ns,1.49887e+06
mtr_150_compact_b1,bench_target_cycles,37062
mtr_150_compact_b1,bench_workload_transform_flags,0
mtr_150_compact_b1,cell_area_um2,975761
mtr_150_compact_b1,core_area_um2,2.72458e+06
mtr_150_compact_b1,die_area_um2,2.79865e+06
mtr_150_compact_b1,die_aspect_ratio,1.58081
mtr_150_compact_b1,excepted_endpoints,3124
mtr_150_compact_b1,exceptions,20
mtr_150_compact_b1,hold_slack_ns,0.037865
mtr_150_compact_b1,max_delays_ns,6.666
mtr_150_compact_b1,period_ns,6.666
mtr_150_compact_b1,power_mw,68.9317
mtr_150_compact_b1,setup_slack_ns,0.641062
mtr_150_compact_b1,synth_cells,42084
mtr_150_compact_b1,timed_endpoints,64622
mtr_150_compact_b1,wire_length_um,3.00388e+06
mtr_150_gated,bench_peak_from_ns,510652
mtr_150_gated,bench_peak_to_ns,1.49887e+06
mtr_150_gated,bench_target_cycles,37062
mtr_150_gated,bench_workload_transform_flags,0
mtr_150_gated,cell_area_um2,977699
mtr_150_gated,core_area_um2,3.40864e+06
mtr_150_gated,die_area_um2,3.4915e+06
mtr_150_gated,excepted_endpoints,3124
mtr_150_gated,exceptions,20
mtr_150_gated,hold_slack_ns,0.066106
mtr_150_gated,max_delays_ns,6.666
mtr_150_gated,period_ns,6.666
mtr_150_gated,power_mw,74.4488
mtr_150_gated,setup_slack_ns,0.689727
mtr_150_gated,synth_cells,42202
mtr_150_gated,timed_endpoints,65094
mtr_150_gated,wire_length_um,3.11346e+06
mtr_150_gated_eco,bench_clamp_flag_reports,2
mtr_150_gated_eco,bench_peak_from_ns,510652
mtr_150_gated_eco,bench_peak_to_ns,1.49887e+06
mtr_150_gated_eco,bench_target_cycles,37062
mtr_150_gated_eco,bench_workload_transform_flags,0
mtr_150_gated_eco,cell_area_um2,977699
mtr_150_gated_eco,core_area_um2,3.40864e+06
mtr_150_gated_eco,die_area_um2,3.4915e+06
mtr_150_gated_eco,excepted_endpoints,3124
mtr_150_gated_eco,exceptions,20
mtr_150_gated_eco,hold_slack_ns,0.066165
mtr_150_gated_eco,max_delays_ns,6.666
mtr_150_gated_eco,period_ns,6.666
mtr_150_gated_eco,power_mw,74.5619
mtr_150_gated_eco,setup_slack_ns,0.264596
mtr_150_gated_eco,synth_cells,42186
mtr_150_gated_eco,timed_endpoints,65118
mtr_150_gated_eco,wire_length_um,3.11642e+06
mtr_150_r24,bench_clamp_flag_reports,2
mtr_150_r24,bench_peak_from_ns,510652
mtr_150_r24,bench_peak_to_ns,1.49887e+06
mtr_150_r24,bench_target_cycles,37062
mtr_150_r24,bench_workload_transform_flags,0
mtr_150_r24,cell_area_um2,972464
mtr_150_r24,core_area_um2,3.40864e+06
mtr_150_r24,die_area_um2,3.4915e+06
mtr_150_r24,excepted_endpoints,3124
mtr_150_r24,exceptions,20
mtr_150_r24,hold_slack_ns,0.056511
mtr_150_r24,max_delays_ns,6.666
mtr_150_r24,period_ns,6.666
mtr_150_r24,power_mw,67.9702
mtr_150_r24,setup_slack_ns,0.687328
mtr_150_r24,synth_cells,42084
mtr_150_r24,timed_endpoints,64622
mtr_150_r24,wire_length_um,3.14371e+06
mtr_eco,bench_peak_from_ns,575634
mtr_eco,bench_peak_to_ns,1.69016e+06
mtr_eco,bench_target_cycles,37062
mtr_eco,bench_workload_transform_flags,0
mtr_eco,cell_area_um2,1.00627e+06
mtr_eco,core_area_um2,3.40864e+06
mtr_eco,die_area_um2,3.4915e+06
mtr_eco,excepted_endpoints,3124
mtr_eco,exceptions,20
mtr_eco,hold_slack_ns,0.073178
mtr_eco,max_delays_ns,7.518
mtr_eco,period_ns,7.518
mtr_eco,power_mw,85.0502
mtr_eco,setup_slack_ns,0.691749
mtr_eco,synth_cells,48770
mtr_eco,timed_endpoints,63275
mtr_eco,wire_length_um,3.29898e+06
mtr_r12,bench_peak_from_ns,575634
mtr_r12,bench_peak_to_ns,1.69016e+06
mtr_r12,bench_target_cycles,37062
mtr_r12,bench_workload_transform_flags,0
mtr_r12,cell_area_um2,1.00256e+06
mtr_r12,core_area_um2,3.40864e+06
mtr_r12,die_area_um2,3.4915e+06
mtr_r12,excepted_endpoints,3124
mtr_r12,exceptions,20
mtr_r12,hold_slack_ns,0.016519
mtr_r12,max_delays_ns,7.518
mtr_r12,period_ns,7.518
mtr_r12,power_mw,85.0279
mtr_r12,setup_slack_ns,0.50643
mtr_r12,synth_cells,49011
mtr_r12,timed_endpoints,63137
mtr_r12,wire_length_um,3.25221e+06
mtr_r13,bench_peak_from_ns,575634
mtr_r13,bench_peak_to_ns,1.69016e+06
mtr_r13,bench_target_cycles,37062
mtr_r13,bench_workload_transform_flags,0
mtr_r13,cell_area_um2,1.00083e+06
mtr_r13,core_area_um2,3.40864e+06
mtr_r13,die_area_um2,3.4915e+06
mtr_r13,excepted_endpoints,3124
mtr_r13,exceptions,20
mtr_r13,hold_slack_ns,0.059608
mtr_r13,max_delays_ns,7.518
mtr_r13,period_ns,7.518
mtr_r13,power_mw,84.1096
mtr_r13,setup_slack_ns,0.841789
mtr_r13,synth_cells,49035
mtr_r13,timed_endpoints,63143
mtr_r13,wire_length_um,3.25987e+06
