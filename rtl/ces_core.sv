// Brodnica-CES core: clock and reset structure, the three datapath subsystems,
// the UTOPIA ports with their cell FIFOs, the SPI register file and memory BIST.
module ces_core #(
  parameter int CELL_FIFO_DEPTH = 2
) (
  input  logic       core_clk,
  input  logic       utopia_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic [7:0] utp_in_data,
  input  logic       utp_in_soc,
  input  logic       utp_in_enb_n,
  output logic       utp_in_clav,

  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic [7:0] utp_out_data,
  output logic       utp_out_soc,
  output logic       utp_out_clav,
  input  logic       utp_out_enb_n,

  output logic       irq_n,

  input  logic [7:0] line_rx_clk,
  input  logic [7:0] line_rx_data,
  input  logic [7:0] line_rx_sync,
  output logic [7:0] line_tx_clk,
  output logic [7:0] line_tx_data
);

  // clock roots
  logic utopia_root_clk;
  logic spi_root_clk;

  clock_mux u_utopia_clock_mux (
    .clk_func(utopia_clk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(utopia_root_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk_func(spi_sclk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(spi_root_clk)
  );

  // resets
  logic ctrl_core_reset;
  logic ctrl_utopia_reset;
  logic chip_rst_n;
  logic datapath_rst_n;
  logic utopia_rst_n;
  logic datapath_rst_request_n;
  logic utopia_rst_request_n;

  reset_sync u_chip_reset (
    .clk(core_clk),
    .rst_async_n(rst_n),
    .chip_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(chip_rst_n)
  );

  assign datapath_rst_request_n = rst_n & ~ctrl_core_reset;

  reset_sync u_datapath_reset (
    .clk(core_clk),
    .rst_async_n(datapath_rst_request_n),
    .chip_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(datapath_rst_n)
  );

  // CTRL.UTOPIA_RESET enters the UTOPIA domain through a synchronizer, so that the domain
  // goes into reset just after a utopia_clk edge. An assertion at any other phase could
  // pulse the enables of the cell-in byte clock gates while utopia_clk is low, and clock a
  // byte of the cell that the core side is reading.
  logic utopia_reset_request;

  sync_2ff u_utopia_reset_request (
    .clk(utopia_root_clk),
    .rst_n(rst_n),
    .d(ctrl_utopia_reset),
    .q(utopia_reset_request)
  );

  assign utopia_rst_request_n = rst_n & ~utopia_reset_request;

  reset_sync u_utopia_reset (
    .clk(utopia_root_clk),
    .rst_async_n(utopia_rst_request_n),
    .chip_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(utopia_rst_n)
  );

  // Clock gates are held open while their registers' reset is asserted, so that a
  // gated register also takes its reset value on a clock edge. Without that a
  // two-state simulation that starts in reset never applies non-zero reset values
  // behind a closed gate.
  logic chip_gates_open;
  logic datapath_gates_open;

  assign chip_gates_open = scan_en | ~chip_rst_n;
  assign datapath_gates_open = scan_en | ~datapath_rst_n;

  // configuration, with one register stage toward each subsystem
  logic [7:0][15:0] line_cfg;
  logic [7:0][11:0] line_delay;
  logic [7:0][31:0] line_freq;
  logic [7:0]       cr_gain;
  logic [7:0][15:0] rx_line_cfg;
  logic [7:0][11:0] rx_line_delay;
  logic [7:0][15:0] tx_line_cfg;
  logic [7:0][15:0] lines_line_cfg;
  logic [7:0][11:0] lines_line_delay;
  logic [7:0][31:0] lines_line_freq;
  logic [7:0]       lines_cr_gain;

  // The registers sit in the centre and their users along the SRAM stacks and
  // pads, so each subsystem gets its own copy one cycle later. Software changes
  // these fields only while a line is disabled or the datapath is in reset.
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      rx_line_cfg <= '0;
      rx_line_delay <= '0;
      tx_line_cfg <= '0;
      lines_line_cfg <= '0;
      lines_line_delay <= '0;
      lines_line_freq <= '0;
      lines_cr_gain <= '0;
    end else begin
      rx_line_cfg <= line_cfg;
      rx_line_delay <= line_delay;
      tx_line_cfg <= line_cfg;
      lines_line_cfg <= line_cfg;
      lines_line_delay <= line_delay;
      lines_line_freq <= line_freq;
      lines_cr_gain <= cr_gain;
    end
  end

  // cell-in FIFO, core side
  logic        in_cell_valid;
  logic [2:0]  in_word_sel;
  logic [63:0] in_word;
  logic        in_cell_pop;

  // cell-out FIFO, core side
  logic        out_cell_space;
  logic        out_word_we;
  logic [2:0]  out_word_sel;
  logic [63:0] out_word;
  logic        out_cell_push;

  // line bytes and residues
  logic [7:0]       rx_byte_valid;
  logic [7:0][7:0]  rx_byte;
  logic [7:0][4:0]  rx_slot;
  logic [7:0]       rx_byte_ack;
  logic [7:0]       rts_tx_strobe;
  logic [7:0][3:0]  rts_tx;
  logic [7:0]       tx_byte_req;
  logic [7:0][4:0]  tx_slot;
  logic [7:0]       tx_frame_start;
  logic [7:0]       tx_byte_valid;
  logic [7:0][7:0]  tx_byte;
  logic [7:0]       rx_rts_valid;
  logic [7:0][3:0]  rx_rts;
  logic [7:0][11:0] line_fill;

  // timeslot map port for playout
  logic        ts_req;
  logic [7:0]  ts_addr;
  logic        ts_gnt;
  logic        ts_rvalid;
  logic [15:0] ts_rdata;

  // events and statistics
  logic       ev_rx_cell;
  logic       ev_misinserted;
  logic       ev_oam;
  logic       ev_hdr_error;
  logic       ev_pointer;
  logic       ev_underrun;
  logic       ev_overflow;
  logic [2:0] ev_lost;
  logic       ev_tx_cell;
  logic       ev_tx_overrun;
  logic       ev_in_drop;
  logic       rx_cycles_valid;
  logic [7:0] rx_cycles;
  logic       tx_cycles_valid;
  logic [7:0] tx_cycles;

  // indirect access
  logic        ind_req;
  logic        ind_we;
  logic [3:0]  ind_mem;
  logic [8:0]  ind_addr;
  logic [63:0] ind_wdata;
  logic        ind_done;
  logic [63:0] ind_rdata;
  logic        rx_ind_done;
  logic [63:0] rx_ind_rdata;
  logic        tx_ind_done;
  logic [63:0] tx_ind_rdata;

  assign ind_done = rx_ind_done | tx_ind_done;
  assign ind_rdata = rx_ind_done ? rx_ind_rdata : tx_ind_rdata;

  // BIST bus
  logic [3:0]  bist_sel;
  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic        bist_data;
  logic        bist_check;
  logic [8:0]  bist_addr;
  logic [11:0] bist_fail;
  logic        bist_start;
  logic [3:0]  bist_mem;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_failed;
  logic [11:0] bist_result;

  // status of the cell FIFO reset handshake
  logic in_fifo_core_in_reset;
  logic out_fifo_core_in_reset;
  logic in_fifo_utopia_in_reset;
  logic out_fifo_utopia_in_reset;
  logic core_in_reset;
  logic utopia_in_reset;

  assign core_in_reset = in_fifo_core_in_reset | out_fifo_core_in_reset;
  assign utopia_in_reset = in_fifo_utopia_in_reset | out_fifo_utopia_in_reset;

  // receive path
  receive_path u_rx (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .chip_rst_n(chip_rst_n),
    .scan_en(datapath_gates_open),
    .in_cell_valid(in_cell_valid),
    .in_word_sel(in_word_sel),
    .in_word(in_word),
    .in_cell_pop(in_cell_pop),
    .line_cfg(rx_line_cfg),
    .line_delay(rx_line_delay),
    .tx_byte_req(tx_byte_req),
    .tx_slot(tx_slot),
    .tx_frame_start(tx_frame_start),
    .tx_byte_valid(tx_byte_valid),
    .tx_byte(tx_byte),
    .rx_rts_valid(rx_rts_valid),
    .rx_rts(rx_rts),
    .line_fill(line_fill),
    .ts_req(ts_req),
    .ts_addr(ts_addr),
    .ts_gnt(ts_gnt),
    .ts_rvalid(ts_rvalid),
    .ts_rdata(ts_rdata),
    .ev_rx_cell(ev_rx_cell),
    .ev_misinserted(ev_misinserted),
    .ev_oam(ev_oam),
    .ev_hdr_error(ev_hdr_error),
    .ev_pointer(ev_pointer),
    .ev_underrun(ev_underrun),
    .ev_overflow(ev_overflow),
    .ev_lost(ev_lost),
    .rx_cycles_valid(rx_cycles_valid),
    .rx_cycles(rx_cycles),
    .ind_req(ind_req),
    .ind_we(ind_we),
    .ind_mem(ind_mem),
    .ind_addr(ind_addr),
    .ind_wdata(ind_wdata),
    .ind_done(rx_ind_done),
    .ind_rdata(rx_ind_rdata),
    .bist_sel(bist_sel),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_fail_jb(bist_fail[7:0]),
    .bist_fail_rxctx(bist_fail[10])
  );

  // transmit path
  transmit_path u_tx (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .chip_rst_n(chip_rst_n),
    .scan_en(datapath_gates_open),
    .line_cfg(tx_line_cfg),
    .rx_byte_valid(rx_byte_valid),
    .rx_byte(rx_byte),
    .rx_slot(rx_slot),
    .rx_byte_ack(rx_byte_ack),
    .rts_tx_strobe(rts_tx_strobe),
    .rts_tx(rts_tx),
    .out_cell_space(out_cell_space),
    .out_word_we(out_word_we),
    .out_word_sel(out_word_sel),
    .out_word(out_word),
    .out_cell_push(out_cell_push),
    .ts_req(ts_req),
    .ts_addr(ts_addr),
    .ts_gnt(ts_gnt),
    .ts_rvalid(ts_rvalid),
    .ts_rdata(ts_rdata),
    .ev_tx_cell(ev_tx_cell),
    .ev_tx_overrun(ev_tx_overrun),
    .tx_cycles_valid(tx_cycles_valid),
    .tx_cycles(tx_cycles),
    .ind_req(ind_req),
    .ind_we(ind_we),
    .ind_mem(ind_mem),
    .ind_addr(ind_addr),
    .ind_wdata(ind_wdata),
    .ind_done(tx_ind_done),
    .ind_rdata(tx_ind_rdata),
    .bist_sel(bist_sel),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_fail_ab(bist_fail[9:8]),
    .bist_fail_tsmap(bist_fail[11])
  );

  // line ports, NCOs, SRTS and clock recovery
  logic [7:0] line_tx_data_func;
  logic [7:0] scan_out;

  line_timing u_lines (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(datapath_gates_open),
    .line_cfg(lines_line_cfg),
    .line_delay(lines_line_delay),
    .line_freq(lines_line_freq),
    .cr_gain(lines_cr_gain),
    .line_rx_clk(line_rx_clk),
    .line_rx_data(line_rx_data),
    .line_rx_sync(line_rx_sync),
    .line_tx_clk(line_tx_clk),
    .line_tx_data(line_tx_data_func),
    .rx_byte_valid(rx_byte_valid),
    .rx_byte(rx_byte),
    .rx_slot(rx_slot),
    .rx_byte_ack(rx_byte_ack),
    .rts_tx_strobe(rts_tx_strobe),
    .rts_tx(rts_tx),
    .tx_byte_req(tx_byte_req),
    .tx_slot(tx_slot),
    .tx_frame_start(tx_frame_start),
    .tx_byte_valid(tx_byte_valid),
    .tx_byte(tx_byte),
    .rx_rts_valid(rx_rts_valid),
    .rx_rts(rx_rts),
    .line_fill(line_fill)
  );

  // scan outputs on the line data pins; the chain ends are connected by the scan stitcher
  for (genvar line = 0; line < 8; line++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .func_data(line_tx_data_func[line]),
      .test_mode(test_mode),
      .pin_data(line_tx_data[line])
    );
  end

  // cell-in: UTOPIA port and FIFO
  logic       in_fifo_up;
  logic [1:0] in_fifo_free;
  logic       in_fifo_byte_we;
  logic [5:0] in_fifo_byte_index;
  logic [7:0] in_fifo_byte_wdata;
  logic       in_fifo_cell_done;
  logic       in_fifo_drop;

  utopia_in u_utopia_in (
    .clk(utopia_root_clk),
    .rst_n(utopia_rst_n),
    .utp_in_data(utp_in_data),
    .utp_in_soc(utp_in_soc),
    .utp_in_enb_n(utp_in_enb_n),
    .utp_in_clav(utp_in_clav),
    .fifo_up(in_fifo_up),
    .fifo_free(in_fifo_free),
    .fifo_byte_we(in_fifo_byte_we),
    .fifo_byte_index(in_fifo_byte_index),
    .fifo_byte_wdata(in_fifo_byte_wdata),
    .fifo_cell_done(in_fifo_cell_done),
    .fifo_drop(in_fifo_drop)
  );

  cell_fifo #(
    .DEPTH(CELL_FIFO_DEPTH),
    .TO_CORE(1'b1)
  ) u_in_fifo (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .in_cell_valid(in_cell_valid),
    .in_word_sel(in_word_sel),
    .in_word(in_word),
    .in_cell_pop(in_cell_pop),
    .out_cell_space(),
    .out_word_we(1'b0),
    .out_word_sel(3'd0),
    .out_word(64'd0),
    .out_cell_push(1'b0),
    .ev_in_drop(ev_in_drop),
    .core_in_reset(in_fifo_core_in_reset),
    .utopia_in_reset(in_fifo_utopia_in_reset),
    .utopia_clk(utopia_root_clk),
    .utopia_rst_n(utopia_rst_n),
    .utopia_up(in_fifo_up),
    .utopia_cells(in_fifo_free),
    .utopia_cell_open(1'b0),
    .utopia_cell_done(in_fifo_cell_done),
    .utopia_byte_we(in_fifo_byte_we),
    .utopia_byte_index(in_fifo_byte_index),
    .utopia_byte_wdata(in_fifo_byte_wdata),
    .utopia_byte_next(1'b0),
    .utopia_byte_rdata(),
    .utopia_drop(in_fifo_drop)
  );

  // cell-out: FIFO and UTOPIA port
  logic [1:0] out_fifo_cells;
  logic       out_fifo_cell_open;
  logic       out_fifo_cell_done;
  logic       out_fifo_byte_next;
  logic [5:0] out_fifo_byte_index;
  logic [7:0] out_fifo_byte_rdata;

  cell_fifo #(
    .DEPTH(CELL_FIFO_DEPTH),
    .TO_CORE(1'b0)
  ) u_out_fifo (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .in_cell_valid(),
    .in_word_sel(3'd0),
    .in_word(),
    .in_cell_pop(1'b0),
    .out_cell_space(out_cell_space),
    .out_word_we(out_word_we),
    .out_word_sel(out_word_sel),
    .out_word(out_word),
    .out_cell_push(out_cell_push),
    .ev_in_drop(),
    .core_in_reset(out_fifo_core_in_reset),
    .utopia_in_reset(out_fifo_utopia_in_reset),
    .utopia_clk(utopia_root_clk),
    .utopia_rst_n(utopia_rst_n),
    .utopia_up(),
    .utopia_cells(out_fifo_cells),
    .utopia_cell_open(out_fifo_cell_open),
    .utopia_cell_done(out_fifo_cell_done),
    .utopia_byte_we(1'b0),
    .utopia_byte_index(out_fifo_byte_index),
    .utopia_byte_wdata(8'd0),
    .utopia_byte_next(out_fifo_byte_next),
    .utopia_byte_rdata(out_fifo_byte_rdata),
    .utopia_drop(1'b0)
  );

  utopia_out u_utopia_out (
    .clk(utopia_root_clk),
    .rst_n(utopia_rst_n),
    .utp_out_data(utp_out_data),
    .utp_out_soc(utp_out_soc),
    .utp_out_clav(utp_out_clav),
    .utp_out_enb_n(utp_out_enb_n),
    .fifo_cells(out_fifo_cells),
    .fifo_cell_open(out_fifo_cell_open),
    .fifo_cell_done(out_fifo_cell_done),
    .fifo_byte_next(out_fifo_byte_next),
    .fifo_byte_index(out_fifo_byte_index),
    .fifo_byte_rdata(out_fifo_byte_rdata)
  );

  // register file and SPI
  spi_regs u_regs (
    .clk(core_clk),
    .rst_n(chip_rst_n),
    .pin_rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(chip_gates_open),
    .spi_sclk(spi_root_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .line_cfg(line_cfg),
    .line_delay(line_delay),
    .line_freq(line_freq),
    .cr_gain(cr_gain),
    .ctrl_core_reset(ctrl_core_reset),
    .ctrl_utopia_reset(ctrl_utopia_reset),
    .core_in_reset(core_in_reset),
    .utopia_in_reset(utopia_in_reset),
    .line_fill(line_fill),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_result(bist_result),
    .ev_rx_cell(ev_rx_cell),
    .ev_tx_cell(ev_tx_cell),
    .ev_lost(ev_lost),
    .ev_misinserted(ev_misinserted),
    .ev_oam(ev_oam),
    .ev_hdr_error(ev_hdr_error),
    .ev_pointer(ev_pointer),
    .ev_underrun(ev_underrun),
    .ev_overflow(ev_overflow),
    .ev_tx_overrun(ev_tx_overrun),
    .ev_in_drop(ev_in_drop),
    .rx_cycles_valid(rx_cycles_valid),
    .rx_cycles(rx_cycles),
    .tx_cycles_valid(tx_cycles_valid),
    .tx_cycles(tx_cycles),
    .ind_req(ind_req),
    .ind_we(ind_we),
    .ind_mem(ind_mem),
    .ind_addr(ind_addr),
    .ind_wdata(ind_wdata),
    .ind_done(ind_done),
    .ind_rdata(ind_rdata),
    .bist_start(bist_start),
    .bist_mem(bist_mem),
    .irq_n(irq_n)
  );

  // memory BIST
  mbist u_mbist (
    .clk(core_clk),
    .rst_n(chip_rst_n),
    .core_reset(ctrl_core_reset),
    .bist_start(bist_start),
    .bist_mem(bist_mem),
    .bist_sel(bist_sel),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_result(bist_result)
  );

endmodule
