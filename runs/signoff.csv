name,figure,value
baqm,bench_power_from_ns,31260
baqm,bench_power_to_ns,69152.5
baqm,bench_update_cycles,16
baqm,bench_window_cycles,32.21
baqm,cell_area_um2,23343.3
baqm,core_area_um2,112453
baqm,die_area_um2,113906
baqm,excepted_endpoints,4817
baqm,exceptions,19
baqm,hold_slack_ns,-0.024831
baqm,max_delays_ns,1.25
baqm,period_ns,1.25
baqm,power_mw,117.444
baqm,setup_slack_ns,-0.123037
baqm,synth_cells,136787
baqm,timed_endpoints,100973
baqm,wire_length_um,1.52796e+06
