name,figure,value
ndt_part,bench_cycles,101016
ndt_part,bench_finalize_cycles_per_voxel,123
ndt_part,bench_points_per_kcycle,1000
ndt_part,cell_area_um2,15170.9
ndt_part,core_area_um2,50891
ndt_part,die_area_um2,51386.3
ndt_part,excepted_endpoints,0
ndt_part,exceptions,2
ndt_part,hold_slack_ns,0.009829
ndt_part,period_ns,0.869565
ndt_part,power_mw,90.1277
ndt_part,setup_slack_ns,0.022639
ndt_part,synth_cells,53587
ndt_part,timed_endpoints,79134
ndt_part,wire_length_um,600165
ndt_top,bench_cycles,101016
ndt_top,bench_finalize_cycles_per_voxel,123
ndt_top,bench_points_per_kcycle,1000
ndt_top,cell_area_um2,15624.2
ndt_top,core_area_um2,295703
ndt_top,die_area_um2,307601
ndt_top,excepted_endpoints,272
ndt_top,exceptions,7
ndt_top,hold_slack_ns,0.0076
ndt_top,max_delays_ns,1.73913
ndt_top,period_ns,0.869565
ndt_top,power_mw,458.239
ndt_top,setup_slack_ns,0.016315
ndt_top,synth_cells,59730
ndt_top,timed_endpoints,77130
ndt_top,wire_length_um,693065
