# Brodnica-CES, scan shift mode

create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test mode: the clock muxes put the core clock pad on the UTOPIA and SPI trees, and resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/board.sdc
source constraints/scan.sdc
source constraints/reset.sdc
source constraints/derate.sdc
