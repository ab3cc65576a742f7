name,figure,value
serles_btk,bench_pixels_per_kcycle,1000
serles_btk,bench_report_latency_cycles,177
serles_btk,cell_area_um2,1.1652e+06
serles_btk,core_area_um2,4.73846e+06
serles_btk,die_area_um2,8.1796e+06
serles_btk,excepted_endpoints,9862
serles_btk,exceptions,31
serles_btk,hold_slack_ns,0.004619
serles_btk,max_delays_ns,10
serles_btk,multicycles,3
serles_btk,period_ns,10
serles_btk,power_mw,63.2483
serles_btk,setup_slack_ns,0.023212
serles_btk,synth_cells,56539
serles_btk,timed_endpoints,82427
serles_btk,wire_length_um,5.22077e+06
