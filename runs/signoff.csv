name,figure,value
brodnica_ces,bench_in_clocks_per_cell,53
brodnica_ces,bench_out_clocks_per_cell,53
brodnica_ces,bench_peak_end_ns,5.13891e+06
brodnica_ces,bench_peak_start_ns,4.50491e+06
brodnica_ces,bench_rx_cell_cycles,57
brodnica_ces,bench_tx_cell_cycles,18
brodnica_ces,cell_area_um2,1.5631e+06
brodnica_ces,core_area_um2,6.09581e+06
brodnica_ces,die_area_um2,1.06005e+07
brodnica_ces,excepted_endpoints,18290
brodnica_ces,exceptions,22
brodnica_ces,hold_slack_ns,0.028336
brodnica_ces,max_delays_ns,25.5734
brodnica_ces,multicycles,5
brodnica_ces,period_ns,8.5734
brodnica_ces,power_mw,105.672
brodnica_ces,setup_slack_ns,0.020616
brodnica_ces,synth_cells,115461
brodnica_ces,timed_endpoints,103790
brodnica_ces,wire_length_um,5.90696e+06
