# SPI mode 0 host port

set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_outside [list -clock [get_clocks spi_clk]]

set_input_delay {*}$spi_outside -max 45.0 $spi_inputs
set_input_delay {*}$spi_outside -min 0.0 $spi_inputs
set_output_delay {*}$spi_outside -max 40.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# Host interrupt
# irq_n is a level that the host reads without a clock. We bound it like an
# asynchronous output so that a new level reaches the pin within two core cycles.
set_max_delay -ignore_clock_latency 17.0 -to [get_ports irq_n]
# irq_n: no hold check, since the host samples the level at any time
set_false_path -hold -to [get_ports irq_n]
