name,figure,value
kerkrade_cmp,bench_samples_per_cycle,4
kerkrade_cmp,cell_area_um2,9864.62
kerkrade_cmp,core_area_um2,55870
kerkrade_cmp,die_area_um2,56402.2
kerkrade_cmp,excepted_endpoints,18588
kerkrade_cmp,exceptions,46
kerkrade_cmp,hold_slack_ns,0.000739
kerkrade_cmp,max_delays_ns,1.7
kerkrade_cmp,period_ns,1
kerkrade_cmp,power_mw,70.056
kerkrade_cmp,setup_slack_ns,0.0616
kerkrade_cmp,synth_cells,59953
kerkrade_cmp,timed_endpoints,53694
kerkrade_cmp,wire_length_um,529457
kerkrade_cmp_eco1,bench_samples_per_cycle,4
kerkrade_cmp_eco1,cell_area_um2,9940.73
kerkrade_cmp_eco1,core_area_um2,55870
kerkrade_cmp_eco1,die_area_um2,56402.2
kerkrade_cmp_eco1,excepted_endpoints,18648
kerkrade_cmp_eco1,exceptions,46
kerkrade_cmp_eco1,hold_slack_ns,0.001324
kerkrade_cmp_eco1,max_delays_ns,1.7
kerkrade_cmp_eco1,period_ns,1
kerkrade_cmp_eco1,power_mw,70.1859
kerkrade_cmp_eco1,setup_slack_ns,0.056826
kerkrade_cmp_eco1,synth_cells,60802
kerkrade_cmp_eco1,timed_endpoints,53970
kerkrade_cmp_eco1,wire_length_um,545394
