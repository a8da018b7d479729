name,figure,value
pmd_tile,bench_deposit_lanes,8
pmd_tile,bench_particles_per_kcycle,2000
pmd_tile,cell_area_um2,3831.48
pmd_tile,core_area_um2,6503.38
pmd_tile,die_area_um2,6752.06
pmd_tile,excepted_endpoints,0
pmd_tile,exceptions,2
pmd_tile,hold_slack_ns,0.009343
pmd_tile,period_ns,0.941
pmd_tile,power_mw,9.51476
pmd_tile,setup_slack_ns,0.024417
pmd_tile,synth_cells,23301
pmd_tile,timed_endpoints,16224
pmd_tile,wire_length_um,119043
pmd_tile_1200,bench_deposit_lanes,8
pmd_tile_1200,bench_particles_per_kcycle,2000
pmd_tile_1200,cell_area_um2,4046.62
pmd_tile_1200,core_area_um2,6503.38
pmd_tile_1200,die_area_um2,6752.06
pmd_tile_1200,excepted_endpoints,0
pmd_tile_1200,exceptions,2
pmd_tile_1200,hold_slack_ns,0.009843
pmd_tile_1200,period_ns,0.833
pmd_tile_1200,power_mw,11.4396
pmd_tile_1200,setup_slack_ns,0.017998
pmd_tile_1200,synth_cells,25750
pmd_tile_1200,timed_endpoints,16224
pmd_tile_1200,wire_length_um,126070
pmd_top,bench_deposit_lanes,8
pmd_top,bench_particles_per_kcycle,2000
pmd_top,cell_area_um2,7331.68
pmd_top,core_area_um2,90390.4
pmd_top,deposit_rate,1
pmd_top,die_area_um2,91541.9
pmd_top,excepted_endpoints,750
pmd_top,exceptions,14
pmd_top,hold_slack_ns,0.008796
pmd_top,max_delays_ns,10.941
pmd_top,period_ns,0.941
pmd_top,power_mw,214.516
pmd_top,setup_slack_ns,0.029134
pmd_top,synth_cells,36357
pmd_top,timed_endpoints,49905
pmd_top,wire_length_um,905793
pmd_top_1200,bench_deposit_lanes,8
pmd_top_1200,bench_particles_per_kcycle,2000
pmd_top_1200,cell_area_um2,7655.68
pmd_top_1200,core_area_um2,90390.4
pmd_top_1200,deposit_rate,1
pmd_top_1200,die_area_um2,91541.9
pmd_top_1200,excepted_endpoints,750
pmd_top_1200,exceptions,14
pmd_top_1200,hold_slack_ns,0.008478
pmd_top_1200,max_delays_ns,10.833
pmd_top_1200,period_ns,0.833
pmd_top_1200,power_mw,245.428
pmd_top_1200,setup_slack_ns,0.01213
pmd_top_1200,synth_cells,37153
pmd_top_1200,timed_endpoints,50465
pmd_top_1200,wire_length_um,880671
pmd_top_eco,bench_deposit_lanes,8
pmd_top_eco,bench_particles_per_kcycle,2000
pmd_top_eco,cell_area_um2,7414.69
pmd_top_eco,core_area_um2,90390.4
pmd_top_eco,deposit_rate,1
pmd_top_eco,die_area_um2,91541.9
pmd_top_eco,excepted_endpoints,750
pmd_top_eco,exceptions,14
pmd_top_eco,hold_slack_ns,0.005608
pmd_top_eco,max_delays_ns,10.941
pmd_top_eco,period_ns,0.941
pmd_top_eco,power_mw,214.661
pmd_top_eco,setup_slack_ns,0.029134
pmd_top_eco,synth_cells,37041
pmd_top_eco,timed_endpoints,50465
pmd_top_eco,wire_length_um,921096
