# Brodnica-CES sign-off configuration: whole chip, one flat level
include = ["signoff/brodnica_ces.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

# The final database is the fourth ECO round's (variant base_eco4), and its finished GDS
# lies in build/final_base_eco4. flow/run_eco.sh runs the parasitics check on the database
# before each round (-D stage=base, then base_eco, base_eco2 and base_eco3), for the ECO to
# repair with.
# -D work=FOLDER judges the databases of a build folder other than build/.
[vars]
stage = "base_eco4"
work = "build"
power_test = "workload"
power_from = "peak_start_ns"
power_to = "peak_end_ns"

[files]
synth = "$work/flow/results/ihp-sg13g2/brodnica_ces/base/1_2_yosys.v"
odb = "$work/flow/results/ihp-sg13g2/brodnica_ces/$stage/6_final.odb"
gds = "$work/final_$stage/brodnica_ces.gds"

# The kit's extra DRC rules took over two hours of one core each on run 6's GDS. A release of
# a design over 10,000 cells leaves them out, and so does every run here. The kit's wide-line
# space rules miss a gap between two wide lines, so our own deck checks those spaces again.
[decks]
density = true
extra_rules = false
own = ["signoff/rules/wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the pads' views, beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan shift: the tester's budgets on the chain pins and held inputs, at 50 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# output pads into the board's 10 pF
# line synchronizers clocked early
[[timing.offset]]
name = ["u_core.u_lines.g_line[*].u_port.u_sync_*.stage1_q*", "u_core.u_lines.g_line[*].u_port.u_sync_*.q*"]
reason = "Both stages of the line synchronizers are fed about 2 ns (slow corner) ahead of the register tree (flow/line_sync_clock.tcl), and with scan_en free in shift every scan flop is on a port path. In scan capture the tester may change a line input at the clock edge, so fast-corner hold needs a data delay of about the clock's insertion delay, and at the end of the tree that delay broke the inputs' 8.5734 ns bound at the slow corner."

[[timing.macro_pin]]
name = [
    "g_pad[0].u_pad_line_tx_clk/pad",
    "g_pad[0].u_pad_line_tx_data/pad",
    "g_pad[0].u_pad_utp_out_data/pad",
    "g_pad[1].u_pad_line_tx_clk/pad",
    "g_pad[1].u_pad_line_tx_data/pad",
    "g_pad[1].u_pad_utp_out_data/pad",
    "g_pad[2].u_pad_line_tx_clk/pad",
    "g_pad[2].u_pad_line_tx_data/pad",
    "g_pad[2].u_pad_utp_out_data/pad",
    "g_pad[3].u_pad_line_tx_clk/pad",
    "g_pad[3].u_pad_line_tx_data/pad",
    "g_pad[3].u_pad_utp_out_data/pad",
    "g_pad[4].u_pad_line_tx_clk/pad",
    "g_pad[4].u_pad_line_tx_data/pad",
    "g_pad[4].u_pad_utp_out_data/pad",
    "g_pad[5].u_pad_line_tx_clk/pad",
    "g_pad[5].u_pad_line_tx_data/pad",
    "g_pad[5].u_pad_utp_out_data/pad",
    "g_pad[6].u_pad_line_tx_clk/pad",
    "g_pad[6].u_pad_line_tx_data/pad",
    "g_pad[6].u_pad_utp_out_data/pad",
    "g_pad[7].u_pad_line_tx_clk/pad",
    "g_pad[7].u_pad_line_tx_data/pad",
    "g_pad[7].u_pad_utp_out_data/pad",
    "u_pad_irq_n/pad",
    "u_pad_spi_miso/pad",
    "u_pad_utp_in_clav/pad",
    "u_pad_utp_out_clav/pad",
    "u_pad_utp_out_soc/pad",
]
reason = "The output pads' Liberty capacitance limits (about 2 pF at the slow corner) lie below the 10 pF board load of the port budgets. Their delay tables reach 15 pF, so each pad pin is held to the range of its tables."

# Memory BIST against a stuck read-data bit in four SRAMs. It forces the kit model's
# output, which the design's own bench may not reach.
[[extra_bench]]
top = "brodnica_ces_bist_tb"
files = ["tb/ces_tb_pkg.sv", "tb/tb_spi_master.sv", "tb/tb_sram_fault.sv", "tb/brodnica_ces_bist_tb.sv"]

# power from the workload run's peak window, after its configuration phase; the BIST
# figure takes -D power_test=control -D power_from=bist_start_ns -D power_to=bist_end_ns
[power]
workload = "test=$power_test"
from_ns = "$power_from"
to_ns = "$power_to"

# clock-domain crossings and asynchronous inputs

# test mode bypasses every reset synchronizer, so the pad reset reaches registers directly
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "In test mode the reset synchronizers are bypassed so that the tester controls the reset; rst_n is static while scan_clk runs."

[[crossing]]
scheme = "synchroniser"
from = ["line_rx_clk", "line_rx_data", "line_rx_sync"]
to = ["u_core.u_lines.g_line[*].u_port.u_sync_*.stage1_q"]
reason = "The line inputs are asynchronous to the core clock and are sampled by two-flop synchronizers in each line port."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.core_ack_q", "u_core.u_in_fifo.core_ptr_q", "u_core.u_in_fifo.core_req_q", "u_core.u_in_fifo.g_to_core.drop_toggle_q", "u_core.u_in_fifo.g_to_core.link_cut_q", "u_core.u_in_fifo.g_to_core.open_q", "u_core.u_in_fifo.utopia_ack_q", "u_core.u_in_fifo.utopia_ptr_q", "u_core.u_in_fifo.utopia_req_q", "u_core.u_out_fifo.core_ack_q", "u_core.u_out_fifo.core_ptr_q", "u_core.u_out_fifo.core_req_q", "u_core.u_out_fifo.utopia_ack_q", "u_core.u_out_fifo.utopia_ptr_q", "u_core.u_out_fifo.utopia_req_q"]
reason = "Cell FIFO pointers are Johnson codes and the reset handshake, drop count and link status are toggles or levels, so each crossing changes one bit at a time."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.answer_toggle_q", "u_core.u_regs.u_slave.request_toggle"]
reason = "SPI requests and their answers cross as toggles, one bit each."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ctrl_utopia_reset"]
to = ["u_core.u_utopia_reset_request.stage1_q"]
reason = "CTRL.UTOPIA_RESET is a level that a two-flop synchronizer takes into the UTOPIA domain, where it asserts the domain's reset just after a utopia_clk edge."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.g_row[*].g_bytes.g_byte[*].byte_q", "u_core.u_out_fifo.cell_rows"]
reason = "Cell bytes are read only from rows that the synchronized write pointer shows full, and are not written again until the synchronized read pointer frees them."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_slave.request_addr", "u_core.u_regs.u_slave.request_wdata", "u_core.u_regs.u_slave.request_write", "u_core.u_regs.answer_rdata_q"]
reason = "An SPI request and its answer are held still from their toggle until the other side has taken the synchronized toggle."

# the SPI slave has no free-running clock, so it takes the pad reset asynchronously
[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.u_regs.u_slave.*"]
reason = "spi_sclk runs only within a frame, so the SPI slave is reset asynchronously by rst_n and by spi_cs_n high; the interface requires rst_n high before spi_cs_n falls, so the release never meets a clock edge."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.u_in_fifo.utopia_held_q"]
reason = "Each domain's reset is asserted asynchronously and released through its own two-flop reset synchronizer."

# scan, stitched after the first placement (flow/scan_stitch.tcl)
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "The scan chains are stitched in the layout; in functional mode scan_en and test_mode are held low by the board."

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "The lockup latch between the UTOPIA and SPI parts of scan chain 7 holds the last UTOPIA flop's bit through the half cycle of skew between the two trees."
