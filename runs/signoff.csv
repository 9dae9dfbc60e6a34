name,figure,value
hoopoe_fsync,bench_rx_beat_permille,1000
hoopoe_fsync,bench_tick_read_cycles,7
hoopoe_fsync,bench_tx_beat_permille,1000
hoopoe_fsync,cell_area_um2,14180.4
hoopoe_fsync,core_area_um2,63970.5
hoopoe_fsync,die_area_um2,65074.8
hoopoe_fsync,excepted_endpoints,3160
hoopoe_fsync,exceptions,46
hoopoe_fsync,hold_slack_ns,0.002339
hoopoe_fsync,max_delays_ns,6.641
hoopoe_fsync,period_ns,0.941176
hoopoe_fsync,power_mw,99.6943
hoopoe_fsync,setup_slack_ns,0.013296
hoopoe_fsync,stdcell_power_mw,30.0689
hoopoe_fsync,synth_cells,80774
hoopoe_fsync,timed_endpoints,134270
hoopoe_fsync,wire_length_um,678709
