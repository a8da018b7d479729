name,figure,value
pmd_tile,bench_deposit_lanes,8
pmd_tile,bench_particles_per_kcycle,2000
pmd_tile,cell_area_um2,3888.4
pmd_tile,core_area_um2,6503.38
pmd_tile,die_area_um2,6752.06
pmd_tile,excepted_endpoints,0
pmd_tile,exceptions,2
pmd_tile,hold_slack_ns,0.009387
pmd_tile,period_ns,0.941
pmd_tile,power_mw,9.80292
pmd_tile,setup_slack_ns,0.022905
pmd_tile,synth_cells,23516
pmd_tile,timed_endpoints,16076
pmd_tile,wire_length_um,117947
