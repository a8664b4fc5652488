name,figure,value
sic_beam,bench_packet_cycles,568
sic_beam,cell_area_um2,7833.29
sic_beam,core_area_um2,19172.6
sic_beam,die_area_um2,19830.1
sic_beam,excepted_endpoints,0
sic_beam,exceptions,4
sic_beam,hold_slack_ns,0.003765
sic_beam,period_ns,0.7407
sic_beam,power_mw,35.1486
sic_beam,setup_slack_ns,0.005076
sic_beam,synth_cells,46108
sic_beam,timed_endpoints,28962
sic_beam,wire_length_um,437368
sic_top,bench_packet_cycles,568
sic_top,cell_area_um2,6699.09
sic_top,core_area_um2,141473
sic_top,die_area_um2,143172
sic_top,excepted_endpoints,8
sic_top,exceptions,8
sic_top,hold_slack_ns,0.007804
sic_top,max_delays_ns,5.7407
sic_top,period_ns,0.7407
sic_top,power_mw,222.304
sic_top,setup_slack_ns,0.022125
sic_top,synth_cells,35305
sic_top,timed_endpoints,35314
sic_top,wire_length_um,473386
sic_top_eco,bench_packet_cycles,568
sic_top_eco,cell_area_um2,6690.19
sic_top_eco,core_area_um2,141473
sic_top_eco,die_area_um2,143172
sic_top_eco,excepted_endpoints,8
sic_top_eco,exceptions,8
sic_top_eco,hold_slack_ns,0.006972
sic_top_eco,max_delays_ns,5.7407
sic_top_eco,period_ns,0.7407
sic_top_eco,power_mw,222.146
sic_top_eco,setup_slack_ns,0.035772
sic_top_eco,synth_cells,35184
sic_top_eco,timed_endpoints,35142
sic_top_eco,wire_length_um,486278
