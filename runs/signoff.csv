name,figure,value
jyc_stripe,bench_full_end_ns,3.72379e+06
jyc_stripe,bench_full_start_ns,2.60681e+06
jyc_stripe,bench_idle_end_ns,4.51201e+06
jyc_stripe,bench_idle_start_ns,4.50111e+06
jyc_stripe,bench_search_msps,35.446
jyc_stripe,cell_area_um2,474007
jyc_stripe,core_area_um2,1.43945e+06
jyc_stripe,die_area_um2,1.46631e+06
jyc_stripe,excepted_endpoints,0
jyc_stripe,exceptions,4
jyc_stripe,hold_slack_ns,0.071011
jyc_stripe,period_ns,7.272
jyc_stripe,power_mw,18.2777
jyc_stripe,setup_slack_ns,0.190729
jyc_stripe,synth_cells,18297
jyc_stripe,timed_endpoints,19640
jyc_stripe,wire_length_um,1.6101e+06
jyc_top,bench_full_end_ns,3.72379e+06
jyc_top,bench_full_start_ns,2.60681e+06
jyc_top,bench_idle_end_ns,4.51201e+06
jyc_top,bench_idle_start_ns,4.50111e+06
jyc_top,bench_search_msps,35.446
jyc_top,cell_area_um2,968427
jyc_top,core_area_um2,8.57193e+06
jyc_top,die_area_um2,8.63367e+06
jyc_top,excepted_endpoints,1722
jyc_top,exceptions,28
jyc_top,hold_slack_ns,0.046773
jyc_top,max_delays_ns,7.5
jyc_top,period_ns,7.272
jyc_top,power_mw,98.6601
jyc_top,setup_slack_ns,0
jyc_top,synth_cells,31549
jyc_top,timed_endpoints,43339
jyc_top,wire_length_um,3.73238e+06
jyc_top_metal,bench_full_end_ns,3.72379e+06
jyc_top_metal,bench_full_start_ns,2.60681e+06
jyc_top_metal,bench_idle_end_ns,4.51201e+06
jyc_top_metal,bench_idle_start_ns,4.50111e+06
jyc_top_metal,bench_search_msps,35.446
jyc_top_metal,cell_area_um2,532372
jyc_top_metal,core_area_um2,8.22714e+06
jyc_top_metal,die_area_um2,8.29836e+06
jyc_top_metal,excepted_endpoints,1661
jyc_top_metal,exceptions,26
jyc_top_metal,hold_slack_ns,0.047201
jyc_top_metal,max_delays_ns,7.5
jyc_top_metal,period_ns,7.272
jyc_top_metal,power_mw,97.068
jyc_top_metal,setup_slack_ns,0
jyc_top_metal,synth_cells,18887
jyc_top_metal,timed_endpoints,25187
jyc_top_metal,wire_length_um,2.21602e+06
jyc_top_rev3,bench_full_end_ns,3.72379e+06
jyc_top_rev3,bench_full_start_ns,2.60681e+06
jyc_top_rev3,bench_idle_end_ns,4.51201e+06
jyc_top_rev3,bench_idle_start_ns,4.50111e+06
jyc_top_rev3,bench_search_msps,35.446
jyc_top_rev3,cell_area_um2,534439
jyc_top_rev3,core_area_um2,8.58778e+06
jyc_top_rev3,die_area_um2,8.64834e+06
jyc_top_rev3,excepted_endpoints,1727
jyc_top_rev3,exceptions,26
jyc_top_rev3,hold_slack_ns,0.050282
jyc_top_rev3,max_delays_ns,7.5
jyc_top_rev3,period_ns,7.272
jyc_top_rev3,power_mw,210.097
jyc_top_rev3,setup_slack_ns,0
jyc_top_rev3,synth_cells,22519
jyc_top_rev3,timed_endpoints,25077
jyc_top_rev3,wire_length_um,2.30347e+06
