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
vta-ecc,bench_current_row0_to_out_cycles,11
vta-ecc,bench_current_row255_to_out_cycles,266
vta-ecc,bench_empty_tile_cycles,264
vta-ecc,bench_init_cycles,259
vta-ecc,bench_prior_to_out_cycles,17
vta-ecc,bench_tile_cycles,1651
vta-ecc,bench_tile_cycles_first,1638
vta-ecc,bench_tile_cycles_max,1651
vta-ecc,cell_area_um2,7480.08
vta-ecc,core_area_um2,34948.3
vta-ecc,die_area_um2,35777.6
vta-ecc,excepted_endpoints,3638
vta-ecc,exceptions,12
vta-ecc,hold_slack_ns,0.007554
vta-ecc,max_delays_ns,11.25
vta-ecc,period_ns,1.25
vta-ecc,power_mw,45.7115
vta-ecc,setup_slack_ns,0.166324
vta-ecc,synth_cells,31288
vta-ecc,timed_endpoints,57927
vta-ecc,wire_length_um,428809
vta-eco,bench_current_row0_to_out_cycles,10
vta-eco,bench_current_row255_to_out_cycles,265
vta-eco,bench_empty_tile_cycles,263
vta-eco,bench_init_cycles,259
vta-eco,bench_prior_to_out_cycles,16
vta-eco,bench_tile_cycles,1634
vta-eco,bench_tile_cycles_first,1625
vta-eco,bench_tile_cycles_max,1634
vta-eco,cell_area_um2,6925
vta-eco,core_area_um2,34210.4
vta-eco,die_area_um2,35030.9
vta-eco,excepted_endpoints,3266
vta-eco,exceptions,12
vta-eco,hold_slack_ns,0.008218
vta-eco,max_delays_ns,11.25
vta-eco,period_ns,1.25
vta-eco,power_mw,44.3926
vta-eco,setup_slack_ns,0.065928
vta-eco,synth_cells,30058
vta-eco,timed_endpoints,56589
vta-eco,wire_length_um,415774
vta-fast,bench_current_row0_to_out_cycles,10
vta-fast,bench_current_row255_to_out_cycles,265
vta-fast,bench_empty_tile_cycles,263
vta-fast,bench_init_cycles,259
vta-fast,bench_prior_to_out_cycles,16
vta-fast,bench_tile_cycles,1634
vta-fast,bench_tile_cycles_first,1625
vta-fast,bench_tile_cycles_max,1634
vta-fast,cell_area_um2,6944.61
vta-fast,core_area_um2,34210.4
vta-fast,die_area_um2,35030.9
vta-fast,excepted_endpoints,3278
vta-fast,exceptions,12
vta-fast,hold_slack_ns,0.007793
vta-fast,max_delays_ns,11.066
vta-fast,period_ns,1.066
vta-fast,power_mw,46.843
vta-fast,setup_slack_ns,0.042647
vta-fast,synth_cells,29328
vta-fast,timed_endpoints,56607
vta-fast,wire_length_um,402489
vta-lite,bench_current_row0_to_out_cycles,10
vta-lite,bench_current_row255_to_out_cycles,265
vta-lite,bench_empty_tile_cycles,263
vta-lite,bench_init_cycles,259
vta-lite,bench_prior_to_out_cycles,16
vta-lite,bench_tile_cycles,1928
vta-lite,bench_tile_cycles_first,1922
vta-lite,bench_tile_cycles_max,1928
vta-lite,cell_area_um2,6686.81
vta-lite,core_area_um2,33480.3
vta-lite,die_area_um2,34292.2
vta-lite,excepted_endpoints,3226
vta-lite,exceptions,12
vta-lite,hold_slack_ns,0.009578
vta-lite,max_delays_ns,11.25
vta-lite,period_ns,1.25
vta-lite,power_mw,43.9812
vta-lite,setup_slack_ns,0.122881
vta-lite,synth_cells,28363
vta-lite,timed_endpoints,51108
vta-lite,wire_length_um,409027
vta-metal,bench_current_row0_to_out_cycles,10
vta-metal,bench_current_row255_to_out_cycles,265
vta-metal,bench_empty_tile_cycles,263
vta-metal,bench_init_cycles,259
vta-metal,bench_prior_to_out_cycles,16
vta-metal,bench_tile_cycles,1634
vta-metal,bench_tile_cycles_first,1625
vta-metal,bench_tile_cycles_max,1634
vta-metal,cell_area_um2,7196.44
vta-metal,core_area_um2,34210.4
vta-metal,die_area_um2,35030.9
vta-metal,excepted_endpoints,3278
vta-metal,exceptions,12
vta-metal,hold_slack_ns,0.008005
vta-metal,max_delays_ns,11.25
vta-metal,period_ns,1.25
vta-metal,power_mw,45.1637
vta-metal,setup_slack_ns,0.100676
vta-metal,synth_cells,29950
vta-metal,timed_endpoints,56607
vta-metal,wire_length_um,431896
vta-spare,bench_current_row0_to_out_cycles,10
vta-spare,bench_current_row255_to_out_cycles,265
vta-spare,bench_empty_tile_cycles,263
vta-spare,bench_init_cycles,259
vta-spare,bench_prior_to_out_cycles,16
vta-spare,bench_tile_cycles,1634
vta-spare,bench_tile_cycles_first,1625
vta-spare,bench_tile_cycles_max,1634
vta-spare,cell_area_um2,7196.44
vta-spare,core_area_um2,34210.4
vta-spare,die_area_um2,35030.9
vta-spare,excepted_endpoints,3278
vta-spare,exceptions,12
vta-spare,hold_slack_ns,0.008005
vta-spare,max_delays_ns,11.25
vta-spare,period_ns,1.25
vta-spare,power_mw,45.1636
vta-spare,setup_slack_ns,0.187865
vta-spare,synth_cells,30467
vta-spare,timed_endpoints,56607
vta-spare,wire_length_um,431774
