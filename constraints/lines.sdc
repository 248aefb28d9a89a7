# Line ports

set line_inputs [get_ports {line_rx_clk[*] line_rx_data[*] line_rx_sync[*]}]
set line_outputs [get_ports {line_tx_clk[*] line_tx_data[*]}]
set core_outside [list -clock [get_clocks core_clk]]

# The line inputs are asynchronous and each enters a two-flop synchronizer. The bound
# keeps the three pins of a line within one core cycle of each other at their synchronizers.
set_max_delay -ignore_clock_latency 8.5734 -from $line_inputs -to [get_clocks core_clk]
# line_rx_data[7] is also the scan input of chain 7, whose first flop is a UTOPIA flop.
# That path carries data only while scan shifts; it is bounded here too, so that no
# endpoint goes untimed.
set_max_delay -ignore_clock_latency 8.5734 -from [get_ports {line_rx_data[7]}] -to [get_clocks utopia_clk]
# A line input that is also a chain's scan input reaches the chain's first scan data pin,
# which passes nothing while scan_en is low. The scan flops' arcs do not depend on scan_en, so
# the timer times that pin in every mode. It is bounded by the scan period instead of the
# synchronizers' bound, which it cannot meet together with shift hold at the fast corner
# (run 9: 8.96 ns from line_rx_data[0] to the first flop of chain 0), and shift times it.
set_max_delay -ignore_clock_latency 50.0 -from $line_inputs -to [get_pins -hierarchical */SCD]
# Line inputs: no hold check on the functional clocks, because a synchronizer accepts an
# arrival at any time. On the scan clock (the layout flow's merged mode) a line input is a
# chain's scan input, whose hold is timed.
set_false_path -hold -from $line_inputs -to [get_clocks {core_clk utopia_clk}]

set_output_delay {*}$core_outside -max 4.0 $line_outputs
set_output_delay {*}$core_outside -min 0.0 $line_outputs

# A line clock toggles at most every 28 core cycles, and line_tx_data changes only in the
# cycle after line_tx_clk falls and never within 3 cycles of its rise (a testbench
# assertion checks this). The line side samples the pins 3 core cycles after they change.
set_multicycle_path -setup 3 -to $line_outputs
# Hold of the 3-cycle line outputs stays at the launch edge
set_multicycle_path -hold 2 -to $line_outputs
