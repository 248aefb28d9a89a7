# Brodnica-CES, the layout flow's merged mode
#
# The flow times one mode, so this file joins the functional clocks and the scan clock.
# scan_en and test_mode stay free here. With test_mode free, the UTOPIA and SPI trees carry
# scan_clk, so the capture paths between all three trees are timed on scan_clk and get hold
# repair, as they are in the sign-off's shift mode.

source constraints/clocks.sdc

create_clock -name scan_clk -period 50.0 -add [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_clk and the functional clocks are the same pad in different modes and never launch and capture together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk utopia_clk spi_clk}]

# The clock muxes' test inputs pass only scan_clk. Without this, core_clk would reach the
# UTOPIA and SPI registers too and time their own paths at the core period.
set clock_mux_test_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *clock_mux*] -filter "direction == input && name == A1"]
if {[llength $clock_mux_test_pins] != 2} {
  error "found [llength $clock_mux_test_pins] clock mux test inputs, expected 2"
}
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $clock_mux_test_pins

source constraints/board.sdc
source constraints/utopia.sdc
source constraints/spi.sdc
source constraints/lines.sdc
source constraints/reset.sdc
source constraints/crossings.sdc

# Chain 7 ends on an SPI flop, whose only path to line_tx_data[7] is the scan-out mux.
# With test_mode free that path would count as an SPI-to-core crossing; it is timed on
# scan_clk instead, as in shift mode.
set_false_path -from [get_clocks spi_clk] -to [get_ports {line_tx_data[7]}]

set test_outside [list -clock [get_clocks scan_clk]]
set_input_delay {*}$test_outside -max 20.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {test_mode scan_en}]

# The tester's input budgets in scan shift (constraints/scan.sdc), on scan_clk beside the
# functional budgets, so that the flow repairs hold from the chain inputs at the tester's
# earliest change. Run 7 had none here, and shift mode's sign-off found hold -3.03 ns at the
# slow corner from line_rx_data[0] and the other line inputs. The shift outputs' budgets
# stay out: irq_n's bound of 17 ns (constraints/spi.sdc) would count the 20 ns of output
# delay against it.
set scan_inputs [get_ports {utp_in_data[*] utp_in_soc utp_in_enb_n utp_out_enb_n spi_cs_n spi_mosi line_rx_clk[*] line_rx_data[*] line_rx_sync[*]}]
set_input_delay {*}$test_outside -add_delay -max 20.0 $scan_inputs
set_input_delay {*}$test_outside -add_delay -min 0.0 $scan_inputs

# The line inputs' functional bound (constraints/lines.sdc: 8.5734 ns to the core clock) is
# written for unclocked inputs. With only the scan clock's budgets above, the line inputs are
# launched by scan_clk, which is exclusive of core_clk, and the bound times nothing here:
# hold repair for shift then padded them past it (run 8: 13 delay cells from line_rx_clk[5],
# 9.77 ns against 8.21 in the functional mode). Launched by the core clock as well, at no
# delay, they are held to the bound here too; their hold on the core clock stays false.
set_input_delay -clock [get_clocks core_clk] -add_delay 0.0 \
  [get_ports {line_rx_clk[*] line_rx_data[*] line_rx_sync[*]}]

source constraints/derate.sdc
