name,figure,value
dpd,bench_samples_per_cycle,2
dpd,bench_traffic_end_ns,25386
dpd,bench_traffic_start_ns,22535.6
dpd,cell_area_um2,5905.86
dpd,core_area_um2,12555.8
dpd,die_area_um2,13564.3
dpd,excepted_endpoints,2928
dpd,exceptions,16
dpd,hold_slack_ns,0.010671
dpd,max_delays_ns,10.8
dpd,period_ns,0.8
dpd,power_mw,70.0409
dpd,sample_rate_gsps,2.5
dpd,setup_slack_ns,0.034116
dpd,synth_cells,32507
dpd,timed_endpoints,20179
dpd,wire_length_um,202307
dpd_compact,bench_samples_per_cycle,2
dpd_compact,bench_traffic_end_ns,25386
dpd_compact,bench_traffic_start_ns,22535.6
dpd_compact,cell_area_um2,5916.16
dpd_compact,core_area_um2,10553
dpd_compact,die_area_um2,11479.1
dpd_compact,excepted_endpoints,2928
dpd_compact,exceptions,16
dpd_compact,hold_slack_ns,0.010437
dpd_compact,max_delays_ns,10.8
dpd_compact,period_ns,0.8
dpd_compact,power_mw,70.044
dpd_compact,sample_rate_gsps,2.5
dpd_compact,setup_slack_ns,0.026327
dpd_compact,synth_cells,32507
dpd_compact,timed_endpoints,20125
dpd_compact,wire_length_um,198158
