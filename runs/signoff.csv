name,figure,value
rdo_partition,bench_cycles,51714
rdo_partition,bench_l1_sustained_khz,1000
rdo_partition,bench_workload_end_ns,205288
rdo_partition,bench_workload_start_ns,5313
rdo_partition,cell_area_um2,344433
rdo_partition,core_area_um2,1.08411e+06
rdo_partition,die_area_um2,1.10288e+06
rdo_partition,excepted_endpoints,11138
rdo_partition,exceptions,9
rdo_partition,hold_slack_ns,0.036567
rdo_partition,max_delays_ns,4.5
rdo_partition,multicycles,3
rdo_partition,period_ns,6.25
rdo_partition,power_mw,23.9421
rdo_partition,setup_slack_ns,0.379288
rdo_partition,synth_cells,11700
rdo_partition,timed_endpoints,32227
rdo_partition,wire_length_um,1.51857e+06
rdo_top,bench_cycles,51714
rdo_top,bench_l1_sustained_khz,1000
rdo_top,bench_workload_end_ns,205288
rdo_top,bench_workload_start_ns,5313
rdo_top,cell_area_um2,627737
rdo_top,core_area_um2,5.9862e+06
rdo_top,die_area_um2,6.03432e+06
rdo_top,excepted_endpoints,24628
rdo_top,exceptions,17
rdo_top,hold_slack_ns,0.064773
rdo_top,max_delays_ns,6.25
rdo_top,multicycles,10
rdo_top,period_ns,6.25
rdo_top,power_mw,121.671
rdo_top,setup_slack_ns,0.215695
rdo_top,synth_cells,16120
rdo_top,timed_endpoints,82942
rdo_top,wire_length_um,3.28495e+06
rdo_top-eco,bench_cycles,51714
rdo_top-eco,bench_l1_sustained_khz,1000
rdo_top-eco,bench_workload_end_ns,205288
rdo_top-eco,bench_workload_start_ns,5313
rdo_top-eco,cell_area_um2,665542
rdo_top-eco,core_area_um2,5.9862e+06
rdo_top-eco,die_area_um2,6.03432e+06
rdo_top-eco,excepted_endpoints,24428
rdo_top-eco,exceptions,17
rdo_top-eco,hold_slack_ns,0.044657
rdo_top-eco,max_delays_ns,6.25
rdo_top-eco,multicycles,10
rdo_top-eco,period_ns,6.25
rdo_top-eco,power_mw,170.081
rdo_top-eco,setup_slack_ns,0.81927
rdo_top-eco,synth_cells,18734
rdo_top-eco,timed_endpoints,82600
rdo_top-eco,wire_length_um,3.57602e+06
rdo_top-eco2,bench_cycles,51714
rdo_top-eco2,bench_l1_sustained_khz,1000
rdo_top-eco2,bench_workload_end_ns,205288
rdo_top-eco2,bench_workload_start_ns,5313
rdo_top-eco2,cell_area_um2,651607
rdo_top-eco2,core_area_um2,5.9862e+06
rdo_top-eco2,die_area_um2,6.03432e+06
rdo_top-eco2,excepted_endpoints,24428
rdo_top-eco2,exceptions,17
rdo_top-eco2,hold_slack_ns,0.044657
rdo_top-eco2,max_delays_ns,6.25
rdo_top-eco2,multicycles,10
rdo_top-eco2,period_ns,6.25
rdo_top-eco2,power_mw,169.733
rdo_top-eco2,setup_slack_ns,0.81927
rdo_top-eco2,synth_cells,18734
rdo_top-eco2,timed_endpoints,82600
rdo_top-eco2,wire_length_um,3.57031e+06
