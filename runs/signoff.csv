name,figure,value
brodnica_ces,bench_bist_end_ns,3.9253e+06
brodnica_ces,bench_bist_start_ns,3.88132e+06
brodnica_ces,bench_in_clocks_per_cell,53
brodnica_ces,bench_out_clocks_per_cell,53
brodnica_ces,bench_peak_end_ns,2.22648e+07
brodnica_ces,bench_peak_start_ns,1.95077e+07
brodnica_ces,bench_rx_cell_cycles,57
brodnica_ces,bench_tx_cell_cycles,18
brodnica_ces,cell_area_um2,1.62642e+06
brodnica_ces,core_area_um2,6.26391e+06
brodnica_ces,die_area_um2,1.08204e+07
brodnica_ces,excepted_endpoints,18806
brodnica_ces,exceptions,22
brodnica_ces,hold_slack_ns,0.101728
brodnica_ces,max_delays_ns,75.5734
brodnica_ces,multicycles,5
brodnica_ces,period_ns,8.5734
brodnica_ces,power_mw,111.85
brodnica_ces,setup_slack_ns,0.153771
brodnica_ces,synth_cells,115522
brodnica_ces,timed_endpoints,116940
brodnica_ces,wire_length_um,6.10413e+06
