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
vta-ecc,bench_compact_overflow_box,2
vta-ecc,bench_compact_overflow_max,8
vta-ecc,bench_compact_overflow_patch0,1
vta-ecc,bench_compact_overflow_patch1,6
vta-ecc,bench_compact_overflow_patch2,3
vta-ecc,bench_compact_overflow_patch3,5
vta-ecc,bench_compact_overflow_random,5
vta-ecc,bench_compact_overflow_rings,4
vta-ecc,bench_compact_overflow_shell,8
vta-ecc,bench_compact_overflow_thin_box0,2
vta-ecc,bench_compact_overflow_thin_box0_moved,8
vta-ecc,bench_compact_overflow_thin_box1,4
vta-ecc,bench_compact_overflow_thin_box1_moved,10
vta-ecc,bench_compact_overflow_thin_box2,8
vta-ecc,bench_compact_overflow_thin_box2_moved,2
vta-ecc,bench_compact_overflow_thin_box3,8
vta-ecc,bench_compact_overflow_thin_box3_moved,8
vta-ecc,bench_compact_overflow_wall0,7
vta-ecc,bench_compact_overflow_wall1,4
vta-ecc,bench_compact_overflow_wall2,0
vta-ecc,bench_compact_overflow_wall3,2
vta-ecc,bench_current_row0_to_out_cycles,11
vta-ecc,bench_current_row255_to_out_cycles,266
vta-ecc,bench_empty_tile_cycles,264
vta-ecc,bench_init_cycles,259
vta-ecc,bench_prior_to_out_cycles,17
vta-ecc,bench_random_end_ns,9432.9
vta-ecc,bench_thin_box_overflow_max,10
vta-ecc,bench_tile_cycles,1988
vta-ecc,bench_tile_cycles_bank,1574
vta-ecc,bench_tile_cycles_chain_bank0,1577
vta-ecc,bench_tile_cycles_chain_bank1,1577
vta-ecc,bench_tile_cycles_first,1533
vta-ecc,bench_tile_cycles_group_bank0,1746
vta-ecc,bench_tile_cycles_group_bank1,1746
vta-ecc,bench_tile_cycles_line,1494
vta-ecc,bench_tile_cycles_max,1988
vta-ecc,bench_tile_cycles_packed_bank0,1947
vta-ecc,bench_tile_cycles_packed_bank1,1947
vta-ecc,bench_tile_cycles_random,1533
vta-ecc,bench_tile_cycles_sparse_bank0,1984
vta-ecc,bench_tile_cycles_sparse_bank1,1984
vta-ecc,bench_tile_cycles_sparse_first_bank0,1988
vta-ecc,bench_tile_cycles_sparse_first_bank1,1988
vta-ecc,cell_area_um2,7720.74
vta-ecc,core_area_um2,34948.3
vta-ecc,die_area_um2,35777.6
vta-ecc,excepted_endpoints,3654
vta-ecc,exceptions,12
vta-ecc,hold_slack_ns,0.008467
vta-ecc,max_delays_ns,11.25
vta-ecc,period_ns,1.25
vta-ecc,power_mw,44.2219
vta-ecc,setup_slack_ns,0.119104
vta-ecc,synth_cells,33025
vta-ecc,timed_endpoints,60343
vta-ecc,wire_length_um,469764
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
vta-fast,bench_compact_overflow_box,2
vta-fast,bench_compact_overflow_max,8
vta-fast,bench_compact_overflow_patch0,1
vta-fast,bench_compact_overflow_patch1,6
vta-fast,bench_compact_overflow_patch2,3
vta-fast,bench_compact_overflow_patch3,5
vta-fast,bench_compact_overflow_random,5
vta-fast,bench_compact_overflow_rings,4
vta-fast,bench_compact_overflow_shell,8
vta-fast,bench_compact_overflow_thin_box0,2
vta-fast,bench_compact_overflow_thin_box0_moved,8
vta-fast,bench_compact_overflow_thin_box1,4
vta-fast,bench_compact_overflow_thin_box1_moved,10
vta-fast,bench_compact_overflow_thin_box2,8
vta-fast,bench_compact_overflow_thin_box2_moved,2
vta-fast,bench_compact_overflow_thin_box3,8
vta-fast,bench_compact_overflow_thin_box3_moved,8
vta-fast,bench_compact_overflow_wall0,7
vta-fast,bench_compact_overflow_wall1,4
vta-fast,bench_compact_overflow_wall2,0
vta-fast,bench_compact_overflow_wall3,2
vta-fast,bench_current_row0_to_out_cycles,10
vta-fast,bench_current_row255_to_out_cycles,138
vta-fast,bench_empty_tile_cycles,134
vta-fast,bench_init_cycles,259
vta-fast,bench_prior_to_out_cycles,16
vta-fast,bench_random_end_ns,8152.9
vta-fast,bench_thin_box_overflow_max,10
vta-fast,bench_tile_cycles,1890
vta-fast,bench_tile_cycles_bank,1573
vta-fast,bench_tile_cycles_chain_bank0,1576
vta-fast,bench_tile_cycles_chain_bank1,1576
vta-fast,bench_tile_cycles_first,1497
vta-fast,bench_tile_cycles_group_bank0,1745
vta-fast,bench_tile_cycles_group_bank1,1745
vta-fast,bench_tile_cycles_line,1474
vta-fast,bench_tile_cycles_max,1890
vta-fast,bench_tile_cycles_packed_bank0,1890
vta-fast,bench_tile_cycles_packed_bank1,1890
vta-fast,bench_tile_cycles_random,1503
vta-fast,bench_tile_cycles_sparse_bank0,1839
vta-fast,bench_tile_cycles_sparse_bank1,1839
vta-fast,bench_tile_cycles_sparse_first_bank0,1839
vta-fast,bench_tile_cycles_sparse_first_bank1,1839
vta-fast,cell_area_um2,7409.15
vta-fast,core_area_um2,34210.4
vta-fast,die_area_um2,35030.9
vta-fast,excepted_endpoints,3294
vta-fast,exceptions,12
vta-fast,hold_slack_ns,0.009342
vta-fast,max_delays_ns,11.066
vta-fast,period_ns,1.066
vta-fast,power_mw,43.9115
vta-fast,setup_slack_ns,0.033998
vta-fast,synth_cells,31737
vta-fast,timed_endpoints,58927
vta-fast,wire_length_um,416325
vta-lite,bench_compact_overflow_box,2
vta-lite,bench_compact_overflow_max,8
vta-lite,bench_compact_overflow_patch0,1
vta-lite,bench_compact_overflow_patch1,6
vta-lite,bench_compact_overflow_patch2,3
vta-lite,bench_compact_overflow_patch3,5
vta-lite,bench_compact_overflow_random,5
vta-lite,bench_compact_overflow_rings,4
vta-lite,bench_compact_overflow_shell,8
vta-lite,bench_compact_overflow_thin_box0,2
vta-lite,bench_compact_overflow_thin_box0_moved,8
vta-lite,bench_compact_overflow_thin_box1,4
vta-lite,bench_compact_overflow_thin_box1_moved,10
vta-lite,bench_compact_overflow_thin_box2,8
vta-lite,bench_compact_overflow_thin_box2_moved,2
vta-lite,bench_compact_overflow_thin_box3,8
vta-lite,bench_compact_overflow_thin_box3_moved,8
vta-lite,bench_compact_overflow_wall0,7
vta-lite,bench_compact_overflow_wall1,4
vta-lite,bench_compact_overflow_wall2,0
vta-lite,bench_compact_overflow_wall3,2
vta-lite,bench_current_row0_to_out_cycles,10
vta-lite,bench_current_row255_to_out_cycles,265
vta-lite,bench_empty_tile_cycles,263
vta-lite,bench_init_cycles,259
vta-lite,bench_prior_to_out_cycles,16
vta-lite,bench_random_end_ns,11262.9
vta-lite,bench_thin_box_overflow_max,10
vta-lite,bench_tile_cycles,2122
vta-lite,bench_tile_cycles_bank,1838
vta-lite,bench_tile_cycles_chain_bank0,1838
vta-lite,bench_tile_cycles_chain_bank1,1838
vta-lite,bench_tile_cycles_first,1887
vta-lite,bench_tile_cycles_group_bank0,1854
vta-lite,bench_tile_cycles_group_bank1,1854
vta-lite,bench_tile_cycles_line,1859
vta-lite,bench_tile_cycles_max,2122
vta-lite,bench_tile_cycles_packed_bank0,2086
vta-lite,bench_tile_cycles_packed_bank1,2086
vta-lite,bench_tile_cycles_random,1891
vta-lite,bench_tile_cycles_sparse_bank0,2118
vta-lite,bench_tile_cycles_sparse_bank1,2118
vta-lite,bench_tile_cycles_sparse_first_bank0,2122
vta-lite,bench_tile_cycles_sparse_first_bank1,2122
vta-lite,cell_area_um2,6903.85
vta-lite,core_area_um2,33480.3
vta-lite,die_area_um2,34292.2
vta-lite,excepted_endpoints,3242
vta-lite,exceptions,12
vta-lite,hold_slack_ns,0.006075
vta-lite,max_delays_ns,11.25
vta-lite,period_ns,1.25
vta-lite,power_mw,41.9315
vta-lite,setup_slack_ns,0.148044
vta-lite,synth_cells,30014
vta-lite,timed_endpoints,53374
vta-lite,wire_length_um,430571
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
vta-spare,bench_compact_overflow_box,2
vta-spare,bench_compact_overflow_max,8
vta-spare,bench_compact_overflow_patch0,1
vta-spare,bench_compact_overflow_patch1,6
vta-spare,bench_compact_overflow_patch2,3
vta-spare,bench_compact_overflow_patch3,5
vta-spare,bench_compact_overflow_random,5
vta-spare,bench_compact_overflow_rings,4
vta-spare,bench_compact_overflow_shell,8
vta-spare,bench_compact_overflow_thin_box0,2
vta-spare,bench_compact_overflow_thin_box0_moved,8
vta-spare,bench_compact_overflow_thin_box1,4
vta-spare,bench_compact_overflow_thin_box1_moved,10
vta-spare,bench_compact_overflow_thin_box2,8
vta-spare,bench_compact_overflow_thin_box2_moved,2
vta-spare,bench_compact_overflow_thin_box3,8
vta-spare,bench_compact_overflow_thin_box3_moved,8
vta-spare,bench_compact_overflow_wall0,7
vta-spare,bench_compact_overflow_wall1,4
vta-spare,bench_compact_overflow_wall2,0
vta-spare,bench_compact_overflow_wall3,2
vta-spare,bench_current_row0_to_out_cycles,10
vta-spare,bench_current_row255_to_out_cycles,138
vta-spare,bench_empty_tile_cycles,134
vta-spare,bench_init_cycles,259
vta-spare,bench_prior_to_out_cycles,16
vta-spare,bench_random_end_ns,9302.9
vta-spare,bench_thin_box_overflow_max,10
vta-spare,bench_tile_cycles,1890
vta-spare,bench_tile_cycles_bank,1573
vta-spare,bench_tile_cycles_chain_bank0,1576
vta-spare,bench_tile_cycles_chain_bank1,1576
vta-spare,bench_tile_cycles_first,1497
vta-spare,bench_tile_cycles_group_bank0,1745
vta-spare,bench_tile_cycles_group_bank1,1745
vta-spare,bench_tile_cycles_line,1474
vta-spare,bench_tile_cycles_max,1890
vta-spare,bench_tile_cycles_packed_bank0,1890
vta-spare,bench_tile_cycles_packed_bank1,1890
vta-spare,bench_tile_cycles_random,1503
vta-spare,bench_tile_cycles_sparse_bank0,1839
vta-spare,bench_tile_cycles_sparse_bank1,1839
vta-spare,bench_tile_cycles_sparse_first_bank0,1839
vta-spare,bench_tile_cycles_sparse_first_bank1,1839
vta-spare,cell_area_um2,7722.92
vta-spare,core_area_um2,34210.4
vta-spare,die_area_um2,35030.9
vta-spare,excepted_endpoints,3294
vta-spare,exceptions,12
vta-spare,hold_slack_ns,0.003803
vta-spare,max_delays_ns,11.25
vta-spare,period_ns,1.25
vta-spare,power_mw,42.52
vta-spare,setup_slack_ns,0.131787
vta-spare,synth_cells,32482
vta-spare,timed_endpoints,58927
vta-spare,wire_length_um,460113
