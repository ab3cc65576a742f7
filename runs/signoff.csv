name,figure,value
serles_btk,bench_pixels_per_kcycle,1000
serles_btk,bench_report_latency_cycles,177
serles_btk,cell_area_um2,1.06735e+06
serles_btk,core_area_um2,5.10389e+06
serles_btk,die_area_um2,8.6436e+06
serles_btk,excepted_endpoints,10054
serles_btk,exceptions,33
serles_btk,hold_slack_ns,0.084066
serles_btk,max_delays_ns,10
serles_btk,multicycles,3
serles_btk,period_ns,10
serles_btk,power_mw,36.2558
serles_btk,setup_slack_ns,0.433002
serles_btk,synth_cells,52908
serles_btk,timed_endpoints,82700
serles_btk,wire_length_um,4.41064e+06
serles_btk_110,bench_pixels_per_kcycle,1000
serles_btk_110,bench_report_latency_cycles,177
serles_btk_110,cell_area_um2,1.08517e+06
serles_btk_110,core_area_um2,5.10389e+06
serles_btk_110,die_area_um2,8.6436e+06
serles_btk_110,excepted_endpoints,10140
serles_btk_110,exceptions,33
serles_btk_110,hold_slack_ns,0.092476
serles_btk_110,max_delays_ns,9.091
serles_btk_110,multicycles,3
serles_btk_110,period_ns,9.091
serles_btk_110,power_mw,38.4534
serles_btk_110,setup_slack_ns,0.317747
serles_btk_110,synth_cells,54854
serles_btk_110,timed_endpoints,82701
serles_btk_110,wire_length_um,4.44181e+06
serles_btk_110_13,bench_pixels_per_kcycle,1000
serles_btk_110_13,bench_report_latency_cycles,177
serles_btk_110_13,cell_area_um2,1.09019e+06
serles_btk_110_13,core_area_um2,5.10389e+06
serles_btk_110_13,die_area_um2,8.6436e+06
serles_btk_110_13,excepted_endpoints,10046
serles_btk_110_13,exceptions,33
serles_btk_110_13,hold_slack_ns,0.099742
serles_btk_110_13,max_delays_ns,9.091
serles_btk_110_13,multicycles,3
serles_btk_110_13,period_ns,9.091
serles_btk_110_13,power_mw,38.5126
serles_btk_110_13,setup_slack_ns,0.118001
serles_btk_110_13,synth_cells,54738
serles_btk_110_13,timed_endpoints,82724
serles_btk_110_13,wire_length_um,4.43318e+06
serles_btk_110_14,bench_pixels_per_kcycle,1000
serles_btk_110_14,bench_report_latency_cycles,177
serles_btk_110_14,cell_area_um2,1.09019e+06
serles_btk_110_14,core_area_um2,5.10389e+06
serles_btk_110_14,die_area_um2,8.6436e+06
serles_btk_110_14,excepted_endpoints,10046
serles_btk_110_14,exceptions,33
serles_btk_110_14,hold_slack_ns,0.099742
serles_btk_110_14,max_delays_ns,9.091
serles_btk_110_14,multicycles,3
serles_btk_110_14,period_ns,9.091
serles_btk_110_14,power_mw,38.5126
serles_btk_110_14,setup_slack_ns,0.118001
serles_btk_110_14,synth_cells,54738
serles_btk_110_14,timed_endpoints,82724
serles_btk_110_14,wire_length_um,4.43318e+06
serles_btk_13,bench_pixels_per_kcycle,1000
serles_btk_13,bench_report_latency_cycles,177
serles_btk_13,cell_area_um2,1.07113e+06
serles_btk_13,core_area_um2,5.10389e+06
serles_btk_13,die_area_um2,8.6436e+06
serles_btk_13,excepted_endpoints,10104
serles_btk_13,exceptions,33
serles_btk_13,hold_slack_ns,0.098123
serles_btk_13,max_delays_ns,10
serles_btk_13,multicycles,3
serles_btk_13,period_ns,10
serles_btk_13,power_mw,37.0746
serles_btk_13,setup_slack_ns,0.239649
serles_btk_13,synth_cells,52975
serles_btk_13,timed_endpoints,82721
serles_btk_13,wire_length_um,4.4543e+06
serles_btk_14,bench_pixels_per_kcycle,1000
serles_btk_14,bench_report_latency_cycles,177
serles_btk_14,cell_area_um2,1.07113e+06
serles_btk_14,core_area_um2,5.10389e+06
serles_btk_14,die_area_um2,8.6436e+06
serles_btk_14,excepted_endpoints,10104
serles_btk_14,exceptions,33
serles_btk_14,hold_slack_ns,0.098123
serles_btk_14,max_delays_ns,10
serles_btk_14,multicycles,3
serles_btk_14,period_ns,10
serles_btk_14,power_mw,37.0746
serles_btk_14,setup_slack_ns,0.239649
serles_btk_14,synth_cells,52975
serles_btk_14,timed_endpoints,82721
serles_btk_14,wire_length_um,4.4543e+06
serles_btk_eco1,bench_pixels_per_kcycle,1000
serles_btk_eco1,bench_report_latency_cycles,177
serles_btk_eco1,cell_area_um2,1.06736e+06
serles_btk_eco1,core_area_um2,5.10389e+06
serles_btk_eco1,die_area_um2,8.6436e+06
serles_btk_eco1,excepted_endpoints,10054
serles_btk_eco1,exceptions,33
serles_btk_eco1,hold_slack_ns,0.084066
serles_btk_eco1,max_delays_ns,10
serles_btk_eco1,multicycles,3
serles_btk_eco1,period_ns,10
serles_btk_eco1,power_mw,36.2558
serles_btk_eco1,setup_slack_ns,0.433002
serles_btk_eco1,synth_cells,52811
serles_btk_eco1,timed_endpoints,82700
serles_btk_eco1,wire_length_um,4.41072e+06
