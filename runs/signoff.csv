name,figure,value
hoopoe_fsync,bench_rx_beat_permille,1000
hoopoe_fsync,bench_tick_read_cycles,7
hoopoe_fsync,bench_tx_beat_permille,1000
hoopoe_fsync,cell_area_um2,14865.3
hoopoe_fsync,core_area_um2,63970.5
hoopoe_fsync,die_area_um2,65074.8
hoopoe_fsync,excepted_endpoints,3162
hoopoe_fsync,exceptions,46
hoopoe_fsync,hold_slack_ns,0.00101
hoopoe_fsync,max_delays_ns,6.641
hoopoe_fsync,period_ns,0.941176
hoopoe_fsync,power_mw,102.094
hoopoe_fsync,setup_slack_ns,0.01557
hoopoe_fsync,stdcell_power_mw,32.4083
hoopoe_fsync,synth_cells,83921
hoopoe_fsync,timed_endpoints,141249
hoopoe_fsync,wire_length_um,697826
