// Receive path: reassembly, filler, slot lookup, eight playout units, the jitter buffers
// u_jb[0..7] and the receive context u_rxctx, each SRAM behind its own arbiter.
module receive_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             chip_rst_n,
  input  logic             scan_en,

  input  logic             in_cell_valid,
  output logic [2:0]       in_word_sel,
  input  logic [63:0]      in_word,
  output logic             in_cell_pop,

  input  logic [7:0][15:0] line_cfg,
  input  logic [7:0][11:0] line_delay,

  input  logic [7:0]       tx_byte_req,
  input  logic [7:0][4:0]  tx_slot,
  input  logic [7:0]       tx_frame_start,
  output logic [7:0]       tx_byte_valid,
  output logic [7:0][7:0]  tx_byte,

  output logic [7:0]       rx_rts_valid,
  output logic [7:0][3:0]  rx_rts,
  output logic [7:0][11:0] line_fill,

  output logic             ts_req,
  output logic [7:0]       ts_addr,
  input  logic             ts_gnt,
  input  logic             ts_rvalid,
  input  logic [15:0]      ts_rdata,

  output logic             ev_rx_cell,
  output logic             ev_misinserted,
  output logic             ev_oam,
  output logic             ev_hdr_error,
  output logic             ev_pointer,
  output logic             ev_underrun,
  output logic             ev_overflow,
  output logic [2:0]       ev_lost,
  output logic             rx_cycles_valid,
  output logic [7:0]       rx_cycles,

  input  logic             ind_req,
  input  logic             ind_we,
  input  logic [3:0]       ind_mem,
  input  logic [8:0]       ind_addr,
  input  logic [63:0]      ind_wdata,
  output logic             ind_done,
  output logic [63:0]      ind_rdata,

  input  logic [3:0]       bist_sel,
  input  logic             bist_en,
  input  logic             bist_req,
  input  logic             bist_we,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic [8:0]       bist_addr,
  output logic [7:0]       bist_fail_jb,
  output logic             bist_fail_rxctx
);

  localparam int JOBS = 4;

  // reassembly
  logic             ctx_req;
  logic             ctx_we;
  logic [7:0]       ctx_addr;
  logic [63:0]      ctx_wdata;
  logic             ctx_rvalid;
  logic             hold_spi;
  logic             jb_write;
  logic [2:0]       jb_line;
  logic [8:0]       jb_addr;
  logic [63:0]      jb_wdata;
  logic [7:0]       jb_byte_mask;
  logic             job_push;
  logic             job_cancel;
  logic             restart_set;
  logic [6:0]       restart_circuit;
  logic [6:0]       job_circuit;
  logic [2:0]       job_line;
  logic             job_structured;
  logic [12:0]      job_start;
  logic [11:0]      job_length;
  logic             job_full;
  logic [6:0]       state_circuit;
  logic             state_restart;
  logic [6:0]       read_circuit;
  logic             read_restart;
  logic             underrun_set;
  logic [6:0]       underrun_circuit;
  logic [7:0][12:0] read_pos;

  // filler
  logic                  fill_ctx_req;
  logic [7:0]            fill_ctx_addr;
  logic                  fill_ctx_gnt;
  logic                  fill_ctx_rvalid;
  logic                  fill_write;
  logic [2:0]            fill_line;
  logic [8:0]            fill_addr;
  logic [7:0]            fill_byte_mask;
  logic [1:0]            fill_credit;
  logic [JOBS-1:0]       entry_valid;
  logic [JOBS-1:0][6:0]  entry_circuit;
  logic [JOBS-1:0][11:0] entry_start;
  logic [JOBS-1:0][11:0] entry_length;

  // playout lookups
  logic [7:0]       lookup_req;
  logic [7:0][4:0]  lookup_slot;
  logic [7:0][12:0] lookup_pos;
  logic [7:0]       lookup_done;
  logic             lookup_mapped;
  logic             lookup_play;
  logic [6:0]       lookup_circuit;
  logic [11:0]      lookup_fill;
  logic             lookup_ctx_req;
  logic [7:0]       lookup_ctx_addr;
  logic             lookup_ctx_gnt;
  logic             lookup_ctx_rvalid;

  // receive context memory
  logic [63:0] rxctx_rdata;
  logic        rxctx_ind_gnt;
  logic        rxctx_ind_rvalid;
  logic        rxctx_mem_req;
  logic        rxctx_mem_we;
  logic [7:0]  rxctx_mem_addr;
  logic [63:0] rxctx_mem_wdata;
  logic [63:0] rxctx_mem_wmask;
  logic [2:0]  rxctx_gnt;
  logic [2:0]  rxctx_rvalid;

  // indirect access
  logic [8:0]  ind_pending_q;
  logic [8:0]  ind_grant_q;
  logic        ind_busy_q;
  logic        ind_done_q;
  logic        ind_cool_q;
  logic        ind_open;
  logic [7:0]  jb_ind_gnt;
  logic [7:0]  jb_ind_rvalid;
  logic [7:0][63:0] jb_rdata;

  reassembly u_reassembly (
    .clk(clk),
    .rst_n(rst_n),
    .in_cell_valid(in_cell_valid),
    .in_word_sel(in_word_sel),
    .in_word(in_word),
    .in_cell_pop(in_cell_pop),
    .line_cfg(line_cfg),
    .line_delay(line_delay),
    .read_pos(read_pos),
    .ctx_req(ctx_req),
    .ctx_we(ctx_we),
    .ctx_addr(ctx_addr),
    .ctx_wdata(ctx_wdata),
    .ctx_rvalid(ctx_rvalid),
    .ctx_rdata(rxctx_rdata),
    .hold_spi(hold_spi),
    .jb_write(jb_write),
    .jb_line(jb_line),
    .jb_addr(jb_addr),
    .jb_wdata(jb_wdata),
    .jb_byte_mask(jb_byte_mask),
    .job_push(job_push),
    .job_cancel(job_cancel),
    .restart_set(restart_set),
    .restart_circuit(restart_circuit),
    .job_circuit(job_circuit),
    .job_line(job_line),
    .job_structured(job_structured),
    .job_start(job_start),
    .job_length(job_length),
    .job_full(job_full),
    .state_circuit(state_circuit),
    .state_restart(state_restart),
    .read_circuit(read_circuit),
    .read_restart(read_restart),
    .underrun_set(underrun_set),
    .underrun_circuit(underrun_circuit),
    .rx_rts_valid(rx_rts_valid),
    .rx_rts(rx_rts),
    .ev_rx_cell(ev_rx_cell),
    .ev_misinserted(ev_misinserted),
    .ev_oam(ev_oam),
    .ev_hdr_error(ev_hdr_error),
    .ev_pointer(ev_pointer),
    .ev_overflow(ev_overflow),
    .ev_lost(ev_lost),
    .rx_cycles_valid(rx_cycles_valid),
    .rx_cycles(rx_cycles)
  );

  filler #(
    .DEPTH(JOBS)
  ) u_filler (
    .clk(clk),
    .rst_n(rst_n),
    .job_push(job_push),
    .job_cancel(job_cancel),
    .restart_a(restart_set),
    .restart_a_circuit(restart_circuit),
    .restart_b(underrun_set),
    .restart_b_circuit(underrun_circuit),
    .job_circuit(job_circuit),
    .job_line(job_line),
    .job_structured(job_structured),
    .job_start(job_start),
    .job_length(job_length),
    .job_full(job_full),
    .entry_valid(entry_valid),
    .entry_circuit(entry_circuit),
    .entry_start(entry_start),
    .entry_length(entry_length),
    .read_pos(read_pos),
    .ctx_req(fill_ctx_req),
    .ctx_addr(fill_ctx_addr),
    .ctx_gnt(fill_ctx_gnt),
    .ctx_rvalid(fill_ctx_rvalid),
    .ctx_rdata(rxctx_rdata),
    .fill_write(fill_write),
    .fill_line(fill_line),
    .fill_addr(fill_addr),
    .fill_byte_mask(fill_byte_mask),
    .fill_credit(fill_credit)
  );

  slot_lookup #(
    .JOBS(JOBS)
  ) u_slot_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .line_cfg(line_cfg),
    .lookup_req(lookup_req),
    .lookup_slot(lookup_slot),
    .lookup_pos(lookup_pos),
    .lookup_done(lookup_done),
    .lookup_mapped(lookup_mapped),
    .lookup_play(lookup_play),
    .lookup_circuit(lookup_circuit),
    .lookup_fill(lookup_fill),
    .ts_req(ts_req),
    .ts_addr(ts_addr),
    .ts_gnt(ts_gnt),
    .ts_rvalid(ts_rvalid),
    .ts_rdata(ts_rdata),
    .ctx_req(lookup_ctx_req),
    .ctx_addr(lookup_ctx_addr),
    .ctx_gnt(lookup_ctx_gnt),
    .ctx_rvalid(lookup_ctx_rvalid),
    .ctx_rdata(rxctx_rdata),
    .state_circuit(state_circuit),
    .state_restart(state_restart),
    .read_circuit(read_circuit),
    .read_restart(read_restart),
    .entry_valid(entry_valid),
    .entry_circuit(entry_circuit),
    .entry_start(entry_start),
    .entry_length(entry_length),
    .underrun_set(underrun_set),
    .underrun_circuit(underrun_circuit),
    .ev_underrun(ev_underrun)
  );

  // write stages at the west (lines 0 to 3) and east (lines 4 to 7) stacks
  logic [1:0][3:0]  stack_write_req;
  logic [1:0][8:0]  stack_write_addr;
  logic [1:0][63:0] stack_write_data;
  logic [1:0][63:0] stack_write_mask;
  logic [1:0][3:0]  stack_fill_req;
  logic [1:0][8:0]  stack_fill_addr;
  logic [1:0][63:0] stack_fill_mask;
  logic [7:0]       playout_read_req;
  logic [1:0][3:0]  stack_fill_done;
  logic [1:0][8:0]  stack_fill_done_addr;

  for (genvar s = 0; s < 2; s++) begin : g_stack
    jb_write_stack #(
      .STACK(s[0])
    ) u_stack (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .jb_write(jb_write),
      .jb_line(jb_line),
      .jb_addr(jb_addr),
      .jb_wdata(jb_wdata),
      .jb_byte_mask(jb_byte_mask),
      .fill_write(fill_write),
      .fill_line(fill_line),
      .fill_addr(fill_addr),
      .fill_byte_mask(fill_byte_mask),
      .fill_credit(fill_credit[s]),
      .write_req(stack_write_req[s]),
      .write_addr(stack_write_addr[s]),
      .write_data(stack_write_data[s]),
      .write_mask(stack_write_mask[s]),
      .fill_req(stack_fill_req[s]),
      .fill_req_addr(stack_fill_addr[s]),
      .fill_req_mask(stack_fill_mask[s]),
      .read_req(playout_read_req[4*s +: 4]),
      .fill_done(stack_fill_done[s]),
      .fill_done_addr(stack_fill_done_addr[s])
    );
  end

  // jitter buffers with their playout units
  for (genvar k = 0; k < 8; k++) begin : g_jb
    localparam int S = k / 4;
    localparam int L = k % 4;

    logic [2:0]       dp_req;
    logic [2:0]       dp_we;
    logic [2:0][8:0]  dp_addr;
    logic [2:0][63:0] dp_wdata;
    logic [2:0][63:0] dp_wmask;
    logic [2:0]       dp_gnt;
    logic [2:0]       dp_rvalid;
    logic             rd_req;
    logic [8:0]       rd_addr;
    logic             mem_req;
    logic             mem_we;
    logic [8:0]       mem_addr;
    logic [63:0]      mem_wdata;
    logic [63:0]      mem_wmask;

    // reassembly first, then playout reads, then the filler
    assign dp_req = {stack_fill_req[S][L], rd_req, stack_write_req[S][L]};
    assign dp_we = 3'b101;
    assign dp_addr = {stack_fill_addr[S], rd_addr, stack_write_addr[S]};
    assign dp_wdata = {64'hFFFF_FFFF_FFFF_FFFF, 64'd0, stack_write_data[S]};
    assign dp_wmask = {stack_fill_mask[S], 64'd0, stack_write_mask[S]};
    assign playout_read_req[k] = rd_req;

    mem_arbiter #(
      .PORTS(3),
      .ADDR_BITS(9),
      .BITS(64)
    ) u_arbiter (
      .clk(clk),
      .rst_n(chip_rst_n),
      .dp_req(dp_req),
      .dp_we(dp_we),
      .dp_addr(dp_addr),
      .dp_wdata(dp_wdata),
      .dp_wmask(dp_wmask),
      .dp_gnt(dp_gnt),
      .dp_rvalid(dp_rvalid),
      .hold_spi(1'b0),
      .ind_req(ind_pending_q[k]),
      .ind_we(ind_we),
      .ind_addr(ind_addr),
      .ind_wdata(ind_wdata),
      .ind_gnt(jb_ind_gnt[k]),
      .ind_rvalid(jb_ind_rvalid[k]),
      .mem_req(mem_req),
      .mem_we(mem_we),
      .mem_addr(mem_addr),
      .mem_wdata(mem_wdata),
      .mem_wmask(mem_wmask)
    );

    sram_wrap #(
      .WORDS(512),
      .BITS(64)
    ) u_jb (
      .clk(clk),
      .rst_n(chip_rst_n),
      .req(mem_req),
      .we(mem_we),
      .addr(mem_addr),
      .wdata(mem_wdata),
      .wmask(mem_wmask),
      .rdata(jb_rdata[k]),
      .bist_en(bist_en && bist_sel == 4'(k)),
      .bist_req(bist_req),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_fail(bist_fail_jb[k])
    );

    playout u_playout (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .line_cfg(line_cfg[k]),
      .tx_byte_req(tx_byte_req[k]),
      .tx_slot(tx_slot[k]),
      .tx_frame_start(tx_frame_start[k]),
      .tx_byte_valid(tx_byte_valid[k]),
      .tx_byte(tx_byte[k]),
      .read_pos(read_pos[k]),
      .line_fill(line_fill[k]),
      .lookup_req(lookup_req[k]),
      .lookup_slot(lookup_slot[k]),
      .lookup_pos(lookup_pos[k]),
      .lookup_done(lookup_done[k]),
      .lookup_mapped(lookup_mapped),
      .lookup_play(lookup_play),
      .lookup_circuit(lookup_circuit),
      .lookup_fill(lookup_fill),
      .rd_req(rd_req),
      .rd_addr(rd_addr),
      .rd_gnt(dp_gnt[1]),
      .rd_rvalid(dp_rvalid[1]),
      .rd_data(jb_rdata[k]),
      .stack_write(stack_write_req[S][L]),
      .stack_addr(stack_write_addr[S]),
      .stack_data(stack_write_data[S]),
      .stack_mask(stack_write_mask[S]),
      .fill_done(stack_fill_done[S][L]),
      .fill_done_addr(stack_fill_done_addr[S]),
      .spi_done(ind_grant_q[k] && ind_we),
      .spi_addr(ind_addr)
    );
  end

  // receive context: reassembly first, then playout lookups, then the filler's mask reads
  mem_arbiter #(
    .PORTS(3),
    .ADDR_BITS(8),
    .BITS(64)
  ) u_rxctx_arbiter (
    .clk(clk),
    .rst_n(chip_rst_n),
    .dp_req({fill_ctx_req, lookup_ctx_req, ctx_req}),
    .dp_we({2'b00, ctx_we}),
    .dp_addr({fill_ctx_addr, lookup_ctx_addr, ctx_addr}),
    .dp_wdata({64'd0, 64'd0, ctx_wdata}),
    .dp_wmask({64'd0, 64'd0, 64'hFFFF_FFFF_FFFF_FFFF}),
    .dp_gnt(rxctx_gnt),
    .dp_rvalid(rxctx_rvalid),
    .hold_spi(hold_spi),
    .ind_req(ind_pending_q[8]),
    .ind_we(ind_we),
    .ind_addr(ind_addr[7:0]),
    .ind_wdata(ind_wdata),
    .ind_gnt(rxctx_ind_gnt),
    .ind_rvalid(rxctx_ind_rvalid),
    .mem_req(rxctx_mem_req),
    .mem_we(rxctx_mem_we),
    .mem_addr(rxctx_mem_addr),
    .mem_wdata(rxctx_mem_wdata),
    .mem_wmask(rxctx_mem_wmask)
  );

  assign ctx_rvalid = rxctx_rvalid[0];
  assign lookup_ctx_gnt = rxctx_gnt[1];
  assign lookup_ctx_rvalid = rxctx_rvalid[1];
  assign fill_ctx_gnt = rxctx_gnt[2];
  assign fill_ctx_rvalid = rxctx_rvalid[2];

  sram_wrap #(
    .WORDS(256),
    .BITS(64)
  ) u_rxctx (
    .clk(clk),
    .rst_n(chip_rst_n),
    .req(rxctx_mem_req),
    .we(rxctx_mem_we),
    .addr(rxctx_mem_addr),
    .wdata(rxctx_mem_wdata),
    .wmask(rxctx_mem_wmask),
    .rdata(rxctx_rdata),
    .bist_en(bist_en && bist_sel == ces_pkg::MEM_RXCTX),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_addr(bist_addr[7:0]),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail_rxctx)
  );

  // indirect access to the own memories, one at a time
  logic       own_memory;
  logic [8:0] ind_select;

  assign own_memory = (ind_mem[3] == 1'b0) || (ind_mem == ces_pkg::MEM_RXCTX);
  assign ind_open = ind_req && own_memory && !ind_busy_q;

  always_comb begin
    for (int memory = 0; memory < 8; memory++) begin
      ind_select[memory] = ind_mem == 4'(memory);
    end
    ind_select[8] = ind_mem == ces_pkg::MEM_RXCTX;
  end

  // read data, selected by the memory that returns it
  logic        ind_read_back;
  logic [63:0] ind_read_word;

  assign ind_read_back = (jb_ind_rvalid != 8'd0) || rxctx_ind_rvalid;

  always_comb begin
    ind_read_word = rxctx_ind_rvalid ? rxctx_rdata : 64'd0;
    for (int memory = 0; memory < 8; memory++) begin
      if (jb_ind_rvalid[memory]) begin
        ind_read_word = ind_read_word | jb_rdata[memory];
      end
    end
  end

  // The request is copied into a flop beside each arbiter and cleared by its grant, and the
  // grant is registered there too before it completes a write. The master holds ind_req
  // until the cycle after done, so the open side stays closed from the copy until one cycle
  // after that, and a late copy never starts a second access.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ind_pending_q <= '0;
      ind_grant_q <= '0;
      ind_busy_q <= 1'b0;
      ind_done_q <= 1'b0;
      ind_cool_q <= 1'b0;
    end else begin
      ind_done_q <= 1'b0;
      ind_cool_q <= ind_done_q;
      if (ind_open) begin
        ind_pending_q <= ind_select;
        ind_busy_q <= 1'b1;
      end
      for (int memory = 0; memory < 8; memory++) begin
        if (jb_ind_gnt[memory]) begin
          ind_pending_q[memory] <= 1'b0;
        end
      end
      if (rxctx_ind_gnt) begin
        ind_pending_q[8] <= 1'b0;
      end
      ind_grant_q <= {rxctx_ind_gnt, jb_ind_gnt};
      if (ind_grant_q != 9'd0) begin
        ind_done_q <= ind_we;
      end
      if (ind_read_back) begin
        ind_done_q <= 1'b1;
      end
      if (ind_cool_q) begin
        ind_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ind_rdata <= '0;
    end else if (ind_read_back) begin
      ind_rdata <= ind_read_word;
    end
  end

  assign ind_done = ind_done_q;

endmodule
