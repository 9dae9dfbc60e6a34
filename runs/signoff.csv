name,figure,value
hoopoe_fsync,bench_rx_beat_permille,1000
hoopoe_fsync,bench_tick_read_cycles,7
hoopoe_fsync,bench_tx_beat_permille,1000
hoopoe_fsync,cell_area_um2,14911.6
hoopoe_fsync,core_area_um2,63970.5
hoopoe_fsync,die_area_um2,65074.8
hoopoe_fsync,excepted_endpoints,3160
hoopoe_fsync,exceptions,46
hoopoe_fsync,hold_slack_ns,0.003051
hoopoe_fsync,max_delays_ns,6.641
hoopoe_fsync,period_ns,0.941176
hoopoe_fsync,power_mw,102.08
hoopoe_fsync,setup_slack_ns,0.011056
hoopoe_fsync,stdcell_power_mw,32.4547
hoopoe_fsync,synth_cells,84577
hoopoe_fsync,timed_endpoints,141380
hoopoe_fsync,wire_length_um,704451
