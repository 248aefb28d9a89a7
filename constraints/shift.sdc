# Brodnica-CES, scan shift mode, which times the capture cycle too

create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test mode: the clock muxes put the core clock pad on the UTOPIA and SPI trees, and resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that this mode times shift and capture (scan_en low) on scan_clk,
# with the capture paths between the core, UTOPIA and SPI trees and scan_en's own paths to
# every scan flop and clock gate. scan_en takes the tester's input budget.
set_input_delay -clock [get_clocks scan_clk] -max 20.0 [get_ports scan_en]
set_input_delay -clock [get_clocks scan_clk] -min 0.0 [get_ports scan_en]

source constraints/board.sdc
source constraints/scan.sdc
source constraints/reset.sdc
source constraints/derate.sdc
