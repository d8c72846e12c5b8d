name,figure,value
cavally_egr,bench_latency_cycles,12
cavally_egr,bench_row_cycles,8
cavally_egr,bench_sustained_end_ns,59808.4
cavally_egr,bench_sustained_start_ns,1575.7
cavally_egr,cell_area_um2,6115.2
cavally_egr,core_area_um2,18372.1
cavally_egr,die_area_um2,19637.7
cavally_egr,excepted_endpoints,400
cavally_egr,exceptions,16
cavally_egr,hold_slack_ns,0.009304
cavally_egr,max_delays_ns,10.909
cavally_egr,period_ns,0.909
cavally_egr,power_mw,30.6683
cavally_egr,setup_slack_ns,0.040763
cavally_egr,synth_cells,31271
cavally_egr,timed_endpoints,36686
cavally_egr,wire_length_um,253819
cavally_egr-1200,bench_latency_cycles,12
cavally_egr-1200,bench_row_cycles,7.999
cavally_egr-1200,bench_sustained_end_ns,54840.1
cavally_egr-1200,bench_sustained_start_ns,1477.4
cavally_egr-1200,cell_area_um2,6140.37
cavally_egr-1200,core_area_um2,18372.1
cavally_egr-1200,die_area_um2,19637.7
cavally_egr-1200,excepted_endpoints,400
cavally_egr-1200,exceptions,16
cavally_egr-1200,hold_slack_ns,0.013229
cavally_egr-1200,max_delays_ns,10.833
cavally_egr-1200,period_ns,0.833
cavally_egr-1200,power_mw,33.4308
cavally_egr-1200,setup_slack_ns,0.035309
cavally_egr-1200,synth_cells,31859
cavally_egr-1200,timed_endpoints,36698
cavally_egr-1200,wire_length_um,253344
cavally_egr-1200-compact,bench_latency_cycles,12
cavally_egr-1200-compact,bench_row_cycles,7.999
cavally_egr-1200-compact,bench_sustained_end_ns,54840.1
cavally_egr-1200-compact,bench_sustained_start_ns,1477.4
cavally_egr-1200-compact,cell_area_um2,6361.43
cavally_egr-1200-compact,core_area_um2,16087.5
cavally_egr-1200-compact,die_area_um2,17273.5
cavally_egr-1200-compact,excepted_endpoints,400
cavally_egr-1200-compact,exceptions,16
cavally_egr-1200-compact,hold_slack_ns,0.013506
cavally_egr-1200-compact,max_delays_ns,10.833
cavally_egr-1200-compact,period_ns,0.833
cavally_egr-1200-compact,power_mw,31.5915
cavally_egr-1200-compact,setup_slack_ns,0.02342
cavally_egr-1200-compact,synth_cells,32179
cavally_egr-1200-compact,timed_endpoints,37008
cavally_egr-1200-compact,wire_length_um,251998
cavally_egr-1200-low-power,bench_latency_cycles,12
cavally_egr-1200-low-power,bench_row_cycles,7.999
cavally_egr-1200-low-power,bench_sustained_end_ns,54840.1
cavally_egr-1200-low-power,bench_sustained_start_ns,1477.4
cavally_egr-1200-low-power,cell_area_um2,6085.87
cavally_egr-1200-low-power,core_area_um2,18372.1
cavally_egr-1200-low-power,die_area_um2,19637.7
cavally_egr-1200-low-power,excepted_endpoints,400
cavally_egr-1200-low-power,exceptions,16
cavally_egr-1200-low-power,hold_slack_ns,0.0125
cavally_egr-1200-low-power,max_delays_ns,10.833
cavally_egr-1200-low-power,period_ns,0.833
cavally_egr-1200-low-power,power_mw,31.5503
cavally_egr-1200-low-power,setup_slack_ns,0.035917
cavally_egr-1200-low-power,synth_cells,32196
cavally_egr-1200-low-power,timed_endpoints,37004
cavally_egr-1200-low-power,wire_length_um,251147
cavally_egr-1200-share-off,bench_latency_cycles,12
cavally_egr-1200-share-off,bench_row_cycles,7.999
cavally_egr-1200-share-off,bench_sustained_end_ns,54840.1
cavally_egr-1200-share-off,bench_sustained_start_ns,1477.4
cavally_egr-1200-share-off,cell_area_um2,6337.07
cavally_egr-1200-share-off,core_area_um2,18372.1
cavally_egr-1200-share-off,die_area_um2,19637.7
cavally_egr-1200-share-off,excepted_endpoints,400
cavally_egr-1200-share-off,exceptions,16
cavally_egr-1200-share-off,hold_slack_ns,0.0125
cavally_egr-1200-share-off,max_delays_ns,10.833
cavally_egr-1200-share-off,period_ns,0.833
cavally_egr-1200-share-off,power_mw,31.5551
cavally_egr-1200-share-off,setup_slack_ns,0.035909
cavally_egr-1200-share-off,synth_cells,32179
cavally_egr-1200-share-off,timed_endpoints,37008
cavally_egr-1200-share-off,wire_length_um,252702
cavally_egr-1200-spares,bench_latency_cycles,12
cavally_egr-1200-spares,bench_row_cycles,7.999
cavally_egr-1200-spares,bench_sustained_end_ns,54840.1
cavally_egr-1200-spares,bench_sustained_start_ns,1477.4
cavally_egr-1200-spares,cell_area_um2,6337.07
cavally_egr-1200-spares,core_area_um2,18372.1
cavally_egr-1200-spares,die_area_um2,19637.7
cavally_egr-1200-spares,excepted_endpoints,400
cavally_egr-1200-spares,exceptions,16
cavally_egr-1200-spares,hold_slack_ns,0.0125
cavally_egr-1200-spares,max_delays_ns,10.833
cavally_egr-1200-spares,period_ns,0.833
cavally_egr-1200-spares,power_mw,31.5533
cavally_egr-1200-spares,setup_slack_ns,0.035909
cavally_egr-1200-spares,synth_cells,32196
cavally_egr-1200-spares,timed_endpoints,37004
cavally_egr-1200-spares,wire_length_um,252322
cavally_egr-eco,bench_latency_cycles,12
cavally_egr-eco,bench_row_cycles,8
cavally_egr-eco,bench_sustained_end_ns,59808.4
cavally_egr-eco,bench_sustained_start_ns,1575.7
cavally_egr-eco,cell_area_um2,6117.56
cavally_egr-eco,core_area_um2,18372.1
cavally_egr-eco,die_area_um2,19637.7
cavally_egr-eco,excepted_endpoints,400
cavally_egr-eco,exceptions,16
cavally_egr-eco,hold_slack_ns,0.010163
cavally_egr-eco,max_delays_ns,10.909
cavally_egr-eco,period_ns,0.909
cavally_egr-eco,power_mw,30.6723
cavally_egr-eco,setup_slack_ns,0.040763
cavally_egr-eco,synth_cells,31767
cavally_egr-eco,timed_endpoints,36698
cavally_egr-eco,wire_length_um,254124
