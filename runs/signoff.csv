name,figure,value
vta,bench_current_row0_to_out_cycles,10
vta,bench_current_row255_to_out_cycles,265
vta,bench_empty_tile_cycles,263
vta,bench_init_cycles,259
vta,bench_prior_to_out_cycles,16
vta,bench_tile_cycles,1634
vta,bench_tile_cycles_first,1625
vta,bench_tile_cycles_max,1634
vta,cell_area_um2,6924.03
vta,core_area_um2,34210.4
vta,die_area_um2,35030.9
vta,excepted_endpoints,3262
vta,exceptions,12
vta,hold_slack_ns,0.008429
vta,max_delays_ns,11.25
vta,period_ns,1.25
vta,power_mw,44.3908
vta,setup_slack_ns,0.06593
vta,synth_cells,29661
vta,timed_endpoints,56583
vta,wire_length_um,415629
