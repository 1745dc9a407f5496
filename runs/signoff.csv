name,figure,value
kerkrade_cmp,bench_samples_per_cycle,4
kerkrade_cmp,cell_area_um2,9921.59
kerkrade_cmp,core_area_um2,55870
kerkrade_cmp,die_area_um2,56402.2
kerkrade_cmp,excepted_endpoints,18588
kerkrade_cmp,exceptions,46
kerkrade_cmp,hold_slack_ns,0.002252
kerkrade_cmp,max_delays_ns,1.7
kerkrade_cmp,period_ns,1
kerkrade_cmp,power_mw,100.961
kerkrade_cmp,setup_slack_ns,0.027693
kerkrade_cmp,synth_cells,59953
kerkrade_cmp,timed_endpoints,53694
kerkrade_cmp,wire_length_um,533804
