name,figure,value
baqm,bench_power_from_ns,31260
baqm,bench_power_to_ns,69152.5
baqm,bench_update_cycles,16
baqm,bench_window_cycles,32.21
baqm,cell_area_um2,23198.6
baqm,core_area_um2,112453
baqm,die_area_um2,113906
baqm,excepted_endpoints,4917
baqm,exceptions,19
baqm,hold_slack_ns,-0.018554
baqm,max_delays_ns,1.25
baqm,period_ns,1.25
baqm,power_mw,117.139
baqm,setup_slack_ns,-0.078984
baqm,synth_cells,136872
baqm,timed_endpoints,100989
baqm,wire_length_um,1.50312e+06
