// SPI register file. The SPI slave hands each read command and each write frame over
// as a toggle; here it is synchronized, delayed two cycles more so that a read always
// sees the registers 4 to 8 core cycles after the command byte, and executed in one core
// cycle. The block also holds the event counters, IRQ_STATUS, the STAT maximum registers
// and the indirect SRAM access master, all on the chip reset, so that CTRL.CORE_RESET
// leaves them running.
module spi_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pin_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // SPI pins
  input  logic              spi_sclk,
  input  logic              spi_cs_n,
  input  logic              spi_mosi,
  output logic              spi_miso,

  // configuration
  output logic [7:0][15:0]  line_cfg,
  output logic [7:0][11:0]  line_delay,
  output logic [7:0][31:0]  line_freq,
  output logic [7:0]        cr_gain,
  output logic              ctrl_core_reset,
  output logic              ctrl_utopia_reset,

  // status
  input  logic              core_in_reset,
  input  logic              utopia_in_reset,
  input  logic [7:0][11:0]  line_fill,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_failed,
  input  logic [11:0]       bist_result,

  // events
  input  logic              ev_rx_cell,
  input  logic              ev_tx_cell,
  input  logic [2:0]        ev_lost,
  input  logic              ev_misinserted,
  input  logic              ev_oam,
  input  logic              ev_hdr_error,
  input  logic              ev_pointer,
  input  logic              ev_underrun,
  input  logic              ev_overflow,
  input  logic              ev_tx_overrun,
  input  logic              ev_in_drop,
  input  logic              rx_cycles_valid,
  input  logic [7:0]        rx_cycles,
  input  logic              tx_cycles_valid,
  input  logic [7:0]        tx_cycles,

  // indirect SRAM access
  output logic              ind_req,
  output logic              ind_we,
  output logic [3:0]        ind_mem,
  output logic [8:0]        ind_addr,
  output logic [63:0]       ind_wdata,
  input  logic              ind_done,
  input  logic [63:0]       ind_rdata,

  // BIST
  output logic              bist_start,
  output logic [3:0]        bist_mem,

  output logic              irq_n
);

  localparam int COUNTERS = 11;

  // register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_IND_ADDR = 7'h08;
  localparam logic [6:0] ADDR_IND_CMD = 7'h09;
  localparam logic [6:0] ADDR_IND_DATA = 7'h0A;
  localparam logic [6:0] ADDR_CR_GAIN = 7'h38;
  localparam logic [6:0] ADDR_COUNTER = 7'h40;
  localparam logic [6:0] ADDR_STAT_RX = 7'h50;
  localparam logic [6:0] ADDR_STAT_TX = 7'h51;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h60;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h61;
  localparam logic [15:0] CHIP_ID = 16'hCE51;

  // SPI domain
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [15:0] request_wdata;
  logic        answer_toggle_q;
  logic [15:0] answer_rdata_q;

  spi_slave u_slave (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .pin_rst_n(pin_rst_n),
    .test_mode(test_mode),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_toggle(answer_toggle_q),
    .answer_rdata(answer_rdata_q)
  );

  // request crossing
  logic request_sync;
  logic request_seen_q;
  logic request_delay_q;
  logic request_go_q;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      request_delay_q <= 1'b0;
      request_go_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      request_delay_q <= request_sync ^ request_seen_q;
      request_go_q <= request_delay_q;
    end
  end

  logic        write_go;
  logic        read_go;
  logic [15:0] wdata;

  assign write_go = request_go_q & request_write;
  assign read_go = request_go_q & ~request_write;
  assign wdata = request_wdata;

  function automatic logic write_to(input logic [6:0] addr);
    return write_go & (request_addr == addr);
  endfunction

  // CTRL, IRQ_ENABLE, CR_GAIN
  logic       core_reset_q;
  logic       utopia_reset_q;
  logic [9:0] irq_enable_q;
  logic [7:0] cr_gain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
      utopia_reset_q <= 1'b1;
      irq_enable_q <= '0;
      cr_gain_q <= 8'h1A;
    end else begin
      if (write_to(ADDR_CTRL)) begin
        core_reset_q <= wdata[0];
        utopia_reset_q <= wdata[1];
      end
      if (write_to(ADDR_IRQ_ENABLE)) begin
        irq_enable_q <= wdata[9:0];
      end
      if (write_to(ADDR_CR_GAIN)) begin
        cr_gain_q <= wdata[7:0];
      end
    end
  end

  assign ctrl_core_reset = core_reset_q;
  assign ctrl_utopia_reset = utopia_reset_q;
  assign cr_gain = cr_gain_q;

  // line configuration, clock-gated because it is written once and then stands still
  logic [7:0][3:0]  line_mode_q;
  logic [7:0][6:0]  ref_circuit_q;
  logic [7:0][11:0] line_delay_q;
  logic [7:0][15:0] freq_high_q;
  logic [7:0][15:0] freq_low_q;

  for (genvar k = 0; k < 8; k++) begin : g_line
    logic        cfg_clk;
    logic        delay_clk;
    logic        high_clk;
    logic        low_clk;
    logic [3:0]  mode_q;
    logic [6:0]  circuit_q;
    logic [11:0] delay_q;
    logic [15:0] high_q;
    logic [15:0] low_q;

    clock_gate u_cfg_gate (
      .clk(clk),
      .enable(write_to(7'h10 + 7'(k))),
      .test_enable(scan_en),
      .gated_clk(cfg_clk)
    );

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(write_to(7'h18 + 7'(k))),
      .test_enable(scan_en),
      .gated_clk(delay_clk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(write_to(7'h20 + 7'(k))),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    clock_gate u_low_gate (
      .clk(clk),
      .enable(write_to(7'h28 + 7'(k))),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        mode_q <= '0;
        circuit_q <= '0;
      end else begin
        mode_q <= wdata[3:0];
        circuit_q <= wdata[14:8];
      end
    end

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_q <= 12'h040;
      end else begin
        delay_q <= wdata[11:0];
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= 16'h047E;
      end else begin
        high_q <= wdata;
      end
    end

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= 16'hB360;
      end else begin
        low_q <= wdata;
      end
    end

    assign line_mode_q[k] = mode_q;
    assign ref_circuit_q[k] = circuit_q;
    assign line_delay_q[k] = delay_q;
    assign freq_high_q[k] = high_q;
    assign freq_low_q[k] = low_q;
    assign line_cfg[k] = {1'b0, ref_circuit_q[k], 4'b0000, line_mode_q[k]};
    assign line_delay[k] = line_delay_q[k];
    assign line_freq[k] = {freq_high_q[k], freq_low_q[k]};
  end

  // indirect access master; IND_ADDR and IND_DATA hold still while a request is out
  logic [3:0]       ind_mem_q;
  logic [8:0]       ind_word_q;
  logic [3:0][15:0] ind_data_q;
  logic             ind_req_q;
  logic             ind_we_q;
  logic             ind_command;

  assign ind_command = write_to(ADDR_IND_CMD) & ~ind_req_q & (wdata[0] ^ wdata[1])
                       & (ind_mem_q < 4'(ces_pkg::MEMORIES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_mem_q <= '0;
      ind_word_q <= '0;
      ind_req_q <= 1'b0;
      ind_we_q <= 1'b0;
    end else begin
      if (write_to(ADDR_IND_ADDR) & ~ind_req_q) begin
        ind_mem_q <= wdata[15:12];
        ind_word_q <= wdata[8:0];
      end
      if (ind_command) begin
        ind_req_q <= 1'b1;
        ind_we_q <= wdata[1];
      end else if (ind_done) begin
        ind_req_q <= 1'b0;
      end
    end
  end

  logic ind_read_done;

  assign ind_read_done = ind_req_q & ind_done & ~ind_we_q;

  for (genvar part = 0; part < 4; part++) begin : g_ind_data
    logic        data_write;
    logic        data_clk;
    logic [15:0] data_q;

    assign data_write = write_to(ADDR_IND_DATA + 7'(part)) & ~ind_req_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(ind_read_done | data_write),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else if (ind_read_done) begin
        data_q <= ind_rdata[16*part +: 16];
      end else begin
        data_q <= wdata;
      end
    end

    assign ind_data_q[part] = data_q;
  end

  assign ind_req = ind_req_q;
  assign ind_we = ind_we_q;
  assign ind_mem = ind_mem_q;
  assign ind_addr = ind_word_q;
  assign ind_wdata = ind_data_q;

  // BIST start, accepted only while CTRL.CORE_RESET holds the datapath
  logic       bist_start_q;
  logic [3:0] bist_mem_q;
  logic       bist_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_mem_q <= '0;
      bist_done_q <= 1'b0;
    end else begin
      bist_start_q <= write_to(ADDR_BIST_CTRL) & wdata[0] & core_reset_q & ~bist_busy
                      & (wdata[7:4] < 4'(ces_pkg::MEMORIES));
      if (write_to(ADDR_BIST_CTRL) & wdata[0]) begin
        bist_mem_q <= wdata[7:4];
      end
      bist_done_q <= bist_done;
    end
  end

  assign bist_start = bist_start_q;
  assign bist_mem = bist_mem_q;

  // event counters, cleared by a read; an event in the clearing cycle is kept
  logic [COUNTERS-1:0][2:0]  count_step;
  logic [COUNTERS-1:0][15:0] count_q;

  assign count_step[0] = {2'b00, ev_rx_cell};
  assign count_step[1] = {2'b00, ev_tx_cell};
  assign count_step[2] = ev_lost;
  assign count_step[3] = {2'b00, ev_misinserted};
  assign count_step[4] = {2'b00, ev_oam};
  assign count_step[5] = {2'b00, ev_hdr_error};
  assign count_step[6] = {2'b00, ev_pointer};
  assign count_step[7] = {2'b00, ev_underrun};
  assign count_step[8] = {2'b00, ev_overflow};
  assign count_step[9] = {2'b00, ev_tx_overrun};
  assign count_step[10] = {2'b00, ev_in_drop};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;
    logic        clear;

    assign sum = {1'b0, count_q[index]} + 17'(count_step[index]);
    assign clear = read_go & (request_addr == ADDR_COUNTER + 7'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[index] <= '0;
      end else if (clear) begin
        count_q[index] <= 16'(count_step[index]);
      end else if (sum[16]) begin
        count_q[index] <= 16'hFFFF;
      end else begin
        count_q[index] <= sum[15:0];
      end
    end
  end

  // interrupt status, set beats clear
  logic [9:0] irq_set;
  logic [9:0] irq_status_q;
  logic       irq_n_q;

  assign irq_set = {bist_done & ~bist_done_q, ev_in_drop, ev_tx_overrun, ev_overflow, ev_underrun,
                    ev_pointer, ev_oam, ev_hdr_error, ev_misinserted, ev_lost != 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_n_q <= 1'b1;
    end else begin
      if (write_to(ADDR_IRQ_STATUS)) begin
        irq_status_q <= (irq_status_q & ~wdata[9:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      irq_n_q <= ~|(irq_status_q & irq_enable_q);
    end
  end

  assign irq_n = irq_n_q;

  // longest cell handling; a figure arriving with the clearing write is kept
  logic [7:0] stat_rx_q;
  logic [7:0] stat_tx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rx_q <= '0;
      stat_tx_q <= '0;
    end else begin
      if (write_to(ADDR_STAT_RX)) begin
        stat_rx_q <= rx_cycles_valid ? rx_cycles : 8'h00;
      end else if (rx_cycles_valid && rx_cycles > stat_rx_q) begin
        stat_rx_q <= rx_cycles;
      end
      if (write_to(ADDR_STAT_TX)) begin
        stat_tx_q <= tx_cycles_valid ? tx_cycles : 8'h00;
      end else if (tx_cycles_valid && tx_cycles > stat_tx_q) begin
        stat_tx_q <= tx_cycles;
      end
    end
  end

  // read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {14'b0, utopia_reset_q, core_reset_q};
      ADDR_STATUS: read_value = {12'b0, bist_busy, ind_req_q, utopia_in_reset, core_in_reset};
      ADDR_IRQ_STATUS: read_value = {6'b0, irq_status_q};
      ADDR_IRQ_ENABLE: read_value = {6'b0, irq_enable_q};
      ADDR_IND_ADDR: read_value = {ind_mem_q, 3'b000, ind_word_q};
      ADDR_CR_GAIN: read_value = {8'b0, cr_gain_q};
      ADDR_STAT_RX: read_value = {8'b0, stat_rx_q};
      ADDR_STAT_TX: read_value = {8'b0, stat_tx_q};
      ADDR_BIST_CTRL: read_value = {13'b0, bist_failed, bist_done, bist_busy};
      ADDR_BIST_RESULT: read_value = {4'b0, bist_result};
      default: begin
        case (request_addr[6:3])
          4'h2: read_value = {1'b0, ref_circuit_q[request_addr[2:0]], 4'b0000, line_mode_q[request_addr[2:0]]};
          4'h3: read_value = {4'b0, line_delay_q[request_addr[2:0]]};
          4'h4: read_value = freq_high_q[request_addr[2:0]];
          4'h5: read_value = freq_low_q[request_addr[2:0]];
          4'h6: read_value = {4'b0, line_fill[request_addr[2:0]]};
          default: read_value = '0;
        endcase
        if (request_addr >= ADDR_IND_DATA && request_addr < ADDR_IND_DATA + 7'd4) begin
          read_value = ind_data_q[2'(request_addr - ADDR_IND_DATA)];
        end
        if (request_addr >= ADDR_COUNTER && request_addr < ADDR_COUNTER + 7'(COUNTERS)) begin
          read_value = count_q[4'(request_addr - ADDR_COUNTER)];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle_q <= 1'b0;
      answer_rdata_q <= '0;
    end else if (request_go_q) begin
      answer_toggle_q <= ~answer_toggle_q;
      if (read_go) begin
        answer_rdata_q <= read_value;
      end
    end
  end

endmodule
