name,figure,value
hoopoe_fsync,bench_rx_beat_permille,1000
hoopoe_fsync,bench_tick_read_cycles,7
hoopoe_fsync,bench_tx_beat_permille,998
hoopoe_fsync,cell_area_um2,14800.4
hoopoe_fsync,core_area_um2,62903.1
hoopoe_fsync,die_area_um2,63998.1
hoopoe_fsync,excepted_endpoints,3080
hoopoe_fsync,exceptions,46
hoopoe_fsync,hold_slack_ns,-0.072317
hoopoe_fsync,max_delays_ns,6.641
hoopoe_fsync,period_ns,0.941176
hoopoe_fsync,power_mw,119.672
hoopoe_fsync,setup_slack_ns,-0.217448
hoopoe_fsync,synth_cells,92939
hoopoe_fsync,timed_endpoints,117560
hoopoe_fsync,wire_length_um,720197
