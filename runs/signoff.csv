name,figure,value
limiter,bench_latency_cycles,12
limiter,bench_mbist_cycles,2666
limiter,bench_pixels_per_cycle,4
limiter,cell_area_um2,3424.22
limiter,core_area_um2,9121.25
limiter,die_area_um2,9629.8
limiter,excepted_endpoints,0
limiter,exceptions,5
limiter,hold_slack_ns,0.004052
limiter,period_ns,0.8889
limiter,power_mw,20.8491
limiter,setup_slack_ns,0.042448
limiter,synth_cells,21019
limiter,timed_endpoints,19389
limiter,wire_length_um,107215
stripe_slice,bench_latency_cycles,12
stripe_slice,bench_mbist_cycles,2666
stripe_slice,bench_pixels_per_cycle,4
stripe_slice,cell_area_um2,2596.9
stripe_slice,core_area_um2,19301.6
stripe_slice,die_area_um2,19961.8
stripe_slice,excepted_endpoints,0
stripe_slice,exceptions,5
stripe_slice,hold_slack_ns,0.00474
stripe_slice,period_ns,0.8889
stripe_slice,power_mw,81.7856
stripe_slice,setup_slack_ns,0.020965
stripe_slice,synth_cells,18313
stripe_slice,timed_endpoints,20214
stripe_slice,wire_length_um,183744
taimen,bench_latency_cycles,12
taimen,bench_mbist_cycles,2666
taimen,bench_pixels_per_cycle,4
taimen,cell_area_um2,1157.65
taimen,core_area_um2,112394
taimen,die_area_um2,113936
taimen,excepted_endpoints,498
taimen,exceptions,15
taimen,hold_slack_ns,0.008555
taimen,max_delays_ns,33.1111
taimen,period_ns,0.8889
taimen,power_mw,354.629
taimen,setup_slack_ns,0.028824
taimen,synth_cells,4599
taimen,timed_endpoints,10125
taimen,wire_length_um,184633
