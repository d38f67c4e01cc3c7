name,figure,value
saluda_cfar,bench_map_cycles,263199
saluda_cfar,cell_area_um2,8643.3
saluda_cfar,core_area_um2,21078
saluda_cfar,die_area_um2,22055.3
saluda_cfar,excepted_endpoints,1627
saluda_cfar,exceptions,11
saluda_cfar,hold_slack_ns,0.001994
saluda_cfar,max_delays_ns,16
saluda_cfar,period_ns,1
saluda_cfar,power_mw,47.74
saluda_cfar,setup_slack_ns,0.084572
saluda_cfar,synth_cells,60184
saluda_cfar,timed_endpoints,35118
saluda_cfar,wire_length_um,313319
saluda_cfar_1_2,bench_map_cycles,263199
saluda_cfar_1_2,cell_area_um2,8635.44
saluda_cfar_1_2,core_area_um2,21078
saluda_cfar_1_2,die_area_um2,22055.3
saluda_cfar_1_2,excepted_endpoints,1688
saluda_cfar_1_2,exceptions,11
saluda_cfar_1_2,hold_slack_ns,0.009075
saluda_cfar_1_2,max_delays_ns,16
saluda_cfar_1_2,period_ns,1
saluda_cfar_1_2,power_mw,47.9649
saluda_cfar_1_2,setup_slack_ns,0.046372
saluda_cfar_1_2,synth_cells,62207
saluda_cfar_1_2,timed_endpoints,35370
saluda_cfar_1_2,wire_length_um,327801
saluda_cfar_floor,bench_map_cycles,263199
saluda_cfar_floor,cell_area_um2,8730.94
saluda_cfar_floor,core_area_um2,21078
saluda_cfar_floor,die_area_um2,22055.3
saluda_cfar_floor,excepted_endpoints,1691
saluda_cfar_floor,exceptions,11
saluda_cfar_floor,hold_slack_ns,0.01022
saluda_cfar_floor,max_delays_ns,16
saluda_cfar_floor,period_ns,1
saluda_cfar_floor,power_mw,47.8421
saluda_cfar_floor,setup_slack_ns,0.082202
saluda_cfar_floor,synth_cells,60811
saluda_cfar_floor,timed_endpoints,35376
saluda_cfar_floor,wire_length_um,330918
