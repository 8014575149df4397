name,figure,value
limiter,bench_latency_cycles,12
limiter,bench_mbist_cycles,2666
limiter,bench_pixels_per_cycle,4
limiter,cell_area_um2,3590.4
limiter,core_area_um2,9121.25
limiter,die_area_um2,9629.8
limiter,excepted_endpoints,0
limiter,exceptions,5
limiter,hold_slack_ns,0.000301
limiter,period_ns,0.8889
limiter,power_mw,24.9624
limiter,setup_slack_ns,0.044729
limiter,synth_cells,21019
limiter,timed_endpoints,19431
limiter,wire_length_um,124313
stripe_slice,bench_latency_cycles,12
stripe_slice,bench_mbist_cycles,2666
stripe_slice,bench_pixels_per_cycle,4
stripe_slice,cell_area_um2,2715.25
stripe_slice,core_area_um2,19301.6
stripe_slice,die_area_um2,19961.8
stripe_slice,excepted_endpoints,0
stripe_slice,exceptions,5
stripe_slice,hold_slack_ns,0.00393
stripe_slice,period_ns,0.8889
stripe_slice,power_mw,84.498
stripe_slice,setup_slack_ns,0.016257
stripe_slice,synth_cells,18313
stripe_slice,timed_endpoints,20214
stripe_slice,wire_length_um,191155
taimen,bench_latency_cycles,12
taimen,bench_mbist_cycles,2666
taimen,bench_pixels_per_cycle,4
taimen,cell_area_um2,1311.98
taimen,core_area_um2,112394
taimen,die_area_um2,113936
taimen,excepted_endpoints,498
taimen,exceptions,15
taimen,hold_slack_ns,0.003433
taimen,max_delays_ns,33.1111
taimen,period_ns,0.8889
taimen,power_mw,377.67
taimen,setup_slack_ns,0.004452
taimen,synth_cells,4535
taimen,timed_endpoints,10149
taimen,wire_length_um,194335
