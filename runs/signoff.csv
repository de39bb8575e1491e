name,figure,value
dsc_slice,bench_chips_per_cycle,1
dsc_slice,bench_cycles,18190
dsc_slice,cell_area_um2,4529.95
dsc_slice,core_area_um2,10735.5
dsc_slice,die_area_um2,11197.4
dsc_slice,excepted_endpoints,0
dsc_slice,exceptions,2
dsc_slice,hold_slack_ns,0.0064
dsc_slice,period_ns,1.111
dsc_slice,power_mw,31.4875
dsc_slice,setup_slack_ns,0.023007
dsc_slice,synth_cells,28954
dsc_slice,timed_endpoints,16754
dsc_slice,wire_length_um,126441
dsc_slice_1_1,bench_chips_per_cycle,1
dsc_slice_1_1,bench_cycles,18190
dsc_slice_1_1,cell_area_um2,4488.98
dsc_slice_1_1,core_area_um2,10735.5
dsc_slice_1_1,die_area_um2,11197.4
dsc_slice_1_1,excepted_endpoints,0
dsc_slice_1_1,exceptions,2
dsc_slice_1_1,hold_slack_ns,0.005687
dsc_slice_1_1,period_ns,1.111
dsc_slice_1_1,power_mw,31.5092
dsc_slice_1_1,setup_slack_ns,0.00676
dsc_slice_1_1,synth_cells,28960
dsc_slice_1_1,timed_endpoints,16758
dsc_slice_1_1,wire_length_um,124385
dsc_slice_final,bench_chips_per_cycle,1
dsc_slice_final,bench_cycles,18190
dsc_slice_final,cell_area_um2,5011.32
dsc_slice_final,core_area_um2,10735.5
dsc_slice_final,die_area_um2,11197.4
dsc_slice_final,excepted_endpoints,0
dsc_slice_final,exceptions,2
dsc_slice_final,hold_slack_ns,0.00632
dsc_slice_final,period_ns,1.111
dsc_slice_final,power_mw,31.9784
dsc_slice_final,setup_slack_ns,0.001695
dsc_slice_final,synth_cells,32106
dsc_slice_final,timed_endpoints,18312
dsc_slice_final,wire_length_um,149650
dsc_slice_final_1_1,bench_chips_per_cycle,1
dsc_slice_final_1_1,bench_cycles,18190
dsc_slice_final_1_1,cell_area_um2,5018
dsc_slice_final_1_1,core_area_um2,10735.5
dsc_slice_final_1_1,die_area_um2,11197.4
dsc_slice_final_1_1,excepted_endpoints,0
dsc_slice_final_1_1,exceptions,2
dsc_slice_final_1_1,hold_slack_ns,0.01
dsc_slice_final_1_1,period_ns,1.111
dsc_slice_final_1_1,power_mw,32.0121
dsc_slice_final_1_1,setup_slack_ns,0.007742
dsc_slice_final_1_1,synth_cells,32108
dsc_slice_final_1_1,timed_endpoints,18316
dsc_slice_final_1_1,wire_length_um,148261
dsc_top,bench_chips_per_cycle,1
dsc_top,bench_cycles,11835
dsc_top,cell_area_um2,3210.31
dsc_top,core_area_um2,89621.5
dsc_top,die_area_um2,91012.8
dsc_top,excepted_endpoints,491
dsc_top,exceptions,12
dsc_top,hold_slack_ns,0.002653
dsc_top,max_delays_ns,3.347
dsc_top,period_ns,1.111
dsc_top,power_mw,196.096
dsc_top,setup_slack_ns,0.051647
dsc_top,synth_cells,14159
dsc_top,timed_endpoints,21116
dsc_top,wire_length_um,250495
dsc_top_1_1,bench_chips_per_cycle,1
dsc_top_1_1,bench_cycles,11835
dsc_top_1_1,cell_area_um2,3210.31
dsc_top_1_1,core_area_um2,89621.5
dsc_top_1_1,die_area_um2,91012.8
dsc_top_1_1,excepted_endpoints,491
dsc_top_1_1,exceptions,12
dsc_top_1_1,hold_slack_ns,0.002653
dsc_top_1_1,max_delays_ns,3.347
dsc_top_1_1,period_ns,1.111
dsc_top_1_1,power_mw,196.228
dsc_top_1_1,setup_slack_ns,0.051647
dsc_top_1_1,synth_cells,14159
dsc_top_1_1,timed_endpoints,21116
dsc_top_1_1,wire_length_um,250495
dsc_top_final,bench_chips_per_cycle,1
dsc_top_final,bench_cycles,11835
dsc_top_final,cell_area_um2,3210.31
dsc_top_final,core_area_um2,89621.5
dsc_top_final,die_area_um2,91012.8
dsc_top_final,excepted_endpoints,491
dsc_top_final,exceptions,12
dsc_top_final,hold_slack_ns,0.002653
dsc_top_final,max_delays_ns,3.347
dsc_top_final,period_ns,1.111
dsc_top_final,power_mw,199.042
dsc_top_final,setup_slack_ns,0.051647
dsc_top_final,synth_cells,14159
dsc_top_final,timed_endpoints,21116
dsc_top_final,wire_length_um,250495
dsc_top_final_1_1,bench_chips_per_cycle,1
dsc_top_final_1_1,bench_cycles,11835
dsc_top_final_1_1,cell_area_um2,3210.31
dsc_top_final_1_1,core_area_um2,89621.5
dsc_top_final_1_1,die_area_um2,91012.8
dsc_top_final_1_1,excepted_endpoints,491
dsc_top_final_1_1,exceptions,12
dsc_top_final_1_1,hold_slack_ns,0.002653
dsc_top_final_1_1,max_delays_ns,3.347
dsc_top_final_1_1,period_ns,1.111
dsc_top_final_1_1,power_mw,199.172
dsc_top_final_1_1,setup_slack_ns,0.051647
dsc_top_final_1_1,synth_cells,14159
dsc_top_final_1_1,timed_endpoints,21116
dsc_top_final_1_1,wire_length_um,250495
