name,figure,value
fal_site,bench_burst_read_rate_pct,100
fal_site,bench_merge_rate_pct,100
fal_site,bench_site_vector_rate_pct,100
fal_site,cell_area_um2,462073
fal_site,core_area_um2,1.39252e+06
fal_site,die_area_um2,1.42111e+06
fal_site,excepted_endpoints,356
fal_site,exceptions,12
fal_site,hold_slack_ns,0.064605
fal_site,max_delays_ns,21.7975
fal_site,period_ns,7.142
fal_site,power_mw,31.552
fal_site,setup_slack_ns,0.179519
fal_site,synth_cells,22845
fal_site,timed_endpoints,21063
fal_site,wire_length_um,1.57654e+06
fal_site-eco,bench_burst_read_rate_pct,100
fal_site-eco,bench_merge_rate_pct,100
fal_site-eco,bench_site_vector_rate_pct,100
fal_site-eco,cell_area_um2,446366
fal_site-eco,core_area_um2,1.35721e+06
fal_site-eco,die_area_um2,1.38543e+06
fal_site-eco,excepted_endpoints,387
fal_site-eco,exceptions,12
fal_site-eco,hold_slack_ns,0.072453
fal_site-eco,max_delays_ns,22.1827
fal_site-eco,period_ns,7.142
fal_site-eco,power_mw,29.9542
fal_site-eco,setup_slack_ns,0.323801
fal_site-eco,synth_cells,21535
fal_site-eco,timed_endpoints,20457
fal_site-eco,wire_length_um,1.46183e+06
fal_top,bench_burst_read_rate_pct,100
fal_top,bench_merge_rate_pct,100
fal_top,bench_site_vector_rate_pct,100
fal_top,cell_area_um2,120228
fal_top,core_area_um2,7.52542e+06
fal_top,die_area_um2,7.75143e+06
fal_top,excepted_endpoints,76
fal_top,exceptions,12
fal_top,hold_slack_ns,0.059204
fal_top,max_delays_ns,20.142
fal_top,period_ns,7.142
fal_top,power_mw,142.383
fal_top,setup_slack_ns,0.23569
fal_top,synth_cells,4410
fal_top,timed_endpoints,6349
fal_top,wire_length_um,1.26291e+06
fal_top-eco,bench_burst_read_rate_pct,100
fal_top-eco,bench_merge_rate_pct,100
fal_top-eco,bench_site_vector_rate_pct,100
fal_top-eco,cell_area_um2,120140
fal_top-eco,core_area_um2,7.35978e+06
fal_top-eco,die_area_um2,7.58322e+06
fal_top-eco,excepted_endpoints,92
fal_top-eco,exceptions,14
fal_top-eco,hold_slack_ns,0.052435
fal_top-eco,max_delays_ns,20.142
fal_top-eco,period_ns,7.142
fal_top-eco,power_mw,136.027
fal_top-eco,setup_slack_ns,0.546912
fal_top-eco,synth_cells,4409
fal_top-eco,timed_endpoints,6353
fal_top-eco,wire_length_um,1.24402e+06
