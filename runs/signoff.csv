name,figure,value
fal_site,bench_burst_read_rate_pct,100
fal_site,bench_merge_rate_pct,100
fal_site,bench_site_vector_rate_pct,100
fal_site,cell_area_um2,438479
fal_site,core_area_um2,1.35721e+06
fal_site,die_area_um2,1.38543e+06
fal_site,excepted_endpoints,387
fal_site,exceptions,12
fal_site,hold_slack_ns,0.081406
fal_site,max_delays_ns,21.4446
fal_site,period_ns,7.142
fal_site,power_mw,30.5471
fal_site,setup_slack_ns,0.220227
fal_site,synth_cells,21417
fal_site,timed_endpoints,20427
fal_site,wire_length_um,1.50934e+06
