name,figure,value
ndt_part,bench_cycles,101016
ndt_part,bench_finalize_cycles_per_voxel,123
ndt_part,bench_points_per_kcycle,1000
ndt_part,cell_area_um2,15068.9
ndt_part,core_area_um2,50891
ndt_part,die_area_um2,51386.3
ndt_part,excepted_endpoints,0
ndt_part,exceptions,2
ndt_part,hold_slack_ns,0.010056
ndt_part,period_ns,0.869565
ndt_part,power_mw,89.9123
ndt_part,setup_slack_ns,0.023445
ndt_part,synth_cells,53587
ndt_part,timed_endpoints,79134
ndt_part,wire_length_um,604069
