name,figure,value
kerkrade_cmp,bench_samples_per_cycle,4
kerkrade_cmp,cell_area_um2,9629.71
kerkrade_cmp,core_area_um2,55192.8
kerkrade_cmp,die_area_um2,55722.7
kerkrade_cmp,excepted_endpoints,1620
kerkrade_cmp,exceptions,42
kerkrade_cmp,hold_slack_ns,-0.005255
kerkrade_cmp,max_delays_ns,1.7
kerkrade_cmp,period_ns,1
kerkrade_cmp,power_mw,100.696
kerkrade_cmp,setup_slack_ns,0.041936
kerkrade_cmp,synth_cells,59961
kerkrade_cmp,timed_endpoints,53686
kerkrade_cmp,wire_length_um,533793
