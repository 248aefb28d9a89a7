# Brodnica-CES, functional mode

source constraints/clocks.sdc

# Functional mode: the clock muxes pass the functional clocks and the scan muxes the functional data
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable off, so the scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# The clock muxes' test inputs are cut as well. Timing follows the case analysis
# anyway, but check_setup counts every clock that can reach a register.
set clock_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *clock_mux*]
set_disable_timing -from A1 -to X $clock_muxes

source constraints/board.sdc
source constraints/utopia.sdc
source constraints/spi.sdc
source constraints/lines.sdc
source constraints/reset.sdc
source constraints/crossings.sdc
source constraints/derate.sdc
