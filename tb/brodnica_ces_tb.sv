`timescale 1ns/1ps

// Top-level testbench of Brodnica-CES; the run is chosen with +test=NAME
module brodnica_ces_tb;
  import ces_tb_pkg::*;

  // clocks and reset

  logic core_clk = 1'b0;
  logic utopia_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // While both domain resets are held and software only configures the chip, the core
  // clock is slowed down by this factor and the UTOPIA clock is stopped, to save simulation
  // time. Every datapath phase runs at the specified periods. At CONFIGURE_SCALE a write
  // frame and the indirect access it starts are done in the core within 3 us, before the
  // next frame lands; reg_read speeds the clock up for its own frame.
  real clock_scale = 1.0;
  localparam real CONFIGURE_SCALE = 25.0;
  real core_rise_at = 0.0;
  real utopia_rise_at = 0.0;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.5734;
    core_period_ns = 2.0 * $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns / 2.0 * clock_scale);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_rise_at = $realtime;
      end else begin
        core_fall_at = $realtime;
        core_cycle_ns = core_period_ns * clock_scale;
      end
    end
  end

  initial begin
    #(3.7);
    forever begin
      if (clock_scale > 1.0 && !utopia_clk) wait (clock_scale == 1.0);
      #(20.0);
      utopia_clk = ~utopia_clk;
      if (utopia_clk) utopia_rise_at = $realtime;
    end
  end

  // pins

  logic [7:0] utp_in_data;
  logic       utp_in_soc;
  logic       utp_in_enb_n;
  logic       utp_in_clav;
  logic [7:0] utp_out_data;
  logic       utp_out_soc;
  logic       utp_out_clav;
  logic       utp_out_enb_n;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq_n;
  logic [7:0] line_rx_clk;
  logic [7:0] line_rx_data;
  logic [7:0] line_rx_sync;
  logic [7:0] line_tx_clk;
  logic [7:0] line_tx_data;

  brodnica_ces dut (
    .utopia_clk(utopia_clk),
    .utp_in_data(utp_in_data),
    .utp_in_soc(utp_in_soc),
    .utp_in_enb_n(utp_in_enb_n),
    .utp_in_clav(utp_in_clav),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .utp_out_data(utp_out_data),
    .utp_out_soc(utp_out_soc),
    .utp_out_clav(utp_out_clav),
    .utp_out_enb_n(utp_out_enb_n),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .irq_n(irq_n),
    .line_rx_clk(line_rx_clk),
    .line_rx_data(line_rx_data),
    .line_rx_sync(line_rx_sync),
    .line_tx_clk(line_tx_clk),
    .line_tx_data(line_tx_data)
  );

  tb_spi_master spi (
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  tb_cell_source source (
    .clk(utopia_clk),
    .data(utp_in_data),
    .soc(utp_in_soc),
    .enb_n(utp_in_enb_n),
    .clav(utp_in_clav)
  );

  tb_cell_sink sink (
    .clk(utopia_clk),
    .data(utp_out_data),
    .soc(utp_out_soc),
    .clav(utp_out_clav),
    .enb_n(utp_out_enb_n)
  );

  for (genvar k = 0; k < 8; k++) begin : g_line
    tb_line #(.LINE(k)) u_line (
      .rx_clk(line_rx_clk[k]),
      .rx_data(line_rx_data[k]),
      .rx_sync(line_rx_sync[k]),
      .tx_clk(line_tx_clk[k]),
      .tx_data(line_tx_data[k])
    );
  end

  // Line monitors are reached through these, since a generate index must be constant.
  task automatic lines_monitor(input bit on);
    g_line[0].u_line.monitor_on = on;
    g_line[1].u_line.monitor_on = on;
    g_line[2].u_line.monitor_on = on;
    g_line[3].u_line.monitor_on = on;
    g_line[4].u_line.monitor_on = on;
    g_line[5].u_line.monitor_on = on;
    g_line[6].u_line.monitor_on = on;
    g_line[7].u_line.monitor_on = on;
  endtask

  task automatic lines_sample(input bit on);
    g_line[0].u_line.sample_on = on;
    g_line[1].u_line.sample_on = on;
    g_line[2].u_line.sample_on = on;
    g_line[3].u_line.sample_on = on;
    g_line[4].u_line.sample_on = on;
    g_line[5].u_line.sample_on = on;
    g_line[6].u_line.sample_on = on;
    g_line[7].u_line.sample_on = on;
  endtask

  task automatic lines_hold(input bit held, input real quiet);
    g_line[0].u_line.held_low = held;
    g_line[1].u_line.held_low = held;
    g_line[2].u_line.held_low = held;
    g_line[3].u_line.held_low = held;
    g_line[4].u_line.held_low = held;
    g_line[5].u_line.held_low = held;
    g_line[6].u_line.held_low = held;
    g_line[7].u_line.held_low = held;
    g_line[0].u_line.quiet_until = quiet;
    g_line[1].u_line.quiet_until = quiet;
    g_line[2].u_line.quiet_until = quiet;
    g_line[3].u_line.quiet_until = quiet;
    g_line[4].u_line.quiet_until = quiet;
    g_line[5].u_line.quiet_until = quiet;
    g_line[6].u_line.quiet_until = quiet;
    g_line[7].u_line.quiet_until = quiet;
  endtask

  function automatic int lines_monitor_changes();
    return g_line[0].u_line.data_changes + g_line[1].u_line.data_changes + g_line[2].u_line.data_changes +
           g_line[3].u_line.data_changes + g_line[4].u_line.data_changes + g_line[5].u_line.data_changes +
           g_line[6].u_line.data_changes + g_line[7].u_line.data_changes;
  endfunction

  // registers

  bit        core_reset = 1;
  bit        utopia_reset = 1;
  bit        ind_known = 0;
  bit [15:0] ind_data_seen [4];
  bit [15:0] ind_addr_seen;
  int        expected_count [NUM_COUNTERS];

  // irq_n is checked at every change against the enables the bench wrote.
  bit [15:0] irq_enable_copy = 0;
  bit        irq_watch = 0;

  always @(irq_n) begin
    if (irq_watch && rst_n && irq_enable_copy == 0 && irq_n !== 1'b1)
      check(0, $sformatf("irq_n is %b with IRQ_ENABLE 0", irq_n));
  end

  task automatic reg_write(input bit [6:0] address, input bit [15:0] data);
    if (address == REG_IRQ_ENABLE && data[9:0] != 0) irq_enable_copy = data;
    spi.write_reg(address, data);
    if (address == REG_IRQ_ENABLE && data[9:0] == 0) begin
      #(12.0 * core_period_ns * clock_scale);
      irq_enable_copy = 0;
    end
  endtask

  // A read needs its answer back by the 16th SCLK edge, so a slowed core clock is sped up
  // for the frame. At a factor of 8 the eight core cycles of the read take 550 ns, and the
  // SPI side still sees the answer two SCLK edges before the 16th.
  task automatic reg_read(input bit [6:0] address, output bit [15:0] data);
    real saved;
    saved = clock_scale;
    if (clock_scale > 8.0) clock_scale = 8.0;
    spi.read_reg(address, data);
    clock_scale = saved;
  endtask

  task automatic reg_expect(input bit [6:0] address, input bit [15:0] expected, input string what);
    bit [15:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("%s: register %02x reads %04x, expected %04x", what, address, value, expected));
  endtask

  task automatic clocks_slow(input real scale);
    check(core_reset && utopia_reset, "testbench: clocks slowed while a domain runs");
    clock_scale = scale;
  endtask

  task automatic clocks_nominal();
    clock_scale = 1.0;
    #(200.0);
  endtask

  // Writes CTRL and keeps the line monitors away from the reset edges. A release restarts
  // every circuit, the framing and the SRTS counter, whose start the bench bounds from the
  // frame's last SCLK edge.
  task automatic ctrl_write(input bit [15:0] value);
    real quiet;
    bit entering;
    bit leaving;
    entering = value[0] && !core_reset;
    leaving = !value[0] && core_reset;
    quiet = $realtime + 2600.0 + 40.0 * core_period_ns;
    if (entering || leaving) lines_hold(0, quiet);
    spi.write_reg(REG_CTRL, value);
    core_reset = value[0];
    utopia_reset = value[1];
    if (entering) begin
      #(20.0 * core_period_ns);
      lines_hold(1, quiet);
      check(line_tx_clk == 8'h00 && line_tx_data == 8'h00,
            $sformatf("transmit pins %02x %02x not held low under CORE_RESET", line_tx_clk, line_tx_data));
    end
    if (leaving) begin
      release_early = spi.last_rise;
      release_late = spi.last_rise + 14.0 * core_period_ns;
      rts_offsets_reset();
      /* verilator unroll_disable */
      for (int line = 0; line < 8; line++) begin
        line_restart(line);
        tx_rises[line] = 0;
      end
    end
  endtask

  // rst_n is low from the start and pulses high for 1 ns before any clock edge, so that
  // flops behind gated clocks or reset synchronizers see a falling edge in a two-state
  // simulator.
  initial begin
    #(1.0);
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
  end

  task automatic chip_reset();
    bit [15:0] value;
    lines_hold(0, $realtime + 600.0 + 40.0 * core_period_ns);
    rst_n = 1'b0;
    irq_enable_copy = 0;
    #(500.0);
    rst_n = 1'b1;
    core_reset = 1;
    utopia_reset = 1;
    ind_known = 1;
    /* verilator unroll_disable */
    foreach (expected_count[i]) expected_count[i] = 0;
    /* verilator unroll_disable */
    foreach (ind_data_seen[i]) ind_data_seen[i] = 0;
    ind_addr_seen = 0;
    lines_hold(1, $realtime + 40.0 * core_period_ns);

    // the first frame after rst_n is a read, 100 ns after the release
    #(100.0);
    reg_read(REG_ID, value);
    check(value == CHIP_ID, $sformatf("first SPI frame after rst_n read ID %04x, expected %04x", value, CHIP_ID));
    reg_expect(REG_CTRL, 16'h0003, "CTRL after rst_n");
    check(line_tx_clk == 8'h00 && line_tx_data == 8'h00,
          $sformatf("transmit pins %02x %02x not held low after rst_n", line_tx_clk, line_tx_data));
  endtask

  // Forked tests that share the SPI master take it in turn.
  bit spi_owned = 0;

  task automatic spi_claim();
    while (spi_owned) wait (!spi_owned);
    spi_owned = 1;
  endtask

  task automatic spi_release();
    spi_owned = 0;
  endtask

  // indirect SRAM access; data and address registers are written only when they change

  task automatic ind_wait();
    bit [15:0] status;
    /* verilator unroll_disable */
    for (int poll = 0; poll < 3; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[2]) return;
    end
    check(0, "indirect access still busy after three STATUS reads (more than 256 core cycles)");
  endtask

  task automatic ind_address(input int mem, input int word);
    bit [15:0] address;
    address = {4'(mem), 3'b000, 9'(word)};
    if (!ind_known || ind_addr_seen != address) begin
      reg_write(REG_IND_ADDR, address);
      ind_addr_seen = address;
    end
  endtask

  task automatic ind_data(input int mem, input bit [63:0] data);
    /* verilator unroll_disable */
    for (int part = 0; part < (mem == MEM_TSMAP ? 1 : 4); part++) begin
      if (!ind_known || ind_data_seen[part] != data[16 * part +: 16]) begin
        reg_write(REG_IND_DATA0 + 7'(part), data[16 * part +: 16]);
        ind_data_seen[part] = data[16 * part +: 16];
      end
    end
  endtask

  task automatic ind_write(input int mem, input int word, input bit [63:0] data);
    ind_data(mem, data);
    ind_address(mem, word);
    reg_write(REG_IND_CMD, 16'h0002);
    if (!core_reset) ind_wait();
  endtask

  task automatic ind_read(input int mem, input int word, output bit [63:0] data);
    bit [15:0] part_value;
    ind_address(mem, word);
    reg_write(REG_IND_CMD, 16'h0001);
    if (!core_reset) ind_wait();
    data = '0;
    /* verilator unroll_disable */
    for (int part = 0; part < (mem == MEM_TSMAP ? 1 : 4); part++) begin
      reg_read(REG_IND_DATA0 + 7'(part), part_value);
      data[16 * part +: 16] = part_value;
      ind_data_seen[part] = part_value;
    end
    if (mem == MEM_TSMAP) ind_known = 0;
  endtask

  // memory BIST, one SRAM at a time, run beside other work while CORE_RESET is held

  int  bist_queue [$];
  int  bist_current = -1;
  real bist_due = 0.0;
  int  bist_passed = 0;

  task automatic bist_start(input int mem);
    bit [15:0] value;
    reg_write(REG_BIST_CTRL, 16'(mem << 4) | 16'h0001);
    bist_current = mem;
    bist_due = $realtime + ((mem < 10) ? 5140.0 : 2580.0) * core_period_ns * clock_scale;
    reg_read(REG_STATUS, value);
    check(value[3], $sformatf("STATUS %04x: BIST_BUSY not set after START of SRAM %0d", value, mem));
  endtask

  // Checks the test in progress once it is due, then starts the next queued one. With
  // `finish` it waits for every queued test.
  task automatic bist_service(input bit finish);
    bit [15:0] value;
    int polls;
    while (bist_current >= 0 || bist_queue.size() > 0) begin
      if (bist_current < 0) begin
        bist_start(bist_queue.pop_front());
        if (!finish) return;
      end
      if ($realtime < bist_due) begin
        if (!finish) return;
        #(bist_due - $realtime);
      end
      polls = 0;
      reg_read(REG_BIST_CTRL, value);
      while (value[0] && polls < 20) begin
        #(200.0 * core_period_ns * clock_scale);
        reg_read(REG_BIST_CTRL, value);
        polls++;
      end
      check(value[2:0] == 3'b010, $sformatf("BIST of SRAM %0d ends with BIST_CTRL %04x, expected DONE alone",
                                            bist_current, value));
      reg_expect(REG_BIST_RESULT, 16'h0000, $sformatf("BIST_RESULT after SRAM %0d", bist_current));
      reg_read(REG_IRQ_STATUS, value);
      check(value[IRQ_BIST_DONE], $sformatf("IRQ_STATUS %04x: no BIST_DONE after SRAM %0d", value, bist_current));
      reg_write(REG_IRQ_STATUS, 16'h0200);
      bist_current = -1;
      bist_passed++;
    end
  endtask

  // chip configuration from the mirrored tables

  function automatic bit [63:0] tx_context(int circuit);
    return {circ_tx[circuit], circ_vpi[circuit], circ_vci[circuit], 5'(circ_slots[circuit] - 1),
            circ_struct[circuit], 1'b0, 32'h0};
  endfunction

  function automatic bit [63:0] rx_context(int circuit);
    return {circ_rx[circuit], 3'(circ_line[circuit]), circ_struct[circuit], circ_vpi[circuit], circ_vci[circuit],
            3'b000, circ_mask[circuit]};
  endfunction

  function automatic bit [15:0] line_cfg(int line);
    return {1'b0, 7'(line_ref[line]), 4'h0, line_loop[line], line_struct[line], line_e1[line], 1'b1};
  endfunction

  function automatic bit [15:0] map_entry(int line, int slot);
    return (slot_circuit[line][slot] >= 0) ? 16'h8000 | 16'(slot_circuit[line][slot]) : 16'h0000;
  endfunction

  // Writes the contexts and maps of every used circuit, then the line registers, right
  // after rst_n. Writes are ordered so that the data registers change as seldom as
  // possible. The receive running-state words are left as they are, because the restart
  // flags that CORE_RESET sets make reassembly and playout ignore them. `blank` lists
  // circuits without a slot whose receive context must read as disabled.
  task automatic configure(input bit [7:0] lines, input bit [127:0] blank);
    bit [15:0] entry;
    int slots;

    // transmit contexts
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) begin
      if (circ_used[circuit]) ind_write(MEM_AB0 + circuit % 2, 8 * (circuit / 2) + 7, tx_context(circuit));
      bist_service(0);
    end

    // receive contexts, disabled ones first
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) begin
      if ((circ_used[circuit] && !circ_rx[circuit]) || blank[circuit]) ind_write(MEM_RXCTX, 2 * circuit, 64'h0);
      bist_service(0);
    end
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) begin
      if (circ_used[circuit] && circ_rx[circuit]) ind_write(MEM_RXCTX, 2 * circuit, rx_context(circuit));
      bist_service(0);
    end

    // timeslot map: unmapped entries, then each circuit's; an unstructured line uses slot 0 alone
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      if (!lines[line]) continue;
      slots = !line_struct[line] ? 1 : line_e1[line] ? 32 : 24;
      /* verilator unroll_disable */
      for (int slot = 0; slot < slots; slot++) if (map_entry(line, slot) == 0) ind_write(MEM_TSMAP, 32 * line + slot, 64'h0);
      bist_service(0);
    end
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) begin
      if (!circ_used[circuit] || !lines[circ_line[circuit]]) continue;
      /* verilator unroll_disable */
      for (int slot = 0; slot < (circ_struct[circuit] ? 32 : 1); slot++)
        if (slot_circuit[circ_line[circuit]][slot] == circuit)
          ind_write(MEM_TSMAP, 32 * circ_line[circuit] + slot, {48'h0, map_entry(circ_line[circuit], slot)});
      bist_service(0);
    end

    // line registers; reset values are not written again
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      if (!lines[line]) continue;
      if (line_delay[line] != 64) reg_write(REG_LINE_DELAY + 7'(line), 16'(line_delay[line]));
      if (!line_e1[line]) begin
        reg_write(REG_LINE_FREQ_HI + 7'(line), FREQ_DS1[31:16]);
        reg_write(REG_LINE_FREQ_LO + 7'(line), FREQ_DS1[15:0]);
      end
      reg_write(REG_LINE_CFG + 7'(line), line_cfg(line));
    end
  endtask

  // Registers alone, after an rst_n that kept the SRAM contents.
  task automatic configure_registers(input bit [7:0] lines, input bit [15:0] gain);
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      if (!lines[line]) continue;
      if (line_delay[line] != 64) reg_write(REG_LINE_DELAY + 7'(line), 16'(line_delay[line]));
      if (!line_e1[line]) begin
        reg_write(REG_LINE_FREQ_HI + 7'(line), FREQ_DS1[31:16]);
        reg_write(REG_LINE_FREQ_LO + 7'(line), FREQ_DS1[15:0]);
      end
      reg_write(REG_LINE_CFG + 7'(line), line_cfg(line));
    end
    if (gain != CR_GAIN_RESET) reg_write(REG_CR_GAIN, gain);
  endtask

  // counters

  task automatic expect_counters(input string when, input bit [NUM_COUNTERS-1:0] exact);
    bit [15:0] value;
    string names [NUM_COUNTERS];
    names = '{"RX_CELLS", "TX_CELLS", "LOST", "MISINSERTED", "OAM", "HDR_ERROR", "POINTER", "UNDERRUN",
              "OVERFLOW", "TX_OVERRUN", "IN_DROP"};
    /* verilator unroll_disable */
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (!exact[index]) continue;
      reg_read(REG_CNT + 7'(index), value);
      check(value == 16'(expected_count[index]),
            $sformatf("%s: CNT_%s reads %0d, expected %0d", when, names[index], value, expected_count[index]));
      expected_count[index] = 0;
    end
  endtask

  // common run control

  task automatic start_traffic(input bit [7:0] lines);
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) line_run[line] = lines[line];
    sink.enabled = 1;
    source.enabled = 1;
    lines_sample(1);
    lines_monitor(1);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // Waits until no cell of a circuit is queued or in transfer, and the last one is handled.
  function automatic bit circuit_queued(int circuit);
    /* verilator unroll_disable */
    foreach (in_queue[index]) if (in_queue[index].circuit == 7'(circuit)) return 1;
    return source.index >= 0 && source.current.circuit == 7'(circuit);
  endfunction

  task automatic wait_circuit_sent(input int circuit);
    while (circuit_queued(circuit)) wait_us(0.5);
    wait_us(1.0);
  endtask

  task automatic wait_queue_empty();
    while (in_queue.size() != 0 || source.index >= 0) wait_us(0.5);
    wait_us(1.0);
  endtask

  task automatic require_playout(input int circuit, input int bytes);
    check(pc_checked[circuit] >= bytes,
          $sformatf("circuit %0d: only %0d played bytes were checked, expected at least %0d",
                    circuit, pc_checked[circuit], bytes));
  endtask

  function automatic cell_t other_cell(bit [7:0] vpi, bit [15:0] vci, bit [2:0] pti, bit [7:0] sar);
    cell_t cell_data;
    cell_data = cell_header(vpi, vci, pti);
    cell_data[5] = sar;
    /* verilator unroll_disable */
    for (int index = 6; index < 53; index++) cell_data[index] = 8'($urandom_range(0, 254));
    return scramble_ignored(cell_data);
  endfunction

  // Sends the next cell of a circuit with its SAR header bits flipped; a cell whose header
  // cannot be repaired is expected as filler.
  int user_discarded = 0;

  task automatic send_with_header_error(input int circuit, input bit [7:0] flip, input bit repaired);
    cell_t cell_data;
    longint m;
    cell_data = next_user_cell(circuit, 0, 0);
    m = rx_next_m[circuit] - 1;
    cell_data[5] ^= flip;
    if (!repaired) begin
      rx_ref_fill(circuit, m, REF_FILLER | 16'hFF);
      expected_count[CNT_HDR_ERROR]++;
      user_discarded++;
    end
    queue_cell(cell_data, circuit, m, KIND_USER);
  endtask

  // A cell the chip must discard without writing it; its stream positions hold nothing.
  task automatic send_discarded(input int circuit, input int lost);
    longint m;
    /* verilator unroll_disable */
    for (int gap = 0; gap < lost; gap++) begin
      rx_ref_fill(circuit, rx_next_m[circuit], 16'h0000);
      rx_next_m[circuit]++;
    end
    m = rx_next_m[circuit];
    queue_cell(build_user_cell(circuit, m), circuit, m, KIND_USER);
    rx_ref_fill(circuit, m, 16'h0000);
    rx_next_m[circuit]++;
    user_discarded++;
  endtask

  // Measured NCO word of a line from its transmit clock rises between two times.
  function automatic real tx_word(int line, real start, real stop, output int rises);
    real first;
    real last;
    real when;
    longint oldest;
    first = -1.0;
    last = -1.0;
    rises = 0;
    oldest = (tx_rises[line] > 4096) ? tx_rises[line] - 4096 : 0;
    /* verilator unroll_disable */
    for (longint index = oldest; index < tx_rises[line]; index++) begin
      when = tx_rise_time[line][index % 4096];
      if (when < start || when > stop) continue;
      if (first < 0.0) first = when;
      last = when;
      rises++;
    end
    if (rises < 2) return 0.0;
    return 4294967296.0 * core_period_ns * (rises - 1) / (last - first);
  endfunction

  // workload: eight E1 structured lines with 128 circuits. Line 0 carries one 31-slot circuit
  // and lines 1 to 3 ninety 1-slot circuits, the mix of review finding R1, all enabled in the
  // same frame; lines 4 to 7 carry a 16-slot circuit and eight or nine 1-slot circuits each.
  // Each circuit's cells arrive when its far end would have filled them. The peak window
  // holds the first update of every adaptive loop, a delay-variation burst, cell-in back to
  // back and a completion burst of the 1-slot circuits on cell-out.

  localparam int  WL_DELAY = 10;           // LINE_DELAY, frames
  localparam int  WL_BIG = 0;              // line 0, slots 1 to 31
  localparam int  WL_LOSE_TWO = 119;       // line 7, slot 17
  localparam int  WL_LOSE_THREE = 120;     // line 7, slot 18
  localparam real WL_PEAK_FRAME = 120.0;
  localparam real WL_END_FRAME = 206.0;

  real wl_released = 0.0;
  bit  wl_pacing = 0;
  bit  wl_held [128];
  real wl_lead [128];
  int  wl_lose_at [128];
  int  wl_lose_count [128];
  bit  wl_restart_due [128];
  int  wl_ref_sign [8];
  int  wl_fill_before [8];
  int  wl_fill_after [8];
  int  wl_fill_estimate [8];
  longint wl_rises [8][4];
  real    wl_rise_at [8][4];

  function automatic real wl_frame(real frame);
    return wl_released + (9.0 + 256.0 * frame) * nco_period(0);
  endfunction

  // When the far end fills cell m of a circuit, if it filled the first cell at the release.
  function automatic real wl_due(int circuit, longint m);
    return wl_released + real'(rx_pos(circuit, m) + rx_len(circuit, m) - rx_len(circuit, 0)) /
                         real'(circ_slots[circuit]) * FRAME_NS;
  endfunction

  task automatic wl_pace();
    longint m;
    while (wl_pacing) begin
      /* verilator unroll_disable */
      for (int circuit = 0; circuit < 128; circuit++) begin
        if (!circ_used[circuit] || wl_held[circuit]) continue;
        m = rx_next_m[circuit];
        if (wl_due(circuit, m) > $realtime + wl_lead[circuit]) continue;
        if (m == wl_lose_at[circuit]) begin
          /* verilator unroll_disable */
          for (int gap = 0; gap < wl_lose_count[circuit]; gap++) begin
            rx_ref_fill(circuit, rx_next_m[circuit], 16'h0000);
            rx_next_m[circuit]++;
          end
          wl_restart_due[circuit] = 1;
        end else if (wl_restart_due[circuit]) begin
          queue_flagged(build_user_cell(circuit, m), circuit, m, KIND_USER, 0, 1);
          rx_next_m[circuit]++;
          wl_restart_due[circuit] = 0;
        end else begin
          void'(next_user_cell(circuit, 0, 1));
        end
      end
      wait_us(20.0);
    end
  endtask

  function automatic void wl_snapshot(int index);
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      wl_rises[line][index] = tx_rises[line];
      wl_rise_at[line][index] = tx_rise_time[line][(tx_rises[line] - 1) % 4096];
    end
  endfunction

  function automatic real wl_word(int line, int from, int to);
    return 4294967296.0 * core_period_ns * real'(wl_rises[line][to] - wl_rises[line][from]) /
           (wl_rise_at[line][to] - wl_rise_at[line][from]);
  endfunction

  task automatic wl_read_fills(output int fills [8]);
    bit [15:0] value;
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      reg_read(REG_LINE_FILL + 7'(line), value);
      fills[line] = int'(value[11:0]);
    end
  endtask

  task automatic wait_frame(input real frame);
    if (wl_frame(frame) > $realtime) #(wl_frame(frame) - $realtime);
  endtask

  // The first update of each adaptive loop, 128 frames after the release, against the
  // fill read just before and after it: the word must move by e x (2^KP_SHIFT + 2^KI_SHIFT)
  // with e = fill - LINE_DELAY, up when the buffer is above LINE_DELAY and down below it.
  task automatic wl_loop_checks(input real peak_start, input real peak_end);
    real nominal;
    real step;
    real word_before;
    real word_after;
    real seen;
    int error_value;
    int error_low;
    int error_high;
    nominal = real'(FREQ_E1);
    step = 2.0 ** real'(CR_GAIN_RESET[3:0]) + 2.0 ** real'(CR_GAIN_RESET[7:4]);
    check(peak_start < wl_frame(126.0) && peak_end > wl_frame(130.0),
          $sformatf("testbench timing: the loop updates at frames 126 to 130 lie outside the peak window %0.0f to %0.0f ns",
                    peak_start, peak_end));
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      word_before = wl_word(line, 0, 1);
      word_after = wl_word(line, 2, 3);
      seen = (word_after - nominal) / step;
      error_value = int'(seen);
      error_low = wl_fill_after[line] - WL_DELAY;
      error_high = wl_fill_before[line] - WL_DELAY;
      note($sformatf("line %0d loop: LINE_FILL %0d before and %0d after its first update (bench estimate %0d), word %0.0f before, %0.0f after, e %0.2f",
                     line, wl_fill_before[line], wl_fill_after[line], wl_fill_estimate[line], word_before, word_after,
                     seen));
      check(magnitude(word_before - nominal) < 0.3 * step,
            $sformatf("line %0d NCO word %0.0f over frames 16 to 122 of its loop, expected %0.0f before the first update",
                      line, word_before, nominal));
      check(wl_fill_before[line] >= wl_fill_estimate[line] - 2 && wl_fill_before[line] <= wl_fill_estimate[line] + 1,
            $sformatf("line %0d LINE_FILL %0d, but the bench has written %0d frames ahead of the byte being played",
                      line, wl_fill_before[line], wl_fill_estimate[line]));
      check(wl_ref_sign[line] * error_low > 0 && wl_ref_sign[line] * error_high > 0,
            $sformatf("testbench timing: line %0d fill %0d to %0d at its first update, meant to be %s LINE_DELAY %0d", line,
                      wl_fill_after[line], wl_fill_before[line], (wl_ref_sign[line] > 0) ? "above" : "below", WL_DELAY));
      check(error_value != 0, $sformatf("line %0d: no loop update seen in the peak window", line));
      check(magnitude(seen - real'(error_value)) < 0.3 && error_value >= error_low && error_value <= error_high,
            $sformatf("line %0d NCO word %0.0f after the first update, %0.2f steps of %0.0f from nominal; fill less LINE_DELAY was %0d to %0d",
                      line, word_after, seen, step, error_low, error_high));
    end
  endtask

  task automatic test_workload();
    real released;
    real peak_start;
    real peak_end;
    real deadline;
    bit [15:0] rx_cycles;
    bit [15:0] tx_cycles;
    bit [15:0] value;
    int cells_before;
    int cells_after;
    int ones;

    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      line_setup(line, 1, 1, WL_DELAY, 0.0);
      line_loop[line] = 1;
    end
    circuit_setup(WL_BIG, 0, 32'hFFFF_FFFE, 1, 1);
    /* verilator unroll_disable */
    for (int line = 1; line < 4; line++) begin
      /* verilator unroll_disable */
      for (int slot = 1; slot <= 30; slot++) circuit_setup(1 + 30 * (line - 1) + slot - 1, line, 32'h1 << slot, 1, 1);
    end
    /* verilator unroll_disable */
    for (int line = 4; line < 8; line++) begin
      circuit_setup(91 + 9 * (line - 4), line, 32'h0001_FFFE, 1, 1);
      ones = (line == 7) ? 9 : 8;
      /* verilator unroll_disable */
      for (int index = 0; index < ones; index++) circuit_setup(92 + 9 * (line - 4) + index, line, 32'h1 << (17 + index), 1, 1);
    end

    // reference circuits, and the side of LINE_DELAY on which each one's fill is steered
    // for the first update: lines 1 to 3 are there by their cell phase, lines 4 and 5 get
    // two cells early, lines 0, 6 and 7 none for seven frames
    line_ref[0] = WL_BIG;
    /* verilator unroll_disable */
    for (int line = 1; line < 4; line++) line_ref[line] = 1 + 30 * (line - 1);
    /* verilator unroll_disable */
    for (int line = 4; line < 8; line++) line_ref[line] = 91 + 9 * (line - 4);
    wl_ref_sign = '{-1, 1, 1, 1, 1, 1, -1, -1};

    // review finding S1 in real time: two 1-slot circuits lose two and three cells
    /* verilator unroll_disable */
    foreach (wl_lose_at[c]) begin
      wl_lose_at[c] = -1;
      wl_lose_count[c] = 0;
      wl_held[c] = 0;
      wl_lead[c] = 0.0;
      wl_restart_due[c] = 0;
    end
    wl_lose_at[WL_LOSE_TWO] = 1;
    wl_lose_count[WL_LOSE_TWO] = 2;
    wl_lose_at[WL_LOSE_THREE] = 1;
    wl_lose_count[WL_LOSE_THREE] = 3;

    // the jitter buffers of lines 5 to 8 are tested while the other SRAMs are configured;
    // the lines run tests the other four
    chip_reset();
    irq_watch = 1;
    clocks_slow(CONFIGURE_SCALE);
    /* verilator unroll_disable */
    for (int mem = 4; mem < 8; mem++) bist_queue.push_back(mem);
    configure(8'hFF, '0);
    bist_service(1);
    check(bist_passed == 4, $sformatf("only %0d of 4 jitter buffer BIST runs passed", bist_passed));
    clocks_nominal();

    // the first cell of every circuit, 1-slot circuits first since they take longest to play
    /* verilator unroll_disable */
    foreach (circ_used[c]) expect_restart(c);
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) if (circ_slots[circuit] == 1) void'(next_user_cell(circuit, 0, 1));
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) if (circ_slots[circuit] > 1) void'(next_user_cell(circuit, 0, 1));
    pc_underrun_ok[WL_LOSE_TWO] = 1;
    pc_underrun_ok[WL_LOSE_THREE] = 1;
    expected_count[CNT_UNDERRUN] = 2;
    start_traffic(8'hFF);
    ctrl_write(16'h0000);
    released = $realtime;
    wl_released = released;
    wl_pacing = 1;

    fork
      wl_pace();
      begin
        wait_frame(16.0);
        wl_snapshot(0);
        wait_frame(WL_PEAK_FRAME);
        peak_start = $realtime;
        $display("FIGURE peak_start_ns %0d", longint'(peak_start));
        topup_on = 1;
        source.clear_measure();
        wait_frame(122.0);
        wl_snapshot(1);

        // delay-variation burst: fills pushed away from LINE_DELAY for the first update
        wait_frame(123.0);
        wl_held[line_ref[0]] = 1;
        wl_held[line_ref[6]] = 1;
        wl_held[line_ref[7]] = 1;
        wait_frame(125.0);
        wl_lead[line_ref[4]] = wl_frame(131.5) - $realtime;
        wl_lead[line_ref[5]] = wl_frame(131.5) - $realtime;
        wait_frame(126.0);
        wl_lead[line_ref[4]] = 0.0;
        wl_lead[line_ref[5]] = 0.0;
        /* verilator unroll_disable */
        for (int line = 0; line < 8; line++)
          wl_fill_estimate[line] = int'(rx_pos(line_ref[line], rx_next_m[line_ref[line]]) / circ_slots[line_ref[line]]) -
                                   int'(pc_next[line_ref[line]] / circ_slots[line_ref[line]]);
        wl_read_fills(wl_fill_before);
        wait_frame(129.5);
        wl_read_fills(wl_fill_after);
        wl_held[line_ref[0]] = 0;
        wl_held[line_ref[6]] = 0;
        wl_held[line_ref[7]] = 0;
        wait_frame(131.0);
        wl_snapshot(2);

        // completion burst of the 1-slot circuits' third cells
        deadline = wl_frame(150.0);
        while (sink.circuit_cells[1] < 3 && $realtime < deadline) wait_us(2.0);
        sink.clear_measure();
        while (sink.gap_count < 60 && $realtime < deadline) wait_us(2.0);
        sink.measure = 0;
        source.measure = 0;
        topup_on = 0;
        peak_end = $realtime;
        $display("FIGURE peak_end_ns %0d", longint'(peak_end));

        // the S1 circuits restart and play after their lost cells
        while ((pc_delay_checked[WL_LOSE_TWO] < 2 || pc_delay_checked[WL_LOSE_THREE] < 2 ||
                pc_checked[WL_LOSE_THREE] < pc_window(WL_LOSE_THREE) + 4) && $realtime < wl_frame(WL_END_FRAME))
          wait_us(20.0);
        wl_snapshot(3);
        wl_pacing = 0;
      end
    join

    // throughput figures
    reg_read(REG_STAT_RX, rx_cycles);
    reg_read(REG_STAT_TX, tx_cycles);
    $display("FIGURE rx_cell_cycles %0d", rx_cycles);
    $display("FIGURE tx_cell_cycles %0d", tx_cycles);
    $display("FIGURE in_clocks_per_cell %0d", source.gap_max);
    $display("FIGURE out_clocks_per_cell %0d", sink.gap_max);
    check(rx_cycles > 0 && rx_cycles <= 64, $sformatf("STAT_RX_CELL_CYCLES_MAX is %0d, limit 64", rx_cycles));
    check(tx_cycles > 0 && tx_cycles <= 64, $sformatf("STAT_TX_CELL_CYCLES_MAX is %0d, limit 64", tx_cycles));
    check(source.gap_count >= 200 && source.gap_max <= 53,
          $sformatf("cell-in took %0d clocks for a cell (over %0d cells), limit 53", source.gap_max, source.gap_count));
    check(sink.gap_count >= 60 && sink.gap_max <= 53,
          $sformatf("cell-out took %0d clocks for a cell in the completion burst (%0d cells), limit 53",
                    sink.gap_max, sink.gap_count));
    wl_loop_checks(peak_start, peak_end);

    // counters, after the cell-in queue has drained, read with both domains held
    wait_queue_empty();
    ctrl_write(16'h0003);
    clocks_slow(8.0);
    expected_count[CNT_RX_CELLS] = in_sent_kind[KIND_USER];
    expected_count[CNT_MISINSERTED] = topup_misinserted;
    expected_count[CNT_OAM] = topup_oam;
    expect_counters("workload", (1 << CNT_RX_CELLS) | (1 << CNT_LOST) | (1 << CNT_MISINSERTED) | (1 << CNT_OAM) |
                    (1 << CNT_HDR_ERROR) | (1 << CNT_POINTER) | (1 << CNT_UNDERRUN) | (1 << CNT_OVERFLOW) |
                    (1 << CNT_TX_OVERRUN) | (1 << CNT_IN_DROP));
    cells_before = sink.cells;
    reg_read(REG_CNT + CNT_TX_CELLS, value);
    cells_after = sink.cells;
    check(value + 2 >= cells_before && value <= cells_after + 2,
          $sformatf("CNT_TX_CELLS reads %0d, cell-out delivered %0d to %0d", value, cells_before, cells_after));

    // R1: the 31-slot circuit kept its pace through four completion bursts, which every
    // 1-slot circuit of lines 1 to 3 joined; a lost cell would have shown as a missing SC
    check(sink.circuit_cells[WL_BIG] >= 124,
          $sformatf("31-slot circuit %0d sent %0d cells, expected a cell every 47 / 31 frames", WL_BIG,
                    sink.circuit_cells[WL_BIG]));
    /* verilator unroll_disable */
    for (int circuit = 1; circuit <= 90; circuit++)
      check(sink.circuit_cells[circuit] == 4, $sformatf("1-slot circuit %0d sent %0d cells in 200 frames, expected 4",
                                                        circuit, sink.circuit_cells[circuit]));

    // S1: each circuit ran dry once, and the cell after the gap restarted it at LINE_DELAY
    /* verilator unroll_disable */
    for (int circuit = WL_LOSE_TWO; circuit <= WL_LOSE_THREE; circuit++) begin
      check(pc_underruns[circuit] == 1 && pc_delay_checked[circuit] == 2,
            $sformatf("circuit %0d after %0d lost cells: %0d underruns and %0d restarts played, expected 1 and 2", circuit,
                      wl_lose_count[circuit], pc_underruns[circuit], pc_delay_checked[circuit]));
      require_playout(circuit, 4);
    end

    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 128; circuit++) begin
      require_playout(circuit, pc_window(circuit));
      if (circuit != WL_LOSE_TWO && circuit != WL_LOSE_THREE)
        check(pc_delay_checked[circuit] == 1, $sformatf("circuit %0d start delay measured %0d times", circuit,
                                                        pc_delay_checked[circuit]));
      check(sink.circuit_cells[circuit] >= 4, $sformatf("circuit %0d sent %0d cells", circuit, sink.circuit_cells[circuit]));
    end
    note($sformatf("cell-in %0d cells (%0d user, %0d misinserted, %0d OAM), cell-out %0d cells, %0d of them from the 31-slot circuit",
                   in_cells_sent, in_sent_kind[KIND_USER], topup_misinserted, topup_oam, sink.cells,
                   sink.circuit_cells[WL_BIG]));
  endtask

  // lines: SRTS on unstructured DS1 and E1 lines, pointers and framing, the R1 mix, errors,
  // buffers and resets, on all eight lines at once

  localparam int C_E1U = 0;     // line 0, E1 unstructured
  localparam int C_DS1U = 9;    // line 1, DS1 unstructured
  localparam int C_BIG = 127;   // line 2, E1, slots 1 to 29
  localparam int C_ONE = 40;    // line 2, slot 30
  localparam int C_DS1S = 3;    // line 3, DS1, 24 slots
  localparam int C_QUAD = 48;   // lines 4 to 7, seven 4-slot circuits each, from here on
  localparam int C_BLANK = 100; // no slot, receive context disabled
  localparam bit [15:0] LINES_GAIN = 16'h000F;  // KP_SHIFT 15, KI_SHIFT 0, one error unit is 440 ppm

  real main_start = 0.0;
  real loop_on [8];

  // Line 0 is enabled this long after the release. The network clock counter has then
  // advanced by about nine ticks when the line's SRTS count starts, so the first E1
  // residue is 8 to 11 and its two upper bits, sent first, tell it from a missing one.
  localparam real E1_ENABLE_NS = 3700.0;

  // The CSI residue that makes the first SRTS update of a line see an error of `err`,
  // from the counter value expected at its 3,008th transmit clock rise.
  function automatic bit [3:0] residue_for_error(int line, int err);
    real sample;
    bit [15:0] values;
    sample = main_start + ((line == 0) ? E1_ENABLE_NS : 0.0) + 3008.0 * nco_period(line) + 40.0 * core_period_ns;
    values = rts_candidates(sample, sample);
    /* verilator unroll_disable */
    for (int value = 0; value < 16; value++) if (values[value]) return 4'(value + err);
    return 4'(err);
  endfunction

  // Expected NCO word change at the first SRTS update of a line, as the set of errors the
  // local residue allows, and the measured word before and after it.
  task automatic check_srts_update(input int line, input int circuit);
    real sample;
    real word_before;
    real word_after;
    real nominal;
    real step;
    bit [15:0] local_values;
    int rises_before;
    int rises_after;
    int error_value;
    int best;
    real best_distance;
    string text;

    while (tx_rises[line] < 3008) wait_us(5.0);
    sample = tx_rise_time[line][3007];
    wait_us(line_e1[line] ? 180.0 : 105.0);
    word_before = tx_word(line, sample - 175000.0, sample - 2000.0, rises_before);
    word_after = tx_word(line, sample + 2000.0, sample + (line_e1[line] ? 175000.0 : 100000.0), rises_after);
    nominal = line_e1[line] ? real'(FREQ_E1) : real'(FREQ_DS1);
    step = 2.0 ** real'(LINES_GAIN[3:0]) + 2.0 ** real'(LINES_GAIN[7:4]);
    local_values = rts_candidates(sample - 2.0 * core_period_ns, sample + 3.0 * core_period_ns);
    best = 99;
    best_distance = 1.0e12;
    text = "";
    /* verilator unroll_disable */
    for (int value = 0; value < 16; value++) begin
      if (!local_values[value]) continue;
      error_value = int'(4'(rx_rts_send[circuit] - 4'(value)));
      if (error_value >= 8) error_value -= 16;
      text = {text, $sformatf(" %0d", -error_value)};
      if (magnitude(word_after - nominal + real'(error_value) * step) < best_distance) begin
        best_distance = magnitude(word_after - nominal + real'(error_value) * step);
        best = -error_value;
      end
    end
    note($sformatf("line %0d SRTS update at %0.1f us: NCO word %0.0f before, %0.0f after, nominal %0.0f, e in {%s}",
                   line, sample / 1000.0, word_before, word_after, nominal, text));
    check(magnitude(word_before - nominal) < 0.0002 * nominal,
          $sformatf("line %0d NCO word %0.0f before its first SRTS update, expected %0.0f", line, word_before, nominal));
    check(best != 99 && best != 0 && best_distance < (line_e1[line] ? 0.0002 : 0.00025) * nominal,
          $sformatf("line %0d NCO word %0.0f after its first SRTS update, expected %0.0f plus e x %0.0f for e in {%s}",
                    line, word_after, nominal, step, text));
  endtask

  task automatic lines_e1_stream();
    cell_t cell_data;
    // the first cycle is whole, so its residue reaches the queue
    rx_rts_send[C_E1U] = residue_for_error(0, 4);
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) void'(next_user_cell(C_E1U, 0, 1));

    // misinserted and OAM cells between the user cells
    queue_cell(other_cell(circ_vpi[C_E1U] ^ 8'h01, circ_vci[C_E1U], 3'b000, sar_header(0, 3'd0)), C_E1U, 0, KIND_OTHER);
    queue_cell(other_cell(circ_vpi[C_E1U], circ_vci[C_E1U] ^ 16'h0100, 3'b000, sar_header(0, 3'd0)), C_E1U, 0,
               KIND_OTHER);
    queue_cell(other_cell(default_vpi(0), default_vci(0, C_BLANK), 3'b000, sar_header(0, 3'd0)), C_BLANK, 0, KIND_OTHER);
    expected_count[CNT_MISINSERTED] += 3;
    send_with_header_error(C_E1U, 8'h10, 1);
    queue_cell(other_cell(circ_vpi[C_E1U], circ_vci[C_E1U], 3'b101, sar_header(0, 3'd1)), C_E1U, 0, KIND_OTHER);
    queue_cell(other_cell(circ_vpi[C_E1U], circ_vci[C_E1U], 3'b110, sar_header(0, 3'd1)), C_E1U, 0, KIND_OTHER);
    expected_count[CNT_OAM] += 2;
    void'(next_user_cell(C_E1U, 0, 1));

    // the last sequence count again is seven ahead: out of sequence
    queue_cell(other_cell(circ_vpi[C_E1U], circ_vci[C_E1U], 3'b000, sar_header(0, 3'(rx_next_m[C_E1U] - 1))), C_E1U, 0,
               KIND_OTHER);
    expected_count[CNT_MISINSERTED]++;
    void'(next_user_cell(C_E1U, 3, 1));
    expected_count[CNT_LOST] += 3;
    send_with_header_error(C_E1U, 8'h01, 1);
    send_with_header_error(C_E1U, 8'h06, 0);
    void'(next_user_cell(C_E1U, 0, 1));
    expected_count[CNT_LOST]++;
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++) void'(next_user_cell(C_E1U, 0, 1));
  endtask

  // DS1: a whole first cycle, then the buffer runs dry. LINE_DELAY 4,050 makes a HUNT
  // cell overflow and 4,049 does not; back at 16 the next cell overflows in SYNC and the
  // one after starts the circuit again.
  task automatic lines_ds1_first();
    rx_rts_send[C_DS1U] = residue_for_error(1, -4);
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) void'(next_user_cell(C_DS1U, 0, 1));
    pc_underrun_ok[C_DS1U] = 1;
    expected_count[CNT_UNDERRUN]++;
  endtask

  task automatic line_delay_write(input int line, input int delay);
    spi_claim();
    reg_write(REG_LINE_DELAY + 7'(line), 16'(delay));
    spi_release();
  endtask

  task automatic lines_ds1_rest();
    while (pc_underruns[C_DS1U] == 0 && $realtime < main_start + 2.4e6) wait_us(5.0);
    check(pc_underruns[C_DS1U] == 1, $sformatf("circuit %0d did not run dry", C_DS1U));
    pc_underrun_ok[C_DS1U] = 0;
    wait_us(5.0);
    line_delay_write(1, 4050);
    send_discarded(C_DS1U, 0);
    expected_count[CNT_OVERFLOW]++;
    wait_queue_empty();
    line_delay_write(1, 4049);
    void'(next_user_cell(C_DS1U, 0, 1));
    wait_queue_empty();
    line_delay_write(1, line_delay[1]);
    send_discarded(C_DS1U, 0);
    expected_count[CNT_OVERFLOW]++;
    wait_queue_empty();
    expect_restart(C_DS1U);
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++) void'(next_user_cell(C_DS1U, 0, 1));
  endtask

  // 29-slot circuit: a HUNT cell out of line with the structure, realigned by two P-format
  // cells; then a bad parity, a single wrong pointer, and a burst with six lost cells. The
  // HUNT cell writes slot rank 1 at the lowest slot, so both mismatching pointers give a
  // phase of 28 while the cells start at slot index 18 and 16, and the realignment moves
  // the write position back into the previous frame.
  task automatic lines_big_stream();
    cell_t cell_data;
    longint m;
    rx_next_m[C_BIG] = 7;
    rx_shift[C_BIG] = 21;
    pc_rank_free[C_BIG] = 1;
    /* verilator unroll_disable */
    for (int index = 7; index <= 40; index++) begin
      m = rx_next_m[C_BIG];
      cell_data = next_user_cell(C_BIG, 0, 0);
      if (m == 8 || m == 16) expected_count[CNT_POINTER]++;
      if (m == 24) begin
        cell_data[6] ^= 8'h80;
        expected_count[CNT_POINTER]++;
      end
      if (m == 32) begin
        cell_data[6] = pointer_byte((cell_data[6][6:0] + 1) % 29);
        expected_count[CNT_POINTER]++;
      end
      queue_cell(cell_data, C_BIG, m, KIND_USER);
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++) void'(next_user_cell(C_BIG, 0, 1));
    void'(next_user_cell(C_BIG, 4, 1));
    void'(next_user_cell(C_BIG, 0, 1));
    void'(next_user_cell(C_BIG, 2, 1));
    expected_count[CNT_LOST] += 6;
  endtask

  // DS1 24-slot circuit starting on a structure start: a lost P-format cell takes 46 bytes
  // of filler, then four lost cells
  task automatic lines_ds1_struct_stream();
    rx_next_m[C_DS1S] = 6;
    rx_shift[C_DS1S] = int'((24 - rx_pos(C_DS1S, 6) % 24) % 24);
    void'(next_user_cell(C_DS1S, 0, 1));
    void'(next_user_cell(C_DS1S, 0, 1));
    void'(next_user_cell(C_DS1S, 1, 1));
    void'(next_user_cell(C_DS1S, 4, 1));
    expected_count[CNT_LOST] += 5;
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) void'(next_user_cell(C_DS1S, 0, 1));
  endtask

  // 1-slot circuit: two and then three lost cells in a burst overflow the 128-frame buffer,
  // and the next cell starts the circuit again; two cells out of sequence send it to HUNT
  task automatic lines_one_slot_first();
    void'(next_user_cell(C_ONE, 0, 1));
    send_discarded(C_ONE, 2);
    expected_count[CNT_LOST] += 2;
    expected_count[CNT_OVERFLOW]++;
  endtask

  task automatic lines_one_slot_rest();
    wait_queue_empty();
    pc_resync_ok[C_ONE] = 1;
    expect_restart(C_ONE);
    void'(next_user_cell(C_ONE, 0, 1));
    while (pc_delay_checked[C_ONE] < 1 && $realtime < main_start + 1.2e6) wait_us(10.0);

    pc_resync_ok[C_ONE] = 1;
    send_discarded(C_ONE, 3);
    expected_count[CNT_LOST] += 3;
    expected_count[CNT_OVERFLOW]++;
    wait_queue_empty();
    expect_restart(C_ONE);
    void'(next_user_cell(C_ONE, 0, 1));
    while (pc_delay_checked[C_ONE] < 2 && $realtime < main_start + 2.0e6) wait_us(10.0);

    pc_resync_ok[C_ONE] = 1;
    queue_cell(other_cell(circ_vpi[C_ONE], circ_vci[C_ONE], 3'b000, sar_header(0, 3'(rx_next_m[C_ONE] + 5))), C_ONE, 0,
               KIND_OTHER);
    queue_cell(other_cell(circ_vpi[C_ONE], circ_vci[C_ONE], 3'b000, sar_header(0, 3'(rx_next_m[C_ONE] + 6))), C_ONE, 0,
               KIND_OTHER);
    expected_count[CNT_MISINSERTED] += 2;
    wait_queue_empty();
    expect_restart(C_ONE);
    void'(next_user_cell(C_ONE, 0, 1));
  endtask

  // Switches off lines whose checks are done, which saves simulation time.
  task automatic lines_stop(input bit [7:0] lines);
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      if (!lines[line]) continue;
      reg_write(REG_LINE_CFG + 7'(line), 16'h0000);
      line_run[line] = 0;
      /* verilator unroll_disable */
      foreach (circ_used[c]) if (circ_used[c] && circ_line[c] == line) circ_play[c] = 0;
    end
  endtask

  // An indirect read of the big circuit's running state, timed to land while reassembly
  // handles its next cell, must see the state that cell writes back.
  task automatic lines_context_read();
    bit [63:0] seen;
    bit [2:0] expected_sc;
    ind_address(MEM_RXCTX, 2 * C_BIG + 1);
    wait_queue_empty();
    expected_sc = 3'(rx_next_m[C_BIG] + 1);
    void'(next_user_cell(C_BIG, 0, 1));
    @(source.cell_started);
    reg_write(REG_IND_CMD, 16'h0001);
    ind_wait();
    reg_read(REG_IND_DATA0 + 7'd1, seen[31:16]);
    check(seen[20] && seen[19:17] == expected_sc,
          $sformatf("running state of circuit %0d read during its cell: SYNC %0d, expected SC %0d, expected %0d after the cell",
                    C_BIG, seen[20], seen[19:17], expected_sc));
    ind_known = 0;
  endtask

  // rst_n while cells stream in; the registers are written again and the SRAM contents
  // must have survived
  task automatic lines_prelude();
    queue_cell(other_cell(default_vpi(0), default_vci(0, C_BLANK), 3'b000, sar_header(0, 3'd2)), C_BLANK, 0, KIND_OTHER);
    expect_restart(C_E1U);
    /* verilator unroll_disable */
    for (int m = 0; m < 6; m++) void'(next_user_cell(C_E1U, 0, 1));
    start_traffic(8'hFF);
    ctrl_write(16'h0000);
    wait_us(8.0);
    check(source.index >= 0, "testbench timing: no cell-in cell in transfer at rst_n");

    note("rst_n while cells stream in");
    in_queue.delete();
    source.abandon();
    sink.abandon();
    chip_reset();
    reg_expect(REG_LINE_CFG, 16'h0000, "LINE_CFG after rst_n");
    clocks_slow(CONFIGURE_SCALE);
    configure_registers(8'hFE, LINES_GAIN);
    reg_write(REG_LINE_DELAY, 16'(line_delay[0]));
    clocks_nominal();
  endtask

  // The ATM layer leaves a cell-out cell after 20 bytes and CORE_RESET is set; the
  // restarted layer drains the cell. That cell is the one that brings the last residue bit
  // still awaited, bit 0 of the DS1 circuit's first sampled residue (SC 7 of its second
  // cycle), by which time the E1 circuit's first residue is complete.
  task automatic lines_core_reset_enter();
    int cells_before;
    int circuit;
    bit [2:0] sc;
    /* verilator unroll_disable */
    do begin
      @(sink.cell_begun);
      while (sink.got < 6) @(posedge utopia_clk);
      circuit = int'(cell_vci(sink.buffer) % 128);
      sc = sink.buffer[5][6:4];
    end while (!(sb_rts_checked[C_E1U] >= 1 && circuit == C_DS1U && sc == 3'd7 && sb_m[C_DS1U] >= 8) &&
               $realtime < main_start + 4.4e6);
    note("ATM layer reset in a cell-out cell, then CORE_RESET");
    sink.stop_at = 20;
    while (sink.got < 20) @(posedge utopia_clk);
    /* verilator unroll_disable */
    repeat (4) @(posedge utopia_clk);
    cells_before = sink.cells;
    ctrl_write(16'h0001);
    reg_expect(REG_STATUS, 16'h0001, "STATUS under CORE_RESET alone");
    check(utp_out_clav == 1'b1, "cell-out ClAv dropped before the started cell was drained");
    sink.stop_at = 0;
    while (sink.in_cell) @(posedge utopia_clk);
    check(sink.cells == cells_before + 1, "the started cell-out cell was not completed");
    /* verilator unroll_disable */
    repeat (3) @(posedge utopia_clk);
    check(utp_out_clav == 1'b0 && utp_in_clav == 1'b0,
          $sformatf("ClAv in %0d out %0d while CORE_RESET holds the core side", utp_in_clav, utp_out_clav));
  endtask

  // After the release a circuit plays LINE_DELAY after its first cell, and sends a first
  // cell of fresh line data.
  task automatic lines_core_reset_leave();
    int cells_sent;
    sb_restart_all();
    // the sequence count carries on across CORE_RESET, so the first cell after it may have any SC
    sb_first_sc0 = 0;
    /* verilator unroll_disable */
    foreach (circ_used[c]) if (circ_used[c]) expect_restart(c);
    queue_cell(other_cell(default_vpi(0), default_vci(0, C_BLANK), 3'b000, sar_header(0, 3'd6)), C_BLANK, 0, KIND_OTHER);
    expected_count[CNT_MISINSERTED]++;
    /* verilator unroll_disable */
    for (int m = 0; m < 2; m++) void'(next_user_cell(C_E1U, 0, 1));
    cells_sent = sink.circuit_cells[C_E1U];
    ctrl_write(16'h0000);
    reg_expect(REG_STATUS, 16'h0000, "first SPI frame after CORE_RESET");
    while ((pc_delay_checked[C_E1U] < 2 || sink.circuit_cells[C_E1U] == cells_sent || pc_checked[C_E1U] < 600) &&
           $realtime < main_start + 5.4e6)
      wait_us(5.0);
    check(pc_delay_checked[C_E1U] == 2, "circuit 0 did not play its first cell after CORE_RESET");
    check(sink.circuit_cells[C_E1U] > cells_sent, "circuit 0 sent no cell after CORE_RESET");
  endtask

  // Running state of a circuit's receive context (word 2c + 1), read through SPI.
  task automatic rx_running_state(input int circuit, output bit [31:0] state);
    bit [15:0] value;
    ind_address(MEM_RXCTX, 2 * circuit + 1);
    reg_write(REG_IND_CMD, 16'h0001);
    ind_wait();
    reg_read(REG_IND_DATA0, value);
    state[15:0] = value;
    reg_read(REG_IND_DATA0 + 7'd1, value);
    state[31:16] = value;
    ind_known = 0;
  endtask

  function automatic int circuit_slot(int circuit, int rank);
    /* verilator unroll_disable */
    for (int slot = 0; slot < 32; slot++)
      if (slot_circuit[circ_line[circuit]][slot] == circuit && slot_rank[circ_line[circuit]][slot] == rank) return slot;
    return -1;
  endfunction

  function automatic real utopia_edge_after(real at);
    real edge_time;
    edge_time = utopia_rise_at;
    while (edge_time < at) edge_time += 40.0;
    return edge_time;
  endfunction

  // ctx_restart_during_cell, on the 29-slot circuit. Two discarded cells in a row restart
  // it, and its HUNT cell A plays LINE_DELAY later. The next cell B is sent so that
  // reassembly handles it while the slot lookup finds the position after A empty. The
  // restart flag was clear in B's cycle 4, so B is written as a SYNC cell behind A, but it
  // never plays, and the cell C after it is handled in HUNT.
  task automatic ctx_restart_during_cell();
    int circuit;
    int n;
    int checked;
    int underruns;
    int rank_from;
    int rank_to;
    int rank_b;
    longint m_a;
    longint m_b;
    longint position;
    longint steps;
    real bit_ns;
    real played;
    real request;
    real edge_time;
    bit [31:0] state_a;
    bit [31:0] state_b;
    bit [11:0] write_b;
    in_item_t item;

    circuit = C_BIG;
    n = circ_slots[circuit];
    bit_ns = nco_period(circ_line[circuit]);
    queue_flagged(other_cell(circ_vpi[circuit], circ_vci[circuit], 3'b000, sar_header(0, 3'(rx_next_m[circuit] + 5))),
                  circuit, 0, KIND_OTHER, 1, 0);
    queue_cell(other_cell(circ_vpi[circuit], circ_vci[circuit], 3'b000, sar_header(0, 3'(rx_next_m[circuit] + 6))), circuit,
               0, KIND_OTHER);
    expected_count[CNT_MISINSERTED] += 2;

    // A is a P-format cell whose structure start comes within its first three bytes, so
    // that nearly all of it plays
    m_a = rx_next_m[circuit];
    while (m_a % 8 != 0 || (n - rx_rank(circuit, rx_pos(circuit, m_a))) % n > 2) m_a++;
    while (rx_next_m[circuit] < m_a) begin
      rx_ref_fill(circuit, rx_next_m[circuit], 16'h0000);
      rx_next_m[circuit]++;
    end
    queue_flagged(build_user_cell(circuit, m_a), circuit, m_a, KIND_USER, 0, 1);
    rx_next_m[circuit]++;
    position = rx_pos(circuit, m_a) + 46;
    checked = pc_delay_checked[circuit];
    wait_queue_empty();
    wait_us(1.0);
    spi_claim();
    rx_running_state(circuit, state_a);
    spi_release();
    check(state_a[20] && state_a[19:17] == 3'(m_a + 1) && state_a[16:12] == 5'(rx_rank(circuit, position)),
          $sformatf("circuit %0d after its HUNT cell: SYNC %0d, EXPECTED %0d, INDEX %0d; expected SYNC, %0d and %0d", circuit,
                    state_a[20], state_a[19:17], state_a[16:12], 3'(m_a + 1), rx_rank(circuit, position)));

    // The byte of a slot is asked for one cycle after the slot before it is loaded, which is
    // 9.5 line bits before the far end samples its first bit, and the lookup answers 17 to
    // 20 cycles later. B's cycle 0 is placed 14 cycles before the request for the position
    // after A, so that the answer falls halfway between B's cycle 4 and its write-back.
    while (pc_delay_checked[circuit] == checked && $realtime < main_start + 2.6e6) wait_us(2.0);
    check(pc_delay_checked[circuit] == checked + 1, $sformatf("circuit %0d did not play its HUNT cell", circuit));
    steps = position - pc_found_at[circuit];
    rank_from = rx_rank(circuit, pc_found_at[circuit]);
    rank_to = int'((rank_from + steps) % n);
    played = pc_found_time[circuit] +
             real'((line_e1[circ_line[circuit]] ? 256 : 193) * ((rank_from + steps) / n) +
                   8 * (circuit_slot(circuit, rank_to) - circuit_slot(circuit, rank_from))) * bit_ns;
    request = played - 9.5 * bit_ns + 2.0 * core_period_ns;
    edge_time = utopia_edge_after(request - 14.0 * core_period_ns - 54.0 * 40.0 - 4.0 * core_period_ns - 20.0);
    check(edge_time - 39.0 > $realtime + 100.0 && steps > 0,
          $sformatf("testbench timing: cell B of circuit %0d would have to start %0.0f ns ago", circuit,
                    $realtime - edge_time));

    underruns = pc_underruns[circuit];
    pc_underrun_ok[circuit] = 1;
    expected_count[CNT_UNDERRUN]++;
    source.enabled = 0;
    #(edge_time - 39.0 - $realtime);
    m_b = rx_next_m[circuit];
    queue_cell(build_user_cell(circuit, m_b), circuit, m_b, KIND_USER);
    rx_ref_fill(circuit, m_b, 16'h0000);
    rx_next_m[circuit]++;
    item = in_queue.pop_back();
    in_queue.push_front(item);
    source.enabled = 1;

    // B is written behind A: 47 more positions of the circuit's slots
    #(edge_time + 3500.0 - $realtime);
    spi_claim();
    rx_running_state(circuit, state_b);
    spi_release();
    rank_b = int'(state_a[16:12]) + 47;
    write_b = {7'(int'(state_a[11:5]) + rank_b / n), 5'(circuit_slot(circuit, rank_b % n))};
    check(state_b[20] && state_b[19:17] == 3'(m_b + 1) && state_b[11:0] == write_b && state_b[16:12] == 5'(rank_b % n),
          $sformatf("circuit %0d after a cell during its underrun: SYNC %0d, EXPECTED %0d, WRITE %03x, INDEX %0d; expected a SYNC cell behind the last: SYNC, %0d, %03x, %0d",
                    circuit, state_b[20], state_b[19:17], state_b[11:0], state_b[16:12], 3'(m_b + 1), write_b, rank_b % n));

    // C starts afresh, and B was never played
    while (rx_next_m[circuit] % 8 != 0) begin
      rx_ref_fill(circuit, rx_next_m[circuit], 16'h0000);
      rx_next_m[circuit]++;
    end
    queue_flagged(build_user_cell(circuit, rx_next_m[circuit]), circuit, rx_next_m[circuit], KIND_USER, 0, 1);
    rx_next_m[circuit]++;
    checked = pc_delay_checked[circuit];
    while (pc_delay_checked[circuit] == checked && $realtime < main_start + 2.7e6) wait_us(2.0);
    check(pc_delay_checked[circuit] == checked + 1 && pc_underruns[circuit] == underruns + 1,
          $sformatf("circuit %0d after a restart during its cell: %0d underruns seen, the next cell played %0d times",
                    circuit, pc_underruns[circuit] - underruns, pc_delay_checked[circuit] - checked));
    pc_underrun_ok[circuit] = 0;
  endtask

  // ctx_spi_during_byte_and_build, byte jobs. A new circuit takes every byte of line 4, and
  // each trial writes its transmit context with a zero running state and then reads it,
  // both timed at the same number of cycles after the edge that completes a byte. Such an
  // access lands either before the byte job's context read or after its write-back, so the
  // write starts the ring with that byte or the next, and the read sees the byte or not. A
  // write lost under a write-back would leave the ring running on. The trials step across
  // the job; bytes near another line's byte or cell job are skipped.
  localparam int C_BYTE = 102;   // line 4, E1 unstructured, after the R1 mix

  function automatic bit byte_job_alone(int own_line, real line_edge);
    real low;
    real high;
    low = line_edge - 60.0 * core_period_ns;
    high = line_edge + 5.0 * core_period_ns;
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++)
      if (line != own_line && rx_byte_end_between(line, low, high)) return 0;
    return 1;
  endfunction

  // Waits until an SPI frame started now ends its last SCLK edge `offset` and a half cycles
  // after the first core clock edge that follows the last line edge of a byte of an
  // unstructured line. Returns the byte's number.
  task automatic byte_timed_wait(input int own_line, input int offset, output longint byte_number);
    real earliest;
    real line_edge;
    real first_edge;
    real start;
    longint position;
    earliest = (spi.free_at > $realtime ? spi.free_at : $realtime) + 2400.0;
    /* verilator unroll_disable */
    forever begin
      line_edge = rx_next_byte_end(own_line, earliest, position);
      first_edge = core_rise_at + $ceil((line_edge - core_rise_at) / core_period_ns) * core_period_ns;
      if (first_edge <= line_edge) first_edge += core_period_ns;
      start = first_edge + (real'(offset) + 0.5) * core_period_ns - 2350.0;
      if (start >= $realtime + 1.0 && start >= spi.free_at && byte_job_alone(own_line, line_edge)) break;
      earliest = line_edge + 1.0;
    end
    byte_number = (position - rx_byte_align[own_line]) / 8;
    #(start - $realtime);
  endtask

  task automatic byte_timed_command(input bit [15:0] command, input int offset, output longint byte_number);
    byte_timed_wait(circ_line[C_BYTE], offset, byte_number);
    reg_write(REG_IND_CMD, command);
  endtask

  // Waits until a frame started now ends four bits after a byte of the line, away from its
  // byte jobs. Returns the byte's number.
  task automatic byte_quiet_wait(input int own_line, output longint byte_number);
    real line_edge;
    longint position;
    line_edge = rx_next_byte_end(own_line, (spi.free_at > $realtime ? spi.free_at : $realtime) + 2400.0 -
                                 4.0 * line_period(own_line), position);
    byte_number = (position - rx_byte_align[own_line]) / 8;
    #(line_edge + 4.0 * line_period(own_line) - 2350.0 - $realtime);
  endtask

  // the running state word, bits 15:0, away from the circuit's byte jobs
  task automatic byte_quiet_read(output bit [15:0] value, output longint byte_number);
    byte_quiet_wait(circ_line[C_BYTE], byte_number);
    reg_write(REG_IND_CMD, 16'h0001);
    reg_read(REG_IND_DATA0, value);
  endtask

  task automatic ctx_spi_during_byte();
    int mem;
    int word;
    int offset;
    int included_write;
    int included_read;
    int before_job;
    int first_after;
    int in_window;
    longint byte_write;
    longint byte_quiet;
    longint byte_read;
    longint restart_byte;
    bit [63:0] context_word;
    bit [15:0] quiet;
    bit [15:0] seen;
    int cells;

    line_setup(4, 1, 0, 64, 0.0);
    line_loop[4] = 0;
    circuit_setup(C_BYTE, 4, '0, 1, 1);
    mem = MEM_AB0 + C_BYTE % 2;
    word = 8 * (C_BYTE / 2) + 7;
    context_word = tx_context(C_BYTE);
    rx_byte_align[0] = int'(sb_index[C_E1U] % 8);
    rx_byte_align[1] = int'(sb_index[C_DS1U] % 8);
    spi_claim();
    ind_write(MEM_RXCTX, 2 * C_BYTE, rx_context(C_BYTE));
    ind_write(MEM_RXCTX, 2 * C_BYTE + 1, 64'h0);
    ind_write(MEM_TSMAP, 32 * 4, {48'h0, map_entry(4, 0)});
    ind_write(mem, word, context_word);
    reg_write(REG_LINE_CFG + 7'd4, line_cfg(4));
    spi_release();
    rx_byte_align[4] = int'(seg_nbits[4] % 8);
    line_run[4] = 1;
    wait_us(10.0);

    before_job = 0;
    first_after = 99;
    in_window = 0;
    restart_byte = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 8; trial++) begin
      offset = 2 * trial - 2;
      spi_claim();
      ind_data(mem, context_word);
      ind_address(mem, word);
      byte_timed_command(16'h0002, offset, byte_write);
      byte_quiet_read(quiet, byte_quiet);
      byte_timed_command(16'h0001, offset, byte_read);
      reg_read(REG_IND_DATA0, seen);
      ind_data_seen[0] = seen;
      ind_data_seen[1] = 16'hFFFF;
      spi_release();

      included_write = int'(quiet[8:3]) - int'(byte_quiet - byte_write);
      included_read = int'(seen[8:3]) - int'(byte_read - byte_write - 1) - included_write;
      check(quiet[2:0] == 3'd0 && !quiet[15] && quiet[14:9] == 6'd0 && (included_write == 0 || included_write == 1),
            $sformatf("circuit %0d: zero running state written %0d cycles into byte %0d, then %0d bytes later SC %0d WRITE %0d START %0d READY %0d",
                      C_BYTE, offset, byte_write, byte_quiet - byte_write, quiet[2:0], quiet[8:3], quiet[14:9], quiet[15]));
      check(included_read == 1 - included_write,
            $sformatf("circuit %0d: a read %0d cycles into byte %0d sees WRITE %0d, but a write at that point %s its byte",
                      C_BYTE, offset, byte_read, seen[8:3], included_write ? "preceded" : "followed"));
      if (included_write == 0) begin
        if (first_after == 99) first_after = offset;
        if (offset - first_after < 7) in_window++;
      end else begin
        before_job++;
      end
      restart_byte = byte_write + 1 - included_write;
      #(1.0);
    end
    note($sformatf("circuit %0d: accesses %0d to %0d cycles after a byte land after its job's context read from %0d cycles on, %0d of them within its hold",
                   C_BYTE, -2, 12, first_after, in_window));
    check(before_job > 0 && in_window >= 2,
          $sformatf("testbench timing: the trials on circuit %0d crossed no byte job (%0d before, %0d in the job)", C_BYTE,
                    before_job, in_window));

    // the first cell after the last write holds the bytes from the one the write admitted
    cells = sink.circuit_cells[C_BYTE];
    while (sink.circuit_cells[C_BYTE] == cells && $realtime < main_start + 2.7e6) wait_us(5.0);
    check(sink.circuit_cells[C_BYTE] == cells + 1 && sb_index[C_BYTE] - 376 == 8 * restart_byte + rx_byte_align[4],
          $sformatf("circuit %0d first cell after the trials starts at line bit %0d, expected byte %0d at bit %0d", C_BYTE,
                    sb_index[C_BYTE] - 376, restart_byte, 8 * restart_byte + rx_byte_align[4]));
    spi_claim();
    lines_stop(8'h10);
    spi_release();
  endtask

  task automatic test_lines();
    bit [127:0] blank;
    bit [15:0] value;
    int skips_before;
    int skips_stall;
    int cells_before;
    int rises;
    real word;

    line_setup(0, 1, 0, 16, 50.0);
    line_setup(1, 0, 0, 16, -50.0);
    line_setup(2, 1, 1, 1, 0.0);
    line_setup(3, 0, 1, 3, 0.0);
    line_loop[0] = 1;
    line_loop[1] = 1;
    line_ref[0] = C_E1U;
    line_ref[1] = C_DS1U;
    circuit_setup(C_E1U, 0, '0, 1, 1);
    circuit_setup(C_DS1U, 1, '0, 1, 1);
    circuit_setup(C_BIG, 2, 32'h3FFF_FFFE, 1, 1);
    circuit_setup(C_ONE, 2, 32'h4000_0000, 0, 1);
    circuit_setup(C_DS1S, 3, 32'h00FF_FFFF, 1, 1);
    /* verilator unroll_disable */
    for (int line = 4; line < 8; line++) begin
      line_setup(line, 1, 1, 3, 0.0);
      /* verilator unroll_disable */
      for (int index = 0; index < 7; index++)
        circuit_setup(C_QUAD + 7 * (line - 4) + index, line,
                      (32'h1 << (index + 1)) | (32'h1 << (index + 8)) | (32'h1 << (index + 15)) | (32'h1 << (index + 22)),
                      1, 0);
    end
    blank = '0;
    blank[C_BLANK] = 1;

    // BIST of the jitter buffers of lines 1 to 4 leaves them all zeros, so a byte that
    // neither payload nor filler wrote shows as 00
    chip_reset();
    irq_watch = 1;
    clocks_slow(10.0);
    /* verilator unroll_disable */
    for (int mem = 0; mem < 4; mem++) bist_queue.push_back(mem);
    configure(8'hFF, blank);
    bist_service(1);
    check(bist_passed == 4, $sformatf("only %0d of 4 jitter buffer BIST runs passed", bist_passed));
    reg_write(REG_CR_GAIN, LINES_GAIN);
    clocks_nominal();
    lines_prelude();

    // main part: all streams start together after rst_n in mid-traffic
    sb_restart_all();
    clear_reference();
    user_discarded = 0;
    in_sent_kind[KIND_USER] = 0;
    /* verilator unroll_disable */
    foreach (circ_used[c]) if (circ_used[c]) expect_restart(c);
    queue_cell(other_cell(default_vpi(0), default_vci(0, C_BLANK), 3'b000, sar_header(0, 3'd3)), C_BLANK, 0, KIND_OTHER);
    expected_count[CNT_MISINSERTED]++;
    main_start = $realtime + 2700.0;
    lines_ds1_first();
    lines_big_stream();
    lines_ds1_struct_stream();
    lines_one_slot_first();
    lines_e1_stream();
    ctrl_write(16'h0000);
    main_start = release_early;
    while ($realtime < main_start + E1_ENABLE_NS - 2350.0) #(10.0);
    reg_write(REG_LINE_CFG, line_cfg(0));
    reg_expect(REG_STATUS, 16'h0000, "first SPI frame after rst_n and the release");
    sb_skip_ok = 0;
    source.clear_measure();
    wait_queue_empty();
    source.measure = 0;
    note($sformatf("initial burst: %0d cells, at most %0d clocks a cell", source.gap_count + 1, source.gap_max));
    check(source.gap_count >= 70 && source.gap_max <= 53,
          $sformatf("cell-in ClAv dropped in the initial burst: %0d clocks for a cell over %0d cells",
                    source.gap_max, source.gap_count));
    reg_read(REG_STAT_RX, value);
    check(value > 0 && value <= 64, $sformatf("STAT_RX_CELL_CYCLES_MAX %0d after a burst with lost cells, limit 64", value));

    fork
      lines_ds1_rest();
      lines_one_slot_rest();
      begin
        // transmit overrun: cell-out stalls for 400 us while the SRTS circuits send the
        // first cycles, whose residues are all 0; a dropped cell shows when its circuit's
        // next cell comes out, at most 300 us later
        while ($realtime < main_start + 450000.0) wait_us(10.0);
        sb_skip_ok = 1;
        skips_before = sb_skips;
        sink.enabled = 0;
        wait_us(400.0);
        sink.enabled = 1;
        wait_us(320.0);
        skips_stall = sb_skips - skips_before;
        reg_read(REG_CNT + CNT_TX_OVERRUN, value);
        note($sformatf("cell-out stall: %0d transmit overruns counted, %0d cells missing", value, skips_stall));
        check(value > 0 && int'(value) == skips_stall,
              $sformatf("CNT_TX_OVERRUN %0d after the stall, %0d sequence counts missing on cell-out", value, skips_stall));

        // UTOPIA_RESET in a cell-out cell, then in a cell-in cell
        @(sink.cell_begun);
        note("UTOPIA_RESET in a cell-out cell");
        sink.stop_at = 20;
        ctrl_write(16'h0002);
        sink.abandon();
        sink.stop_at = 0;
        reg_expect(REG_STATUS, 16'h0002, "STATUS under UTOPIA_RESET alone");
        hold_low(0, 2.0, "UTOPIA_RESET");
        hold_low(1, 1.0, "UTOPIA_RESET");
        cells_before = sink.cells;
        ctrl_write(16'h0000);
        wait_us(3.0);

        note("UTOPIA_RESET in a cell-in cell");
        source.enabled = 0;
        wait_queue_empty();
        queue_cell(other_cell(default_vpi(0), default_vci(0, C_BLANK), 3'b000, sar_header(0, 3'd4)), C_BLANK, 0,
                   KIND_OTHER);
        fork
          ctrl_write(16'h0002);
          begin
            // the write lands about 2.4 us after the frame starts, 25 bytes into the cell
            @(negedge spi_cs_n);
            wait_us(1.4);
            source.enabled = 1;
          end
        join
        check(source.index > 3 && source.index < 50,
              $sformatf("testbench timing: UTOPIA_RESET landed at byte %0d of the cell-in cell", source.index));
        // the UTOPIA side enters reset two utopia_clk edges after the write lands
        repeat (3) @(posedge utopia_clk);
        // a cell-in cell cut by a domain reset counts once in CNT_IN_DROP
        expected_count[CNT_IN_DROP]++;
        hold_low(1, 2.0, "UTOPIA_RESET");
        queue_cell(other_cell(default_vpi(0), default_vci(0, C_BLANK), 3'b000, sar_header(0, 3'd5)), C_BLANK, 0,
                   KIND_OTHER);
        expected_count[CNT_MISINSERTED]++;
        ctrl_write(16'h0000);
        expect_clav(1, 1, 1, 200, "after UTOPIA_RESET");
        wait_queue_empty();
        while (sink.cells == cells_before && $realtime < main_start + 1.4e6) wait_us(2.0);
        check(sink.cells > cells_before, "no cell-out cell after UTOPIA_RESET");

        // LOOP_ENABLE on the structured lines: the first fill update is due 128 frames later
        /* verilator unroll_disable */
        for (int line = 2; line < 8; line++) begin
          line_loop[line] = 1;
          reg_write(REG_LINE_CFG + 7'(line), line_cfg(line));
          loop_on[line] = spi.last_rise;
        end

        // a cell that the resets dropped shows with the big circuit's next cell
        cells_before = sink.circuit_cells[C_BIG];
        while (sink.circuit_cells[C_BIG] == cells_before && $realtime < main_start + 1.44e6) wait_us(5.0);
        skips_before = sb_circuit_skips[C_BIG];

        // the R1 mix: 29 4-slot cells complete just before the 29-slot circuit's; the lost
        // cell would show as a missing sequence count
        while (sink.circuit_cells[C_QUAD + 27] == 0 && $realtime < main_start + 1.9e6) wait_us(5.0);
        wait_us(40.0);
        reg_read(REG_CNT + CNT_TX_OVERRUN, value);
        check(value == 0, $sformatf("CNT_TX_OVERRUN %0d in the completion burst, expected 0", value));

        // a cell lost in the burst shows as a missing count in the circuit's next cell
        cells_before = sink.circuit_cells[C_BIG];
        while (sink.circuit_cells[C_BIG] == cells_before && $realtime < main_start + 1.9e6) wait_us(5.0);
        sb_skip_ok = 0;
        check(sb_circuit_skips[C_BIG] == skips_before,
              $sformatf("circuit %0d lost %0d cells in the completion burst", C_BIG, sb_circuit_skips[C_BIG] - skips_before));
        /* verilator unroll_disable */
        for (int circuit = C_QUAD; circuit < C_QUAD + 28; circuit++)
          check(sink.circuit_cells[circuit] == 1, $sformatf("4-slot circuit %0d sent %0d cells", circuit,
                                                            sink.circuit_cells[circuit]));
        check(tx_framing_checked[4] >= 10, $sformatf("line 4 framing checked in %0d frames", tx_framing_checked[4]));
        /* verilator unroll_disable */
        for (int line = 4; line < 8; line++) begin
          word = tx_word(line, main_start + 20000.0, loop_on[line] - 5000.0, rises);
          check(rises > 100 && magnitude(word - real'(FREQ_E1)) < 0.0002 * real'(FREQ_E1),
                $sformatf("line %0d NCO word %0.0f over %0d rises with LOOP_ENABLE 0, expected %0.0f", line, word, rises,
                          real'(FREQ_E1)));
          word = tx_word(line, loop_on[line] + 10000.0, $realtime - 5000.0, rises);
          check(rises > 100 && magnitude(word - real'(FREQ_E1)) < 0.0002 * real'(FREQ_E1),
                $sformatf("line %0d NCO word %0.0f over %0d rises within 128 frames of LOOP_ENABLE, expected %0.0f", line,
                          word, rises, real'(FREQ_E1)));
        end
        lines_stop(8'hF0);

        spi_claim();
        lines_context_read();
        spi_release();
        fork
          ctx_spi_during_byte();
          begin
            real line_word;
            int line_rises;
            while (sb_pointers[C_BIG] < 2 && $realtime < main_start + 2.2e6) wait_us(10.0);
            while ((pc_delay_checked[C_ONE] < 3 || pc_rank_free[C_BIG]) && $realtime < main_start + 2.4e6) wait_us(10.0);
            ctx_restart_during_cell();
            line_word = tx_word(2, $realtime - 300000.0, $realtime - 5000.0, line_rises);
            check(magnitude(line_word - real'(FREQ_E1)) < 0.0002 * real'(FREQ_E1),
                  $sformatf("line 2 NCO word %0.0f within 128 frames of LOOP_ENABLE, expected %0.0f", line_word,
                            real'(FREQ_E1)));
            check(tx_framing_checked[2] >= 10, $sformatf("line 2 framing checked in %0d frames", tx_framing_checked[2]));
            spi_claim();
            lines_stop(8'h04);
            spi_release();
          end
          begin
            real line_word;
            int line_rises;
            while (sb_pointers[C_DS1S] < 2 && $realtime < main_start + 2.6e6) wait_us(10.0);
            line_word = tx_word(3, $realtime - 300000.0, $realtime - 5000.0, line_rises);
            check(magnitude(line_word - real'(FREQ_DS1)) < 0.0002 * real'(FREQ_DS1),
                  $sformatf("line 3 NCO word %0.0f within 128 frames of LOOP_ENABLE, expected %0.0f", line_word,
                            real'(FREQ_DS1)));
            check(tx_framing_checked[3] >= 10, $sformatf("line 3 framing checked in %0d frames", tx_framing_checked[3]));
            spi_claim();
            lines_stop(8'h08);
            spi_release();
          end
        join
      end
      begin
        check_srts_update(0, C_E1U);
        check_srts_update(1, C_DS1U);
      end
    join

    // The second cycle of each SRTS circuit carries its first sampled residue, most
    // significant bit first. Both circuits get more cells, so that neither runs dry while
    // the residues go out. The counters are read while CORE_RESET holds the datapath.
    wait_queue_empty();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) void'(next_user_cell(C_E1U, 0, 1));
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) void'(next_user_cell(C_DS1U, 0, 1));
    lines_core_reset_enter();
    expected_count[CNT_RX_CELLS] = in_sent_kind[KIND_USER] - user_discarded;
    expect_counters("lines", (1 << CNT_RX_CELLS) | (1 << CNT_LOST) | (1 << CNT_MISINSERTED) | (1 << CNT_OAM) |
                    (1 << CNT_HDR_ERROR) | (1 << CNT_POINTER) | (1 << CNT_UNDERRUN) | (1 << CNT_OVERFLOW) |
                    (1 << CNT_IN_DROP));
    reg_read(REG_IRQ_STATUS, value);
    check(value == 16'h01FF, $sformatf("IRQ_STATUS %04x, expected 01FF", value));
    reg_write(REG_IRQ_STATUS, 16'h03FF);
    lines_core_reset_leave();
    ctrl_write(16'h0003);
    clocks_slow(8.0);
    expected_count[CNT_RX_CELLS] = 2;
    expect_counters("after CORE_RESET", (1 << CNT_RX_CELLS) | (1 << CNT_MISINSERTED) | (1 << CNT_LOST) |
                    (1 << CNT_UNDERRUN) | (1 << CNT_OVERFLOW) | (1 << CNT_IN_DROP));

    check(sb_rts_checked[C_E1U] >= 1 && sb_rts_checked[C_DS1U] >= 1 && sb_rts_zeros[C_E1U] >= 2 && sb_rts_zeros[C_DS1U] >= 2,
          $sformatf("whole residues checked: E1 %0d, DS1 %0d, and %0d and %0d zeros of the first cycles", sb_rts_checked[C_E1U],
                    sb_rts_checked[C_DS1U], sb_rts_zeros[C_E1U], sb_rts_zeros[C_DS1U]));
    note($sformatf("residue bits 3 to 0 compared with a single predicted value: E1 %0d %0d %0d %0d, DS1 %0d %0d %0d %0d",
                   rts_pinned_bits[C_E1U][3], rts_pinned_bits[C_E1U][2], rts_pinned_bits[C_E1U][1], rts_pinned_bits[C_E1U][0],
                   rts_pinned_bits[C_DS1U][3], rts_pinned_bits[C_DS1U][2], rts_pinned_bits[C_DS1U][1],
                   rts_pinned_bits[C_DS1U][0]));
    check(rts_pinned_bits[C_E1U][1] + rts_pinned_bits[C_DS1U][1] >= 1 && rts_pinned_bits[C_E1U][0] + rts_pinned_bits[C_DS1U][0] >= 1 &&
          rts_pinned_bits[C_DS1U][1] >= 1 && rts_pinned_bits[C_DS1U][0] >= 1,
          "residue bits 1 and 0 were never compared with a single predicted value");
    check(sb_pointers[C_BIG] >= 2 && sb_pointers[C_DS1S] >= 2,
          $sformatf("pointers checked: %0d on the 29-slot circuit, %0d on the 24-slot circuit", sb_pointers[C_BIG],
                    sb_pointers[C_DS1S]));
    require_playout(C_E1U, 600);
    require_playout(C_DS1U, 300);
    require_playout(C_BIG, 300);
    require_playout(C_DS1S, 150);
    require_playout(C_ONE, 3 * pc_window(C_ONE));
    check(pc_underruns[C_DS1U] == 1, $sformatf("circuit %0d ran dry %0d times, expected 1", C_DS1U, pc_underruns[C_DS1U]));
    check(pc_delay_checked[C_ONE] == 3, $sformatf("1-slot circuit restarted %0d times, expected 3", pc_delay_checked[C_ONE]));
    check(pc_delay_checked[C_DS1U] == 2, $sformatf("circuit %0d restart delay measured %0d times, expected 2", C_DS1U,
                                                 pc_delay_checked[C_DS1U]));
    check(pc_delay_checked[C_BIG] == 3 && pc_delay_checked[C_DS1S] == 1,
          $sformatf("start delays measured %0d and %0d times, expected 3 and 1", pc_delay_checked[C_BIG],
                    pc_delay_checked[C_DS1S]));
    check(pc_misaligned[C_BIG] == 1 && !pc_rank_free[C_BIG],
          $sformatf("circuit %0d found its stream %0d times in the wrong slots; realigned: %0d", C_BIG,
                    pc_misaligned[C_BIG], !pc_rank_free[C_BIG]));
  endtask

  // Waits until a ClAv has been seen at `level` for `cycles` UTOPIA clocks in a row, within `limit`.
  task automatic expect_clav(input bit cell_in, input bit level, input int cycles, input int limit, input string what);
    int steady;
    int waited;
    steady = 0;
    waited = 0;
    while (steady < cycles && waited < limit) begin
      @(posedge utopia_clk);
      waited++;
      if ((cell_in ? utp_in_clav : utp_out_clav) == level) steady++;
      else steady = 0;
    end
    check(steady >= cycles, $sformatf("%s: %s ClAv not %0d for %0d clocks", what, cell_in ? "cell-in" : "cell-out",
                                      level, cycles));
  endtask

  task automatic hold_low(input bit cell_in, input real us, input string what);
    real deadline;
    deadline = $realtime + us * 1000.0;
    while ($realtime < deadline) begin
      @(posedge utopia_clk);
      check((cell_in ? utp_in_clav : utp_out_clav) == 1'b0,
            $sformatf("%s: %s ClAv high while a side of its FIFO is in reset", what, cell_in ? "cell-in" : "cell-out"));
    end
  endtask


  // control: registers, SPI framing, indirect access, counters, interrupts and BIST

  function automatic bit [15:0] reset_value(int address);
    if (address == REG_ID) return CHIP_ID;
    if (address == REG_CTRL || address == REG_STATUS) return 16'h0003;
    if (address >= REG_LINE_DELAY && address < REG_LINE_DELAY + 8) return 16'h0040;
    if (address >= REG_LINE_FREQ_HI && address < REG_LINE_FREQ_HI + 8) return FREQ_E1[31:16];
    if (address >= REG_LINE_FREQ_LO && address < REG_LINE_FREQ_LO + 8) return FREQ_E1[15:0];
    if (address == REG_CR_GAIN) return CR_GAIN_RESET;
    return 16'h0000;
  endfunction

  // Writable bits of a read-write register; 0 for every other address.
  function automatic bit [15:0] writable(int address);
    if (address == REG_IRQ_ENABLE) return 16'h03FF;
    if (address == REG_IND_ADDR) return 16'hF1FF;
    if (address >= REG_IND_DATA0 && address < REG_IND_DATA0 + 4) return 16'hFFFF;
    if (address >= REG_LINE_CFG && address < REG_LINE_CFG + 8) return 16'h7F0F;
    if (address >= REG_LINE_DELAY && address < REG_LINE_DELAY + 8) return 16'h0FFF;
    if (address >= REG_LINE_FREQ_HI && address < REG_LINE_FREQ_LO + 8) return 16'hFFFF;
    if (address == REG_CR_GAIN) return 16'h00FF;
    return 16'h0000;
  endfunction

  // A different value at every address, so that a write reaching the wrong register shows.
  function automatic bit [15:0] pattern(int address);
    return {1'b1, 7'(address), 1'b0, ~7'(address)} ^ 16'h2418;
  endfunction

  // Registers that a BIST in progress changes.
  function automatic bit bist_visible(int address);
    return address == REG_STATUS || address == REG_IRQ_STATUS || address == REG_BIST_CTRL;
  endfunction

  task automatic irq_enable(input bit [15:0] value);
    reg_write(REG_IRQ_ENABLE, value);
    #(12.0 * core_period_ns);
  endtask

  task automatic wait_irq(input bit level, input real limit_ns);
    real limit;
    limit = $realtime + limit_ns;
    while (irq_n !== level && $realtime < limit) @(irq_n or posedge utopia_clk);
    check(irq_n === level, $sformatf("irq_n did not go to %0d within %0.0f ns", level, limit_ns));
  endtask

  // A UTOPIA rising edge at or after `at` that falls 1.0 to 3.5 ns after a core clock edge.
  // A cell that starts on such an edge reaches the core in the same cycle after it every time.
  function automatic real aligned_utopia_edge(real at);
    real edge_time;
    real phase;
    edge_time = utopia_rise_at;
    /* verilator unroll_disable */
    for (int edge_index = 0; edge_index < 100000; edge_index++) begin
      phase = edge_time - core_rise_at;
      phase = phase - $floor(phase / core_period_ns) * core_period_ns;
      if (edge_time >= at && phase >= 1.0 && phase < 3.5) return edge_time;
      edge_time += 40.0;
    end
    return edge_time;
  endfunction

  // Sends one misinserted cell right after an aligned UTOPIA clock edge, so that its timing
  // is the same each time; returns that edge.
  task automatic send_timed_cell(input real at, output real edge_time);
    edge_time = aligned_utopia_edge(at);
    #(edge_time - $realtime);
    #(1.0);
    queue_cell(other_cell(default_vpi(0), default_vci(0, 5), 3'b000, sar_header(0, 3'd0)), 5, 0, KIND_OTHER);
  endtask

  // A burst of events against reads of their counter: whatever cycle a read clears in, the
  // reads and a last read must add up to the events. The reads are swept in single core
  // cycles across the event, found first from irq_n. SCLK edges fall half a core cycle away
  // from core_clk edges, so that each step moves the read by exactly one cycle.
  task automatic counter_sweep();
    real edge_time;
    real latency;
    real start;
    bit [15:0] value;
    int total;
    int events;

    reg_write(REG_IRQ_STATUS, 16'h03FF);
    irq_enable(16'h0002);
    wait_irq(1, 200.0);
    send_timed_cell($realtime, edge_time);
    wait_irq(0, 5000.0);
    latency = $realtime - edge_time;
    reg_read(REG_CNT + CNT_MISINSERTED, value);
    note($sformatf("misinserted cell: irq_n falls %0.1f ns after the edge before its first byte", latency));
    total = 0;
    events = 0;

    /* verilator unroll_disable */
    for (int offset = 1; offset <= 9; offset++) begin
      // the read clears a few core cycles after its 8th SCLK edge, 750 ns into the frame
      send_timed_cell($realtime + 100.0, edge_time);
      events++;
      start = edge_time + latency - 0.5 * core_period_ns + real'(offset) * core_period_ns - 750.0 - 5.0 * core_period_ns;
      if (start > $realtime) #(start - $realtime);
      reg_read(REG_CNT + CNT_MISINSERTED, value);
      total += int'(value);
      wait_us(1.0);
    end
    reg_read(REG_CNT + CNT_MISINSERTED, value);
    total += int'(value);
    check(total == events, $sformatf("CNT_MISINSERTED read against %0d events adds up to %0d", events, total));
  endtask

  // W1C writes of IRQ_STATUS.MISINSERTED swept across the event that sets it. A clear before
  // the event shows at irq_n as a high pulse, one after it leaves irq_n high; a clear in the
  // same cycle must leave the bit set, so irq_n never rises.
  task automatic irq_sweep();
    real edge_time;
    real latency;
    real start;
    real rose;
    real fell;
    bit [15:0] value;
    int kept;
    int pulses;
    int cleared;

    reg_write(REG_IRQ_STATUS, 16'h03FF);
    wait_irq(1, 200.0);
    send_timed_cell($realtime, edge_time);
    wait_irq(0, 5000.0);
    latency = $realtime - edge_time;
    wait_us(3.0);
    kept = 0;
    pulses = 0;
    cleared = 0;

    /* verilator unroll_disable */
    for (int offset = 2; offset <= 7; offset++) begin
      if (irq_n) begin
        send_timed_cell($realtime, edge_time);
        wait_us(3.0);
      end
      check(irq_n == 1'b0, "irq_n high with MISINSERTED set and enabled");

      // the write takes effect a few core cycles after its last SCLK edge, 2,350 ns in
      edge_time = aligned_utopia_edge($realtime + 2600.0);
      start = edge_time + latency - 4.5 * core_period_ns + real'(offset) * core_period_ns - 2350.0 - 5.0 * core_period_ns;
      rose = -1.0;
      fell = -1.0;
      fork
        begin
          #(start - $realtime);
          reg_write(REG_IRQ_STATUS, 16'h0002);
        end
        send_timed_cell(edge_time, edge_time);
        begin
          real watch_end;
          watch_end = edge_time + 4000.0;
          while ($realtime < watch_end) begin
            @(irq_n or posedge utopia_clk);
            if (irq_n && rose < 0.0) rose = $realtime;
            if (!irq_n && rose >= 0.0 && fell < 0.0) fell = $realtime;
          end
        end
      join
      if (rose < 0.0) kept++;
      else if (fell >= 0.0) pulses++;
      else cleared++;
    end
    reg_read(REG_IRQ_STATUS, value);
    check(value[IRQ_MISINSERTED] == !irq_n, $sformatf("IRQ_STATUS %04x while irq_n is %0d", value, irq_n));
    note($sformatf("IRQ clear against its event: %0d before, %0d in the same cycle, %0d after", pulses, kept, cleared));
    check(pulses > 0 && cleared > 0, "testbench timing: the W1C sweep did not cross the event");
    check(kept > 0, "no W1C write of IRQ_STATUS met its event in the same cycle with the bit kept set");
    reg_write(REG_IRQ_STATUS, 16'h03FF);
    irq_enable(16'h0000);
  endtask

  // Reads a register so that the read samples it at `when`: the value is taken 4 to 8 core
  // cycles after the 8th SCLK edge, which is 750 ns into the frame. The core clock must not
  // be slowed beyond the factor of 8 at which reg_read leaves it.
  task automatic read_at(input real when, input bit [6:0] address, output bit [15:0] value);
    real start;
    start = when - 750.0 - 6.0 * core_period_ns * clock_scale;
    check(start >= $realtime && start >= spi.free_at, "testbench timing: a timed register read starts too late");
    if (start > $realtime) #(start - $realtime);
    reg_read(address, value);
  endtask

  // BUSY lasts for the whole March C-, 10 N accesses and about 10 clocks more, and DONE
  // follows it; a shortened March would still pass on a good SRAM.
  task automatic bist_duration();
    bit [15:0] value;
    real started;
    real length;
    length = 2570.0 * core_period_ns * clock_scale;
    reg_write(REG_BIST_CTRL, 16'(MEM_TSMAP << 4) | 16'h0001);
    started = spi.last_rise;
    read_at(started + 0.5 * length, REG_BIST_CTRL, value);
    check(value[1:0] == 2'b01, $sformatf("BIST_CTRL %04x halfway through the March of SRAM 11", value));
    read_at(started + length - 60.0 * core_period_ns * clock_scale, REG_BIST_CTRL, value);
    check(value[1:0] == 2'b01, $sformatf("BIST_CTRL %04x 60 clocks before the March of SRAM 11 may end", value));
    #(100.0 * core_period_ns * clock_scale);

    // a second test, read once just after its end
    reg_write(REG_BIST_CTRL, 16'(MEM_TSMAP << 4) | 16'h0001);
    started = spi.last_rise;
    read_at(started + length + 60.0 * core_period_ns * clock_scale, REG_BIST_CTRL, value);
    check(value[2:0] == 3'b010, $sformatf("BIST_CTRL %04x 60 clocks after the March of SRAM 11 should have ended", value));
    reg_write(REG_IRQ_STATUS, 16'h0200);
  endtask

  // One March C- alone at the nominal clock, bracketed by the figures bist_start_ns and
  // bist_end_ns for its power. DONE is taken from irq_n rather than by polling, so that no
  // SPI frame falls inside the window apart from the tail of the START frame.
  task automatic bist_window(input int mem);
    bit [15:0] value;
    real period;
    real written;
    real window_start;
    real window_end;
    real limit;
    int  words;
    int  clocks;
    bit  finished;

    check(clock_scale == 1.0 && core_reset, "testbench: the BIST window needs the nominal clock and CORE_RESET");
    period = core_period_ns;
    words = (mem < MEM_RXCTX) ? 512 : 256;
    reg_write(REG_IRQ_STATUS, 16'h03FF);
    irq_enable(16'h0200);
    check(irq_n === 1'b1, "irq_n low before the BIST window opens");

    // The write lands at most 6 clocks after the frame's last SCLK edge, so the window opens
    // on the first core edge after that.
    reg_write(REG_BIST_CTRL, 16'(mem << 4) | 16'h0001);
    written = spi.last_rise + 6.0 * period;
    window_start = core_rise_at;
    while (window_start - period > written) window_start -= period;
    while (window_start <= written) window_start += period;
    check(irq_n === 1'b1, $sformatf("irq_n low right after the START of SRAM %0d, before its March could end", mem));

    // irq_n falls one clock after DONE has set IRQ_STATUS.BIST_DONE, so the window closes a
    // clock before it
    limit = window_start + real'(10 * words + 40) * period;
    while (irq_n !== 1'b0 && $realtime < limit) @(irq_n or posedge utopia_clk);
    finished = irq_n === 1'b0;
    window_end = $realtime - period;
    check(finished, $sformatf("BIST of SRAM %0d not done within %0d clocks of the window opening", mem, 10 * words + 40));
    check(window_end > window_start,
          $sformatf("BIST window of SRAM %0d is empty: it opens at %0.3f ns and closes at %0.3f ns",
                    mem, window_start, window_end));
    clocks = int'((window_end - window_start) / period);
    check(clocks >= 10 * words && clocks <= 10 * words + 20,
          $sformatf("BIST window of SRAM %0d holds %0d clocks, expected %0d to %0d for March C- of %0d words",
                    mem, clocks, 10 * words, 10 * words + 20, words));

    // outcome, after the window
    reg_read(REG_BIST_CTRL, value);
    check(value[2:0] == 3'b010, $sformatf("BIST of SRAM %0d ends with BIST_CTRL %04x, expected DONE alone", mem, value));
    reg_expect(REG_BIST_RESULT, 16'h0000, $sformatf("BIST_RESULT after SRAM %0d", mem));
    reg_read(REG_IRQ_STATUS, value);
    check(value[IRQ_BIST_DONE], $sformatf("IRQ_STATUS %04x: no BIST_DONE after SRAM %0d", value, mem));
    reg_write(REG_IRQ_STATUS, 16'h0200);
    irq_enable(16'h0000);

    if (finished && window_end > window_start) begin
      note($sformatf("BIST window of SRAM %0d: %0d clocks", mem, clocks));
      $display("FIGURE bist_start_ns %0d", longint'($floor(window_start)));
      $display("FIGURE bist_end_ns %0d", longint'($ceil(window_end)));
    end
  endtask

  // Waits for the next falling edge of core_clk, found from the time of its last rise. The
  // bench waits on no core_clk event, which would cost simulation time on every edge.
  task automatic core_fall();
    real period;
    real fall;
    period = core_period_ns * clock_scale;
    fall = core_rise_at + 0.5 * period;
    while (fall <= $realtime) fall += period;
    #(fall - $realtime);
  endtask

  // Scan test mode. In test mode every clock is core_clk and every reset comes from rst_n
  // alone, so after rst_n the datapath runs at once, and a write frame clocked by core_clk
  // reaches the register file. The frame logic counts core_clk edges from rst_n, so each
  // rst_n pulse allows one frame. line_tx_data[k] is then the scan output of chain k, whose
  // contents the bench does not know: the RTL ties each chain end low, and a stitched
  // netlist shows its last flop there.
  localparam bit [31:0] STALE_CELL = 32'h0AFF_FFFD;   // POINTER 10, cell fields set, SC 5
  localparam int SCAN_FLUSH_LIMIT = 16384;             // above the chip's flop count

  // What a far end samples after a line starts: the level held in reset, the 0xFF filler
  // byte, then FAS, whose first zeros come in its second and third bits
  localparam bit [11:0] E1_START_BITS = {1'b0, 8'hFF, 3'b100};

  // rst_n rises in a low phase of core_clk, and the frame's bits follow on its rising edges.
  // rst_n is held for ten cycles, so that the line ports' output assertion, which looks four
  // cycles back, sees no change across the reset.
  task automatic scan_capture_frame(input bit [6:0] address, input bit [15:0] data);
    bit [23:0] frame;
    rst_n = 1'b0;
    #(10.0 * core_period_ns * clock_scale);
    frame = {1'b0, address, data};
    core_fall();
    #(10.0);
    rst_n = 1'b1;
    spi.cs_n = 1'b0;
    /* verilator unroll_disable */
    for (int index = 0; index < 24; index++) begin
      spi.mosi = frame[23 - index];
      core_fall();
    end
    spi.mosi = 1'b0;
    spi.cs_n = 1'b1;
  endtask

  // Each line in turn is enabled as a structured E1 line in capture. Its framing must not
  // reach line_tx_data, which would mean that the pin's test_mode select is broken.
  task automatic scan_pins_not_functional();
    longint first;
    int unknown;
    int same;
    int waited;
    logic sample;

    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      first = tx_rises[line];
      scan_capture_frame(REG_LINE_CFG + 7'(line), 16'h0007);
      waited = 0;
      while (tx_rises[line] < first + 12 && waited < 2000) begin
        core_fall();
        waited++;
      end
      unknown = 0;
      same = 0;
      /* verilator unroll_disable */
      for (int index = 0; index < 12; index++) begin
        sample = tx_rise_data[line][(first + index) % 4096];
        if ($isunknown(sample)) unknown++;
        else if (sample == E1_START_BITS[11 - index]) same++;
      end
      check(tx_rises[line] >= first + 12 && unknown == 0 && same < 12,
            $sformatf("line %0d in test mode: %0d line clock rises, line_tx_data unknown in %0d and equal to the line's framing in %0d of 12 bits",
                      line, tx_rises[line] - first, unknown, same));
    end
  endtask

  // With 0 at every scan input, each chain output must show a 0 within as many shift cycles
  // as the chip has flops.
  task automatic scan_flush();
    bit [7:0] zero_seen;
    int cycles;
    zero_seen = 8'h00;
    cycles = 0;
    while (zero_seen != 8'hFF && cycles < SCAN_FLUSH_LIMIT) begin
      core_fall();
      zero_seen |= ~line_tx_data;
      cycles++;
    end
    check(zero_seen == 8'hFF, $sformatf("scan outputs %02x never 0 in %0d shift cycles with 0 shifted in", ~zero_seen,
                                        cycles));
  endtask

  task automatic test_mode_scan();
    bit [63:0] written [4];
    bit [63:0] seen;

    // waiting cell fields in the transmit contexts of circuits 0 to 3
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 4; circuit++) begin
      written[circuit] = {1'b0, 8'(8'hA0 + circuit), 16'(16'h1300 + circuit), 5'd3, 1'b1, 1'b0, STALE_CELL};
      ind_write(MEM_AB0 + circuit % 2, 8 * (circuit / 2) + 7, written[circuit]);
    end

    wait_us(2.0);
    irq_watch = 0;
    lines_monitor(0);
    rst_n = 1'b0;
    #(100.0);
    clock_scale = 50.0 / core_period_ns;
    test_mode = 1'b1;
    #(500.0);
    scan_pins_not_functional();

    // capture, then functional again with the datapath held by CTRL; the transmit path's
    // reset sweep takes 64 cycles
    scan_capture_frame(REG_IRQ_ENABLE, 16'h0155);
    repeat (80) core_fall();
    test_mode = 1'b0;
    clock_scale = 6.0;
    #(500.0);
    reg_expect(REG_IRQ_ENABLE, 16'h0155, "IRQ_ENABLE after a write frame clocked by core_clk in test mode");
    reg_expect(REG_CTRL, 16'h0003, "CTRL after rst_n in test mode");
    ind_known = 0;
    /* verilator unroll_disable */
    for (int circuit = 0; circuit < 4; circuit++) begin
      ind_read(MEM_AB0 + circuit % 2, 8 * (circuit / 2) + 7, seen);
      check(seen == {written[circuit][63:24], 21'h0, written[circuit][2:0]},
            $sformatf("circuit %0d transmit context %016x after the reset sweep in test mode, expected %016x", circuit, seen,
                      {written[circuit][63:24], 21'h0, written[circuit][2:0]}));
    end

    // shift, after which every flop must be reset
    wait_us(2.0);
    rst_n = 1'b0;
    #(100.0);
    clock_scale = 50.0 / core_period_ns;
    test_mode = 1'b1;
    #(500.0);
    core_fall();
    #(10.0);
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_flush();
    scan_en = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    clock_scale = 6.0;
    chip_reset();
    clocks_nominal();
    irq_watch = 1;
  endtask

  // Rate order, ctx_tx_disable_ready_cell and the cell jobs of ctx_spi_during_byte_and_build.
  // Cell-out is not read until every cell below has completed, so the two cells of F fill
  // the cell-out FIFO and the scan finds D (31 slots), H (21 slots) and L (16 slots) ready at
  // once. Software turns D off with a zero running state after its cell completes, so the
  // cell job finds TX_ENABLE 0 and sends nothing. Then H goes before L, because its rate is
  // higher, although L's chunk is scanned first. Each line starts at a chosen time so that
  // D, H and L complete between 393 and 435 us after L's start, and every one is read before
  // its ninth spare byte overruns it.
  localparam int RATE_D = 30;    // line 0, slots 1 to 31
  localparam int RATE_H = 114;   // line 5, slots 1 to 21
  localparam int RATE_L = 20;    // line 1, slots 1 to 16
  localparam int RATE_F = 99;    // line 7, unstructured
  localparam int RATE_W = 97;    // line 6, unstructured, its first cell completes after the others are read
  localparam real W_START_NS = 306400.0;

  // ctx_spi_during_byte_and_build, cell jobs. Cell-out is read again after the stall: F's
  // first cell frees a FIFO slot, D's job ends without a cell, and H's job starts 21 cycles
  // after D's. A read of H's transmit context aimed into H's job must wait for the job's
  // READY clear. Cell-out then pauses, and a write that turns L off is aimed into the job
  // that F's second cell starts for L. L's cell must still leave, and the write must stand.
  // utopia_out moves its FIFO pointer one clock after byte 52, the core sees the free slot
  // about four cycles later, and an SPI command reaches the assembly buffer about seven
  // cycles after its last SCLK edge. Both accesses are aimed at cycle 7 of a cell job, whose
  // context is held for cycles 0 to 14.
  task automatic ctx_spi_during_build(output int order [4], output int taken);
    real edge_time;
    bit [15:0] value;
    bit [63:0] turned_off;

    taken = 0;
    edge_time = utopia_edge_after($realtime + 10.0);
    fork
      begin
        #(edge_time + 2200.0 + 25.0 * core_period_ns - 2350.0 - $realtime);
        reg_write(REG_IND_CMD, 16'h0001);
      end
      begin
        #(edge_time + 1.0 - $realtime);
        sink.enabled = 1;
        @(sink.cell_begun);
        sink.enabled = 0;
        @(sink.cell_done);
        order[0] = sink.last_circuit;
        taken = 1;
      end
    join
    reg_read(REG_IND_DATA0, value);
    ind_known = 0;
    check(!value[15] && value[2:0] == 3'd1 && value[14:9] == 6'd46,
          $sformatf("circuit %0d transmit context read during its cell job: READY %0d SC %0d START %0d, expected 0, 1 and 46 as the job leaves it",
                    RATE_H, value[15], value[2:0], value[14:9]));

    turned_off = tx_context(RATE_L);
    turned_off[63] = 1'b0;
    ind_data(MEM_AB0, turned_off);
    ind_address(MEM_AB0, 8 * (RATE_L / 2) + 7);
    edge_time = utopia_edge_after(spi.free_at + 200.0);
    fork
      begin
        #(edge_time + 2200.0 + 4.0 * core_period_ns - 2350.0 - $realtime);
        reg_write(REG_IND_CMD, 16'h0002);
      end
      begin
        #(edge_time + 1.0 - $realtime);
        sink.enabled = 1;
        @(sink.cell_done);
        order[1] = sink.last_circuit;
        taken = 2;
      end
    join
    while (taken < 4 && $realtime < edge_time + 20000.0) begin
      @(sink.cell_done);
      order[taken] = sink.last_circuit;
      taken++;
    end
  endtask

  task automatic tx_rate_order();
    bit [63:0] turned_off;
    bit [63:0] seen;
    bit [15:0] value;
    real word;
    int rises;
    int order [4];
    int taken;
    real start;

    clear_config();
    clear_generators();
    clear_scoreboard();
    line_setup(0, 1, 1, 64, 0.0);
    line_setup(1, 1, 1, 64, 0.0);
    line_setup(5, 1, 1, 64, 0.0);
    line_setup(6, 1, 0, 64, 0.0);
    line_setup(7, 1, 0, 64, 0.0);
    circuit_setup(RATE_D, 0, 32'hFFFF_FFFE, 1, 0);
    circuit_setup(RATE_H, 5, 32'h003F_FFFE, 1, 0);
    circuit_setup(RATE_L, 1, 32'h0001_FFFE, 1, 0);
    circuit_setup(RATE_F, 7, '0, 1, 0);
    circuit_setup(RATE_W, 6, '0, 1, 0);
    clocks_slow(CONFIGURE_SCALE);
    configure(8'hE3, '0);
    reg_write(REG_CR_GAIN, LINES_GAIN);
    turned_off = tx_context(RATE_D);
    turned_off[63] = 1'b0;
    ind_data(MEM_AB0, turned_off);
    ind_address(MEM_AB0, 8 * (RATE_D / 2) + 7);
    clocks_nominal();

    sink.enabled = 0;
    sink.circuit_cells[RATE_D] = 0;
    sb_first_sc0 = 1;
    ctrl_write(16'h0000);
    wait_us(2.0);
    start = $realtime;
    line_run[1] = 1;
    wait_us(20.0);
    line_run[7] = 1;
    wait_us(20.0);
    line_run[5] = 1;
    wait_us(40.0);
    line_run[0] = 1;

    // LOOP_ENABLE set four times on the structured lines, each time for about 55 us: no fill
    // update is due for 128 frames after it, although LINE_FILL is 0 and LINE_DELAY 64. An
    // update would move the word by 64 x 2^15, about 3%. Each period ends a growing number of
    // core cycles later, so the writes land in both phases of the recovery engine's turns.
    fork
      begin
        #(start + W_START_NS - $realtime);
        line_run[6] = 1;
      end
      begin
        /* verilator unroll_disable */
        for (int period = 0; period < 4; period++) begin
          /* verilator unroll_disable */
          for (int line = 0; line < 7; line++) begin
            if (slot_circuit[line][1] < 0) continue;
            line_loop[line] = 1;
            reg_write(REG_LINE_CFG + 7'(line), line_cfg(line));
            loop_on[line] = spi.last_rise;
          end
          if (period == 3) break;
          wait_us(55.0);
          #(real'(period) * core_period_ns);
          /* verilator unroll_disable */
          for (int line = 0; line < 7; line++) begin
            if (!line_loop[line]) continue;
            word = tx_word(line, loop_on[line] + 3000.0, $realtime, rises);
            check(rises > 80 && magnitude(word - real'(FREQ_E1)) < 0.001 * real'(FREQ_E1),
                  $sformatf("line %0d NCO word %0.0f over %0d rises within 128 frames of LOOP_ENABLE, expected %0.0f", line,
                            word, rises, real'(FREQ_E1)));
            line_loop[line] = 0;
            reg_write(REG_LINE_CFG + 7'(line), line_cfg(line));
            line_loop[line] = 1;
          end
        end
      end
    join

    // D completes 392.5 us after L's start and would overrun at 427.5 us
    #(start + 402600.0 - $realtime);
    reg_write(REG_IND_CMD, 16'h0002);
    ind_address(MEM_AB0, 8 * (RATE_H / 2) + 7);
    #(start + 445000.0 - $realtime);
    ctx_spi_during_build(order, taken);

    // ctx_core_reset_waiting_cell: UTOPIA_RESET closes cell-out before W's first cell
    // completes, about 490 us after L's start, and CORE_RESET comes before that cell could be
    // overrun. SPI reaches the context during the reset, and after the release the sweep has
    // dropped the cell without a count and kept SC. W's line is off by then, so no byte
    // changes the context before it is read.
    ctrl_write(16'h0002);
    #(start + W_START_NS + 186000.0 - $realtime);
    ctrl_write(16'h0003);
    clocks_slow(8.0);
    check(taken == 4 && order[0] == RATE_F && order[1] == RATE_F && order[2] == RATE_H && order[3] == RATE_L,
          $sformatf("cell-out after the stall: circuits %0d %0d %0d %0d, expected %0d %0d %0d %0d", order[0], order[1],
                    order[2], order[3], RATE_F, RATE_F, RATE_H, RATE_L));
    check(sink.circuit_cells[RATE_D] == 0, $sformatf("circuit %0d sent %0d cells after software turned it off",
                                                     RATE_D, sink.circuit_cells[RATE_D]));
    turned_off = tx_context(RATE_L);
    turned_off[63] = 1'b0;
    ind_read(MEM_AB0, 8 * (RATE_L / 2) + 7, seen);
    check(seen == turned_off, $sformatf("circuit %0d transmit context %016x after a write during its cell job, expected %016x",
                                        RATE_L, seen, turned_off));
    /* verilator unroll_disable */
    foreach (loop_on[line]) begin
      if (!line_loop[line]) continue;
      word = tx_word(line, loop_on[line] + 3000.0, $realtime - 2000.0, rises);
      check(rises > 250 && magnitude(word - real'(FREQ_E1)) < 0.0002 * real'(FREQ_E1),
            $sformatf("line %0d NCO word %0.0f over %0d rises within 128 frames of LOOP_ENABLE, expected %0.0f", line, word,
                      rises, real'(FREQ_E1)));
    end
    reg_read(REG_CNT + CNT_TX_OVERRUN, value);
    check(value == 0, $sformatf("CNT_TX_OVERRUN %0d after the stall, expected 0", value));

    ind_read(MEM_AB0 + RATE_W % 2, 8 * (RATE_W / 2) + 7, seen);
    check(seen[15] && seen[2:0] == 3'd1,
          $sformatf("circuit %0d transmit context %016x under CORE_RESET: READY %0d SC %0d, expected a waiting cell and SC 1",
                    RATE_W, seen, seen[15], seen[2:0]));
    reg_write(REG_LINE_CFG + 7'd6, 16'h0000);
    clocks_nominal();
    ctrl_write(16'h0000);

    // the sweep takes 64 cycles after the release; the results are read under reset again
    wait_us(1.0);
    ctrl_write(16'h0003);
    clocks_slow(8.0);
    ind_read(MEM_AB0 + RATE_W % 2, 8 * (RATE_W / 2) + 7, seen);
    check(seen[63:32] == tx_context(RATE_W) >> 32 && seen[23:3] == '0 && seen[2:0] == 3'd1,
          $sformatf("circuit %0d transmit context %016x after CORE_RESET, expected the cell fields cleared and SC 1",
                    RATE_W, seen));
    reg_read(REG_CNT + CNT_TX_OVERRUN, value);
    check(value == 0, $sformatf("CNT_TX_OVERRUN %0d after CORE_RESET dropped a waiting cell, expected 0", value));
    reg_read(REG_CNT + CNT_TX_CELLS, value);
    check(value == 4, $sformatf("CNT_TX_CELLS %0d, expected the 4 cells read from cell-out", value));
    clocks_nominal();
    sink.enabled = 0;
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) line_run[line] = 0;
  endtask

  // ctx_spi_around_sweep. The order in which the sweep visits the areas is free, so the two
  // contexts sit in the last area of each buffer. An SPI frame lasts about 300 core cycles,
  // so the pins cannot place an indirect access within the 64-cycle sweep. The nearest ones
  // are the frames just before and just after a release, and those are used.
  localparam int C_BEFORE = 126;   // no slot
  localparam int C_AFTER = 127;    // no slot

  task automatic ctx_spi_around_sweep();
    bit [63:0] before_word;
    bit [63:0] after_word;
    bit [63:0] expected;
    bit [63:0] seen;

    // written in the last frame of the reset, read in the first frame after the release
    before_word = {1'b1, 8'hB6, 16'h4CFE, 5'd31, 1'b0, 1'b0, STALE_CELL};
    clocks_slow(CONFIGURE_SCALE);
    ind_write(MEM_AB0 + C_BEFORE % 2, 8 * (C_BEFORE / 2) + 7, before_word);
    clocks_nominal();
    ctrl_write(16'h0000);
    ind_read(MEM_AB0 + C_BEFORE % 2, 8 * (C_BEFORE / 2) + 7, seen);
    expected = {before_word[63:24], 21'h0, before_word[2:0]};
    check(seen == expected, $sformatf("circuit %0d transmit context written just before a release reads %016x after it, expected %016x",
                                      C_BEFORE, seen, expected));

    // written in the first frame after the release, when the sweep is over
    after_word = {1'b1, 8'h6D, 16'h38FF, 5'd12, 1'b1, 1'b0, 3'b000, 5'd19, 21'h0A_5C3A, 3'd6};
    ctrl_write(16'h0003);
    clocks_slow(CONFIGURE_SCALE);
    ind_data(MEM_AB0 + C_AFTER % 2, after_word);
    ind_address(MEM_AB0 + C_AFTER % 2, 8 * (C_AFTER / 2) + 7);
    clocks_nominal();
    ctrl_write(16'h0000);
    reg_write(REG_IND_CMD, 16'h0002);
    ind_wait();
    ind_read(MEM_AB0 + C_AFTER % 2, 8 * (C_AFTER / 2) + 7, seen);
    check(seen == after_word, $sformatf("circuit %0d transmit context written just after a release reads %016x, expected %016x",
                                        C_AFTER, seen, after_word));
  endtask

  // ctx_core_reset_part_built_cell, on circuit F. Each trial aims CORE_RESET one cycle later
  // at a byte job of a part-built cell, and stops the line while the reset is held, so that
  // the line restarts on a byte boundary. Read under the reset, the fill shows whether the
  // byte's write-back landed. The first trial in which it did put the reset in the cycle
  // after the write-back's grant. The circuit's next cell must then hold exactly the bytes
  // received after the release, with the SC it had before.
  localparam int PART_OFFSET = 11;   // two cycles before the cycle after the grant
  localparam int PART_TRIALS = 6;

  task automatic ctx_core_reset_part_built_cell();
    int line;
    int hit;
    int fill;
    int fill_after;
    int included;
    int cells;
    longint cell_byte;
    longint byte_number;
    longint restart_bits;
    real deadline;
    bit [2:0] sc;
    bit [15:0] state_low;
    bit [15:0] state_high;
    bit [15:0] after_low;
    bit [15:0] after_high;
    bit [15:0] value;

    line = circ_line[RATE_F];
    deadline = $realtime + 1.0e6;
    clear_scoreboard();
    sb_first_sc0 = 0;
    sink.enabled = 1;
    ind_address(MEM_AB0 + RATE_F % 2, 8 * (RATE_F / 2) + 7);
    rx_byte_align[line] = int'(seg_nbits[line] % 8);
    restart_bits = seg_nbits[line];
    cell_byte = (restart_bits - rx_byte_align[line]) / 8;
    line_run[line] = 1;
    wait_us(8.0);
    hit = -1;
    sc = 3'd0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < PART_TRIALS && hit < 0; trial++) begin
      byte_timed_wait(line, PART_OFFSET + trial, byte_number);
      ctrl_write(16'h0001);
      line_run[line] = 0;
      fill = int'(byte_number - cell_byte) + 1;
      check(fill >= 2 && fill <= 30, $sformatf("testbench timing: CORE_RESET aimed at byte %0d of circuit %0d's cell", fill,
                                               RATE_F));

      // the byte's write-back either landed or never left the job
      reg_write(REG_IND_CMD, 16'h0001);
      reg_read(REG_IND_DATA0, state_low);
      reg_read(REG_IND_DATA0 + 7'd1, state_high);
      if (trial == 0) sc = state_low[2:0];
      included = int'(state_low[8:3]) - int'(state_low[14:9]) - (fill - 1);
      check(state_low[2:0] == sc && state_low[15:9] == 0 && (included == 0 || included == 1),
            $sformatf("circuit %0d under CORE_RESET aimed %0d cycles after byte %0d of its cell: SC %0d READY %0d START %0d WRITE %0d, expected SC %0d, READY 0, START 0 and WRITE %0d or %0d",
                      RATE_F, PART_OFFSET + trial, fill, state_low[2:0], state_low[15], state_low[14:9], state_low[8:3], sc,
                      fill - 1, fill));
      if (included == 1) hit = trial;

      // release, then the running state a few bytes later
      cells = sink.circuit_cells[RATE_F];
      sb_restart_all();
      ctrl_write(16'h0000);
      rx_byte_align[line] = int'(seg_nbits[line] % 8);
      restart_bits = seg_nbits[line];
      cell_byte = (restart_bits - rx_byte_align[line]) / 8;
      line_run[line] = 1;
      wait_us(1.0);
      byte_quiet_wait(line, byte_number);
      reg_write(REG_IND_CMD, 16'h0001);
      ind_wait();
      reg_read(REG_IND_DATA0, after_low);
      reg_read(REG_IND_DATA0 + 7'd1, after_high);
      fill_after = int'(byte_number - cell_byte) + 1;
      check(after_high[15:8] == state_high[15:8] && after_high[1:0] == 2'b10 && after_low[15:9] == 0 &&
            int'(after_low[8:3]) == fill_after && after_low[2:0] == sc,
            $sformatf("circuit %0d running state %04x%04x %0d bytes after the release, expected bits 31:24 %02x as before the reset, SEEN, no cell waiting, START 0, WRITE %0d and SC %0d",
                      RATE_F, after_high, after_low, fill_after, state_high[15:8], fill_after, sc));
    end
    ind_known = 0;
    check(hit != 0, "testbench timing: the byte's write-back landed in the first trial");
    check(hit > 0, "testbench timing: the byte's write-back landed in no trial");
    check(sc != 0, $sformatf("circuit %0d is at SC 0 before the trials, so a cleared sequence count would go unseen", RATE_F));
    if (hit > 0)
      note($sformatf("circuit %0d at SC %0d: CORE_RESET aimed %0d cycles after a byte is the first to keep its write-back",
                     RATE_F, sc, PART_OFFSET + hit));

    // the first cell after that release
    while (sink.circuit_cells[RATE_F] == cells && $realtime < deadline) wait_us(2.0);
    check(sink.circuit_cells[RATE_F] == cells + 1 && sb_index[RATE_F] - 376 == restart_bits && sb_sc[RATE_F] == 3'(sc + 1),
          $sformatf("circuit %0d first cell after the release: %0d sent, line bits from %0d with SC %0d, expected bits from %0d with SC %0d",
                    RATE_F, sink.circuit_cells[RATE_F] - cells, sb_index[RATE_F] - 376, (sb_sc[RATE_F] + 7) % 8, restart_bits, sc));
    line_run[line] = 0;
    ctrl_write(16'h0003);
    clocks_slow(8.0);
    reg_read(REG_CNT + CNT_TX_OVERRUN, value);
    check(value == 0, $sformatf("CNT_TX_OVERRUN %0d after part-built cells were dropped, expected 0", value));
    reg_read(REG_CNT + CNT_TX_CELLS, value);
    check(value == 1, $sformatf("CNT_TX_CELLS %0d, expected the one cell of circuit %0d", value, RATE_F));
    clocks_nominal();
    sink.enabled = 0;
  endtask

  // ctx_spi_after_dropped_byte. Software brings up a circuit on a running line: it maps the
  // slot first and then writes the transmit context with TX_ENABLE set. In between, every
  // line byte starts a byte job that reads the context and drops the byte, and the write
  // must still complete. Segmentation must have no other work meanwhile, because the next
  // enabled byte job or cell build releases the buffer anyway and would hide a hold left by
  // a dropped byte.
  localparam int C_ADDED = 43;   // line 0, unstructured

  task automatic ctx_spi_after_dropped_byte();
    bit [63:0] enabled;
    bit [63:0] disabled;
    bit [15:0] state;
    bit [15:0] fields;
    longint bits_before;
    longint bytes;

    line_setup(0, 1, 0, 64, 0.0);
    circuit_setup(C_ADDED, 0, '0, 1, 0);
    enabled = tx_context(C_ADDED);
    disabled = enabled;
    disabled[63] = 1'b0;

    // slot mapped to the disabled circuit, then line bytes arrive and are dropped
    ind_write(MEM_AB0 + C_ADDED % 2, 8 * (C_ADDED / 2) + 7, disabled);
    ind_write(MEM_TSMAP, 0, {48'h0, map_entry(0, 0)});
    line_run[0] = 1;
    wait_us(10.0);

    // enabled, then read back a few bytes later
    bits_before = seg_nbits[0];
    ind_write(MEM_AB0 + C_ADDED % 2, 8 * (C_ADDED / 2) + 7, enabled);
    wait_us(8.0);
    ind_read_part(MEM_AB0 + C_ADDED % 2, 8 * (C_ADDED / 2) + 7, 0, state);
    reg_read(REG_IND_DATA0 + 7'd3, fields);
    bytes = (seg_nbits[0] - bits_before) / 8 + 1;
    line_run[0] = 0;
    check(fields == enabled[63:48] && state[15:9] == 0 && state[8:3] >= 1 && longint'(state[8:3]) <= bytes && state[2:0] == 0,
          $sformatf("circuit %0d transmit context after it was enabled on its running line: bits 63:48 %04x, READY %0d START %0d WRITE %0d SC %0d, expected %04x, READY 0, START 0, WRITE 1 to %0d and SC 0",
                    C_ADDED, fields, state[15], state[14:9], state[8:3], state[2:0], enabled[63:48], bytes));
  endtask

  task automatic test_control();
    bit [15:0] value;
    bit [63:0] pattern_word;
    bit [63:0] seen;
    bit [63:0] frame_bits;
    int word;

    chip_reset();
    irq_watch = 1;
    clocks_slow(CONFIGURE_SCALE);

    // reset values of every address
    /* verilator unroll_disable */
    for (int address = 0; address < 128; address++)
      if (address != REG_CTRL) reg_expect(7'(address), reset_value(address), "reset value");

    // BIST of the assembly buffers, receive contexts and timeslot map runs beside the
    // register tests; another SRAM stays reachable during it
    bist_start(MEM_AB0);
    ind_write(3, 77, 64'h0123_4567_89AB_CDEF);
    ind_read(3, 77, seen);
    check(seen == 64'h0123_4567_89AB_CDEF, $sformatf("jitter buffer 3 read during BIST of SRAM 8: %016x", seen));

    // all ones everywhere but the command registers, then every address read back
    /* verilator unroll_disable */
    for (int address = 0; address < 128; address++)
      if (address != REG_CTRL && address != REG_IRQ_STATUS && address != REG_IND_CMD && address != REG_BIST_CTRL)
        reg_write(7'(address), 16'hFFFF);
    bist_service(1);
    bist_start(MEM_AB0 + 1);
    reg_write(REG_BIST_CTRL, 16'h0051);
    /* verilator unroll_disable */
    for (int address = 0; address < 128; address++) begin
      if (address == REG_CTRL || bist_visible(address)) continue;
      reg_expect(7'(address), (writable(address) != 0) ? writable(address) : reset_value(address), "all ones written");
    end
    bist_service(1);

    // a pattern that differs per address, to find registers that alias
    bist_start(MEM_RXCTX);
    ctrl_write(16'h0003);
    /* verilator unroll_disable */
    for (int address = 0; address < 128; address++)
      if (writable(address) != 0) reg_write(7'(address), pattern(address));
    /* verilator unroll_disable */
    for (int address = 0; address < 128; address++)
      if (writable(address) != 0) reg_expect(7'(address), pattern(address) & writable(address), "pattern written");
    bist_service(1);
    chip_reset();

    // one word in each SRAM at its own address, all written before any is read back, while
    // BIST tests the timeslot map
    clocks_slow(CONFIGURE_SCALE);
    bist_start(MEM_TSMAP);
    /* verilator unroll_disable */
    for (int mem = 0; mem < 11; mem++) begin
      word = (mem >= MEM_RXCTX) ? 1 << (mem % 8) : 1 << mem;
      ind_write(mem, word, {16'(16'h1111 * mem), 16'(word), 16'hC3A5, 16'h5A00 | 16'(mem)});
    end
    /* verilator unroll_disable */
    for (int mem = 0; mem < 11; mem++) begin
      word = (mem >= MEM_RXCTX) ? 1 << (mem % 8) : 1 << mem;
      ind_read(mem, word, seen);
      check(seen == {16'(16'h1111 * mem), 16'(word), 16'hC3A5, 16'h5A00 | 16'(mem)},
            $sformatf("SRAM %0d word %0d reads %016x", mem, word, seen));
    end
    bist_service(1);
    check(bist_passed == 4, $sformatf("only %0d of 4 BIST runs passed", bist_passed));
    ind_write(MEM_TSMAP, 129, 64'h8055);
    ind_write(MEM_TSMAP, 130, 64'h002A);
    ind_read(MEM_TSMAP, 129, seen);
    check(seen[15:0] == 16'h8055, $sformatf("timeslot map word 129 reads %04x", seen[15:0]));
    ind_read(MEM_TSMAP, 130, seen);
    check(seen[15:0] == 16'h002A, $sformatf("timeslot map word 130 reads %04x", seen[15:0]));
    ind_known = 0;

    // receive context of circuit 5 disabled, for the misinserted cells below
    ind_write(MEM_RXCTX, 10, 64'h0);

    // u_ab[0] again, alone at the nominal clock, for the power of a BIST run
    clocks_nominal();
    bist_window(MEM_AB0);

    // STATUS shows each side's own reset, not the state of the handshake
    ctrl_write(16'h0001);
    reg_expect(REG_STATUS, 16'h0001, "STATUS with CORE_RESET alone after both");
    ctrl_write(16'h0000);
    reg_expect(REG_STATUS, 16'h0000, "STATUS with both domains running");
    ctrl_write(16'h0001);
    reg_expect(REG_STATUS, 16'h0001, "STATUS with CORE_RESET alone");
    ctrl_write(16'h0000);
    ctrl_write(16'h0002);
    reg_expect(REG_STATUS, 16'h0002, "STATUS with UTOPIA_RESET alone");
    ctrl_write(16'hFFFC);
    reg_expect(REG_CTRL, 16'h0000, "CTRL after writing FFFC");
    reg_expect(REG_STATUS, 16'h0000, "STATUS after both resets were cleared");

    // an idle E1 line, for the line output monitor
    reg_write(REG_LINE_CFG, 16'h0003);
    lines_monitor(1);

    // indirect access in operation
    pattern_word = {32'hFACE_0005, 32'h0BAD_F00D};
    ind_write(5, 300, pattern_word);
    ind_read(5, 300, seen);
    check(seen == pattern_word, $sformatf("SRAM 5 read in operation %016x, expected %016x", seen, pattern_word));

    // a transmit circuit enabled on its running line
    ctx_spi_after_dropped_byte();

    // events: misinserted, OAM and a cut cell
    source.enabled = 1;
    sink.enabled = 1;
    begin
      cell_t cell_data;
      in_item_t item;
      cell_data = cell_header(default_vpi(0), default_vci(0, 5), 3'b000);
      cell_data[5] = sar_header(0, 3'd0);
      queue_cell(cell_data, 5, 0, KIND_OTHER);
      queue_cell(cell_data, 5, 0, KIND_OTHER);
      cell_data[3][3:1] = 3'b100;
      queue_cell(cell_data, 5, 0, KIND_OTHER);
      cell_data[3][3:1] = 3'b000;
      item.cell_data = cell_data;
      item.circuit = 5;
      item.m = 0;
      item.kind = 2'(KIND_OTHER);
      item.nbytes = 6'd30;
      item.no_soc = 1'b0;
      item.resync = 1'b0;
      item.restart = 1'b0;
      in_queue.push_back(item);
      queue_cell(cell_data, 5, 0, KIND_OTHER);

      // a whole cell without SOC on byte 0, right after a complete cell
      item.nbytes = 6'd53;
      item.no_soc = 1'b1;
      in_queue.push_back(item);
      queue_cell(cell_data, 5, 0, KIND_OTHER);
    end
    wait_queue_empty();
    wait_us(1.0);
    reg_expect(REG_IRQ_STATUS, 16'h010A, "IRQ_STATUS after misinserted, OAM, cut and SOC-less cells");
    expected_count[CNT_MISINSERTED] = 4;
    expected_count[CNT_OAM] = 1;
    expected_count[CNT_IN_DROP] = 2;
    expect_counters("events", (1 << CNT_RX_CELLS) | (1 << CNT_TX_CELLS) | (1 << CNT_MISINSERTED) |
                    (1 << CNT_OAM) | (1 << CNT_IN_DROP) | (1 << CNT_LOST));
    reg_expect(REG_CNT + CNT_MISINSERTED, 16'h0000, "CNT_MISINSERTED read again");
    reg_read(REG_STAT_RX, value);
    check(value > 0 && value <= 64, $sformatf("STAT_RX_CELL_CYCLES_MAX %0d after six cells", value));
    reg_write(REG_STAT_RX, 16'h1234);
    reg_expect(REG_STAT_RX, 16'h0000, "STAT_RX_CELL_CYCLES_MAX after a write");

    // interrupt enable, mask and clear
    irq_enable(16'h0002);
    check(irq_n == 1'b0, "irq_n high with MISINSERTED set and enabled");
    reg_write(REG_IRQ_STATUS, 16'h0000);
    reg_expect(REG_IRQ_STATUS, 16'h010A, "IRQ_STATUS after writing 0");
    check(irq_n == 1'b0, "irq_n high after writing 0 to IRQ_STATUS");
    reg_write(REG_IRQ_STATUS, 16'h0002);
    #(12.0 * core_period_ns);
    check(irq_n == 1'b1, "irq_n low after MISINSERTED was cleared");
    reg_expect(REG_IRQ_STATUS, 16'h0108, "IRQ_STATUS after clearing MISINSERTED");
    irq_enable(16'h0100);
    check(irq_n == 1'b0, "irq_n high with IN_DROP set and enabled");
    reg_write(REG_IRQ_STATUS, 16'h0108);
    #(12.0 * core_period_ns);
    check(irq_n == 1'b1, "irq_n low after every bit was cleared");
    irq_enable(16'h03FF);
    check(irq_n == 1'b1, "irq_n low with nothing set");

    // the same cycle: counter event against its clear, IRQ bit set against its clear
    counter_sweep();
    irq_sweep();
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the sweeps");

    // extra clocks after a frame are ignored
    spi.raw_frame({1'b1, REG_ID, 56'h0}, 40, seen);
    check(seen[47:32] == CHIP_ID, $sformatf("ID read with 8 extra clocks %04x", seen[47:32]));
    frame_bits = {1'b0, REG_IRQ_ENABLE, 16'h0155, 8'hFF, 32'h0};
    spi.raw_frame(frame_bits, 32, seen);
    reg_expect(REG_IRQ_ENABLE, 16'h0155, "IRQ_ENABLE written with 8 extra clocks");
    irq_enable(16'h0000);

    // BIST is refused while the datapath runs, and stopped without DONE when it is released
    reg_write(REG_BIST_CTRL, 16'h0011);
    reg_read(REG_BIST_CTRL, value);
    check(!value[0], $sformatf("BIST started with CORE_RESET 0: BIST_CTRL %04x", value));
    reg_read(REG_STATUS, value);
    check(!value[3], $sformatf("STATUS.BIST_BUSY set with CORE_RESET 0: %04x", value));
    ctrl_write(16'h0003);
    reg_write(REG_BIST_CTRL, 16'h0021);
    wait_us(2.0);
    reg_read(REG_BIST_CTRL, value);
    check(value[0], $sformatf("BIST of SRAM 2 not busy: %04x", value));
    ctrl_write(16'h0002);
    reg_read(REG_BIST_CTRL, value);
    check(value[1:0] == 2'b00, $sformatf("BIST_CTRL %04x after CORE_RESET was cleared mid-test", value));
    wait_us(5.0);
    reg_read(REG_IRQ_STATUS, value);
    check(!value[IRQ_BIST_DONE], $sformatf("IRQ_STATUS %04x: BIST_DONE raised by a refused or stopped test", value));

    // rst_n again: registers return to reset values, the SRAM keeps its contents
    chip_reset();
    reg_expect(REG_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after rst_n");
    reg_expect(REG_LINE_DELAY + 3, 16'h0040, "LINE_DELAY after rst_n");
    reg_expect(REG_STATUS, 16'h0003, "STATUS after rst_n");
    ind_read(5, 300, seen);
    check(seen == {32'hFACE_0005, 32'h0BAD_F00D}, $sformatf("SRAM contents lost over rst_n: %016x", seen));

    clocks_slow(6.0);
    bist_duration();
    test_mode_scan();
    tx_rate_order();
    ctx_spi_around_sweep();
    ctx_core_reset_part_built_cell();
  endtask

  // sequence: eight unstructured E1 lines with one circuit each. Every line receives one or
  // two of the cases that the sequence-count model calls for. A line plays only about three
  // cells in the run, so placements further on are read back from the jitter buffer through
  // indirect access. The cases are named as in the protocol models section of the
  // specification. Received residues reach the SRTS queues, but no local residue is due
  // before 3,008 transmit clock rises, so every NCO word must stay nominal.

  localparam int SEQ_LINE_DELAY = 16;

  int     seq_accepted = 0;
  real    seq_release = 0.0;
  bit     seq_reads_done = 0;

  // The misinserted-ahead case reads the buffer first, because its restarts follow and take
  // longest; the context and join cases wait for the SPI master until then.
  bit     seq_ahead_read = 0;
  longint seq_base [128];

  function automatic int seq_circuit(int line);
    return 8 * line + 3;
  endfunction

  task automatic seq_cell(input int circuit, input int lost);
    void'(next_user_cell(circuit, lost, 1));
    expected_count[CNT_LOST] += lost;
    seq_accepted++;
  endtask

  // A cell on the circuit's VPI and VCI, with the given SC, that the chip must discard.
  task automatic seq_foreign(input int circuit, input int sc, input bit resync);
    queue_flagged(other_cell(circ_vpi[circuit], circ_vci[circuit], 3'b000, sar_header(0, 3'(sc))), circuit, 0,
                  KIND_OTHER, resync, 0);
    expected_count[CNT_MISINSERTED]++;
  endtask

  // Sender's cells that are discarded or never arrive, whose positions stay empty.
  task automatic seq_skip(input int circuit, input int count);
    /* verilator unroll_disable */
    for (int gap = 0; gap < count; gap++) begin
      rx_ref_fill(circuit, rx_next_m[circuit], 16'h0000);
      rx_next_m[circuit]++;
    end
  endtask

  // The first cell after a restart, which plays LINE_DELAY after it arrives.
  task automatic seq_hunt(input int circuit);
    longint m;
    m = rx_next_m[circuit];
    queue_flagged(build_user_cell(circuit, m), circuit, m, KIND_USER, 0, 1);
    rx_next_m[circuit]++;
    seq_accepted++;
  endtask

  // Cells up to the end of an unbroken run from SC 1 to SC 7, which passes the circuit's
  // received residue to the line's SRTS queue.
  task automatic seq_whole_cycle(input int circuit);
    seq_cell(circuit, 0);
    while (rx_next_m[circuit] % 8 != 1) seq_cell(circuit, 0);
    repeat (7) seq_cell(circuit, 0);
  endtask

  task automatic seq_wait_restarts(input int circuit, input int count);
    while (pc_delay_checked[circuit] < count && $realtime < seq_release + 1.3e6) wait_us(5.0);
    check(pc_delay_checked[circuit] >= count, $sformatf("circuit %0d played %0d restart cells, expected %0d", circuit,
                                                       pc_delay_checked[circuit], count));
  endtask

  task automatic ind_read_part(input int mem, input int word, input int part, output bit [15:0] value);
    ind_address(mem, word);
    reg_write(REG_IND_CMD, 16'h0001);
    if (!core_reset) ind_wait();
    reg_read(REG_IND_DATA0 + 7'(part), value);
    ind_known = 0;
  endtask

  // Where stream position 0 of a circuit lies in its line's jitter buffer, from WRITE in the
  // running state once every queued cell of the circuit has been handled.
  task automatic seq_locate(input int circuit);
    bit [15:0] value;
    wait_circuit_sent(circuit);
    spi_claim();
    ind_read_part(MEM_RXCTX, 2 * circuit + 1, 0, value);
    spi_release();
    seq_base[circuit] = ((longint'(value[11:0]) - rx_ref_len[circuit]) % 4096 + 4096) % 4096;
  endtask

  // Two bytes of the jitter buffer against the stream model at a position: payload, or
  // 0xFF where a lost cell's filler goes.
  task automatic seq_buffer_check(input int circuit, input longint position, input string what);
    longint first;
    longint absolute;
    bit [15:0] value;
    bit [15:0] entry;
    absolute = (seq_base[circuit] + position) % 4096;
    first = position - absolute % 2;
    absolute -= absolute % 2;
    spi_claim();
    ind_read_part(circ_line[circuit], int'(absolute / 8), int'(absolute % 8) / 2, value);
    spi_release();
    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++) begin
      entry = rx_ref[circuit][(first + index) % REF];
      if ((entry & REF_DATA) != 0)
        check(value[8 * index +: 8] == entry[7:0],
              $sformatf("circuit %0d %s: jitter buffer byte %0d holds %02x, expected %02x of stream position %0d", circuit,
                        what, absolute + index, value[8 * index +: 8], entry[7:0], first + index));
      else if ((entry & REF_FILLER) != 0)
        check(value[8 * index +: 8] == 8'hFF,
              $sformatf("circuit %0d %s: jitter buffer byte %0d holds %02x, expected filler FF at stream position %0d",
                        circuit, what, absolute + index, value[8 * index +: 8], first + index));
    end
  endtask

  // One to four cells lost at a time: filler for each, and every later byte in its place.
  // Every cycle of eight loses a cell, so no received residue reaches the SRTS queue.
  task automatic seq_loss_1_to_4(input int circuit);
    seq_cell(circuit, 0);
    seq_cell(circuit, 0);
    seq_cell(circuit, 0);
    seq_cell(circuit, 1);
    seq_cell(circuit, 2);
    seq_cell(circuit, 0);
    seq_cell(circuit, 0);
    seq_cell(circuit, 3);
    seq_cell(circuit, 4);
    seq_cell(circuit, 0);
    seq_cell(circuit, 0);
  endtask

  task automatic seq_loss_1_to_4_buffer(input int circuit);
    int lost_last [4];
    lost_last = '{3, 6, 12, 17};
    seq_locate(circuit);
    /* verilator unroll_disable */
    for (int gap = 0; gap < 4; gap++) begin
      seq_buffer_check(circuit, rx_pos(circuit, lost_last[gap]) + 45, $sformatf("end of a gap of %0d cells", gap + 1));
      seq_buffer_check(circuit, rx_pos(circuit, lost_last[gap] + 1), $sformatf("cell after a gap of %0d cells", gap + 1));
    end
  endtask

  // Five and then six cells lost: the next two cells are discarded each time, nothing is
  // counted as lost, and the circuit restarts.
  task automatic seq_loss_5_and_6(input int circuit);
    seq_skip(circuit, 5);
    seq_foreign(circuit, int'(rx_next_m[circuit] % 8), 1);
    seq_skip(circuit, 1);
    seq_foreign(circuit, int'(rx_next_m[circuit] % 8), 0);
    seq_skip(circuit, 1);
    seq_hunt(circuit);
    seq_cell(circuit, 0);
    seq_wait_restarts(circuit, 2);

    seq_skip(circuit, 6);
    seq_foreign(circuit, int'(rx_next_m[circuit] % 8), 1);
    seq_skip(circuit, 1);
    seq_foreign(circuit, int'(rx_next_m[circuit] % 8), 0);
    seq_skip(circuit, 1);
    seq_hunt(circuit);
    repeat (8) seq_cell(circuit, 0);
    seq_wait_restarts(circuit, 3);
  endtask

  // Each zero running state written to word 7 starts a new SC = 0 cell, which copies the
  // residue recorded with its first byte into bits 27:24. The line has taken no transmit
  // sample yet, so the copy must read 0 every time. Sampling starts just after the circuit
  // has sent a cell, so no completed cell is lost, and the transmit scoreboard starts the
  // circuit afresh after the last write. IND_BUSY is not polled here, because every next
  // frame starts later than the 256 core cycles in which an access completes.
  task automatic seq_residue_copies(input int circuit, input int samples);
    bit [15:0] value;
    int mem;
    int word;
    int sent;
    mem = MEM_AB0 + circuit % 2;
    word = 8 * (circuit / 2) + 7;
    sent = sink.circuit_cells[circuit];
    while (sink.circuit_cells[circuit] == sent) wait_us(2.0);
    spi_claim();
    repeat (samples) begin
      sb_fresh[circuit] = seg_nbits[circ_line[circuit]];
      ind_data(mem, tx_context(circuit));
      ind_address(mem, word);
      reg_write(REG_IND_CMD, 16'h0002);
      sb_started[circuit] = 0;
      sb_first_bit[circuit] = -1;
      sb_rts_values[circuit] = 0;
      wait_us(8.0);
      reg_write(REG_IND_CMD, 16'h0001);
      reg_read(REG_IND_DATA0 + 7'd1, value);

      // the data registers now hold the word read, whose running state the next write clears
      ind_data_seen[0] = 16'hFFFF;
      ind_data_seen[1] = value;
      check(value[1] && value[11:8] == 4'h0,
            $sformatf("circuit %0d residue copied into its context before any transmit sample: SEEN %0d, residue %0d",
                      circuit, value[1], value[11:8]));
    end
    spi_release();
  endtask

  // Seven cells lost: the next one has d = 7 and is discarded, and the one after it has
  // d = 0 and is written eight cells early, which is where the stream model puts it.
  task automatic seq_loss_7(input int circuit);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 7) % 8), 0);
    seq_whole_cycle(circuit);
  endtask

  // Five lost, one passes with d = 5 and is discarded, two more lost: the next cell has
  // d = 0 and is written eight cells early.
  task automatic seq_loss_5_gap_2(input int circuit);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 5) % 8), 0);
    seq_whole_cycle(circuit);
  endtask

  // Eight lost: the next cell has d = 0, is written eight cells early, and nothing is counted.
  task automatic seq_loss_8(input int circuit);
    seq_whole_cycle(circuit);
  endtask

  // A foreign cell with the expected SC takes the expected cell's place, which then comes
  // with d = 7 and is discarded; later cells are in place.
  task automatic seq_misinserted_in_place(input int circuit);
    seq_cell(circuit, 0);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 7) % 8), 0);
    seq_whole_cycle(circuit);
  endtask

  // Foreign cells with d = 3 and 4 bring filler and are written, and the next genuine cell
  // is taken as 4 or 3 more lost cells, so the stream goes on eight cells late. With d = 1
  // and 2 the next two genuine cells are discarded and the circuit restarts.
  task automatic seq_misinserted_ahead(input int circuit);
    seq_cell(circuit, 3);
    seq_cell(circuit, 4);
    seq_cell(circuit, 0);
    seq_cell(circuit, 4);
    seq_cell(circuit, 3);
    seq_whole_cycle(circuit);
    while (!seq_reads_done) wait_us(2.0);
    seq_locate(circuit);
    seq_buffer_check(circuit, rx_pos(circuit, 2), "filler before a foreign cell with d = 3");
    seq_buffer_check(circuit, rx_pos(circuit, 5), "foreign cell with d = 3");
    seq_buffer_check(circuit, rx_pos(circuit, 9) + 45, "filler before the genuine cell taken as 4 lost");
    seq_buffer_check(circuit, rx_pos(circuit, 10), "genuine cell taken as 4 lost");
    seq_buffer_check(circuit, rx_pos(circuit, 16), "foreign cell with d = 4");
    seq_buffer_check(circuit, rx_pos(circuit, 19), "genuine cell taken as 3 lost");
    seq_ahead_read = 1;

    seq_cell(circuit, 1);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 6) % 8), 1);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 7) % 8), 0);
    seq_hunt(circuit);
    seq_cell(circuit, 0);
    seq_wait_restarts(circuit, 2);

    seq_cell(circuit, 2);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 5) % 8), 1);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 6) % 8), 0);
    seq_hunt(circuit);
    repeat (8) seq_cell(circuit, 0);
    seq_wait_restarts(circuit, 3);
  endtask

  // Foreign cells with d = 5, 6 and 7, each followed by a genuine cell: one MISINSERTED each
  // and the stream intact.
  task automatic seq_misinserted_behind(input int circuit);
    /* verilator unroll_disable */
    for (int ahead = 5; ahead <= 7; ahead++) begin
      seq_foreign(circuit, int'((rx_next_m[circuit] + ahead) % 8), 0);
      seq_cell(circuit, 0);
    end
  endtask

  // Misinserted, good, misinserted: the circuit stays in SYNC.
  task automatic seq_misinserted_apart(input int circuit);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 6) % 8), 0);
    seq_cell(circuit, 0);
    seq_foreign(circuit, int'((rx_next_m[circuit] + 5) % 8), 0);
    seq_whole_cycle(circuit);
    seq_whole_cycle(circuit);
  endtask

  // The first bytes of every cell that followed a discarded one are in place, and the
  // circuit is still in SYNC and expects the next count.
  task automatic seq_buffer_joins(input int circuit);
    bit [15:0] value;
    while (!seq_ahead_read) wait_us(2.0);
    seq_locate(circuit);
    /* verilator unroll_disable */
    for (int m = 2; m <= 6; m++) seq_buffer_check(circuit, rx_pos(circuit, m), "cell after a misinserted one");
    spi_claim();
    ind_read_part(MEM_RXCTX, 2 * circuit + 1, 1, value);
    spi_release();
    check(value[4] && value[3:1] == 3'(rx_next_m[circuit]),
          $sformatf("circuit %0d running state after misinserted cells: SYNC %0d, expected SC %0d, expected %0d", circuit,
                    value[4], value[3:1], 3'(rx_next_m[circuit])));
  endtask

  // Queues the circuit's next cell so that the source starts it on an aligned UTOPIA edge,
  // and sends an indirect command that reaches the receive path about `aim` core cycles after
  // the cell's first cycle in reassembly. The cell is published 54 UTOPIA clocks after the
  // edge on which it starts, and reassembly sees it four core cycles later. The command
  // reaches the SRAM's arbiter about seven cycles after the frame's last SCLK edge.
  task automatic seq_timed_command(input int circuit, input int aim, input bit [15:0] command);
    real edge_time;
    real handled;
    real frame_start;
    in_item_t item;
    wait_queue_empty();
    source.enabled = 0;
    edge_time = aligned_utopia_edge($realtime + 4000.0);
    handled = edge_time + 54.0 * 40.0 + 4.0 * core_period_ns;
    frame_start = handled + real'(aim - 7) * core_period_ns - 2350.0;
    fork
      begin
        #(frame_start - $realtime);
        reg_write(REG_IND_CMD, command);
      end
      begin
        // cells that other cases queued meanwhile wait behind this one
        #(edge_time - 39.0 - $realtime);
        seq_cell(circuit, 0);
        item = in_queue.pop_back();
        in_queue.push_front(item);
        source.enabled = 1;
      end
    join
  endtask

  // SPI access to words 2c and 2c + 1 while reassembly handles a cell of circuit c. A read
  // returns the word as the cell writes it back. A write of word 2c with another VPI lands
  // after the write-back, whether it is issued in the middle of the cell or just after, so
  // that cell is taken in SYNC and only the next one is discarded. With the VPI back the
  // circuit goes on with one lost cell.
  task automatic ctx_spi_during_cell(input int circuit);
    bit [15:0] part;
    bit [63:0] other_vpi;
    bit [2:0] expected_sc;
    int aims [2];
    aims = '{8, 17};
    while (!seq_ahead_read) wait_us(2.0);
    spi_claim();

    ind_address(MEM_RXCTX, 2 * circuit + 1);
    expected_sc = 3'(rx_next_m[circuit] + 1);
    seq_timed_command(circuit, 8, 16'h0001);
    ind_wait();
    reg_read(REG_IND_DATA0 + 7'd1, part);
    check(part[4] && part[3:1] == expected_sc,
          $sformatf("circuit %0d running state read during its cell: SYNC %0d, expected SC %0d, expected %0d after the cell",
                    circuit, part[4], part[3:1], expected_sc));
    ind_known = 0;

    other_vpi = rx_context(circuit) ^ (64'h1 << 51);
    /* verilator unroll_disable */
    foreach (aims[trial]) begin
      ind_data(MEM_RXCTX, other_vpi);
      ind_address(MEM_RXCTX, 2 * circuit);
      expected_sc = 3'(rx_next_m[circuit] + 1);
      seq_timed_command(circuit, aims[trial], 16'h0002);
      ind_wait();
      seq_foreign(circuit, int'(rx_next_m[circuit] % 8), 0);
      wait_queue_empty();
      ind_read_part(MEM_RXCTX, 2 * circuit + 1, 1, part);
      check(part[4] && part[3:1] == expected_sc,
            $sformatf("circuit %0d after a context write %0d cycles into a cell: SYNC %0d, expected SC %0d, expected %0d",
                      circuit, aims[trial], part[4], part[3:1], expected_sc));
      ind_write(MEM_RXCTX, 2 * circuit, rx_context(circuit));
      seq_cell(circuit, 1);
      seq_cell(circuit, 0);
    end
    spi_release();
  endtask

  // No line has reached its first local SRTS sample, so no residue may move a word.
  task automatic seq_words_nominal();
    real word;
    int rises;
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      word = tx_word(line, seq_release + 20000.0, $realtime - 2000.0, rises);
      check(rises > 500 && magnitude(word - real'(FREQ_E1)) < 0.0002 * real'(FREQ_E1),
            $sformatf("line %0d NCO word %0.0f over %0d rises before its first local SRTS sample, expected %0.0f", line,
                      word, rises, real'(FREQ_E1)));
    end
  endtask

  task automatic test_sequence();
    int circuit;

    // Line edges keep their own phases here, so that the bytes of the eight lines reach the
    // segmentation sequencer at varying distances from one another.
    lines_on_core_edges = 0;

    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      line_setup(line, 1, 0, SEQ_LINE_DELAY, 0.0);
      line_loop[line] = 1;
      line_ref[line] = seq_circuit(line);
      circuit_setup(seq_circuit(line), line, '0, 1, 1);
    end
    chip_reset();
    irq_watch = 1;
    clocks_slow(CONFIGURE_SCALE);
    configure(8'hFF, '0);
    reg_write(REG_CR_GAIN, LINES_GAIN);
    clocks_nominal();

    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) rx_rts_send[seq_circuit(line)] = 4'(9 + line);

    // ctx_cells_back_to_back: the first cells in pairs of one circuit, the pairs of every
    // circuit back to back, with indirect reads of the receive contexts waiting on them
    /* verilator unroll_disable */
    foreach (circ_used[c]) if (circ_used[c]) expect_restart(c);
    seq_loss_1_to_4(seq_circuit(0));
    /* verilator unroll_disable */
    for (int index = 0; index < 14; index++) seq_cell(seq_circuit(1 + index / 2), 0);
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) seq_cell(seq_circuit(1), 0);
    start_traffic(8'hFF);
    ctrl_write(16'h0000);
    seq_release = release_early;

    fork
      begin
        int waiting;
        bit [63:0] expected;
        bit [15:0] value;
        waiting = 0;
        spi_claim();
        /* verilator unroll_disable */
        for (int line = 1; line < 5; line++) begin
          expected = rx_context(seq_circuit(line));
          ind_read_part(MEM_RXCTX, 2 * seq_circuit(line), 3, value);
          check(value == expected[63:48],
                $sformatf("receive context of circuit %0d read during the first cells: bits 63:48 %04x, expected %04x",
                          seq_circuit(line), value, expected[63:48]));
          reg_read(REG_IND_DATA0 + 7'd2, value);
          check(value == expected[47:32],
                $sformatf("receive context of circuit %0d read during the first cells: bits 47:32 %04x, expected %04x",
                          seq_circuit(line), value, expected[47:32]));
          if (in_queue.size() > 0) waiting++;
        end
        spi_release();
        check(waiting >= 2, $sformatf("testbench timing: only %0d context reads met a queue of cells", waiting));
        seq_reads_done = 1;
        seq_loss_1_to_4_buffer(seq_circuit(0));
      end
      begin
        seq_wait_restarts(seq_circuit(1), 1);
        seq_loss_5_and_6(seq_circuit(1));
      end
      begin
        seq_loss_7(seq_circuit(2));
        seq_residue_copies(seq_circuit(2), 5);
      end
      seq_loss_5_gap_2(seq_circuit(3));
      begin
        seq_loss_8(seq_circuit(4));
        ctx_spi_during_cell(seq_circuit(4));
      end
      seq_misinserted_in_place(seq_circuit(5));
      begin
        seq_wait_restarts(seq_circuit(6), 1);
        seq_misinserted_ahead(seq_circuit(6));
      end
      begin
        seq_misinserted_behind(seq_circuit(7));
        seq_misinserted_apart(seq_circuit(7));
        seq_buffer_joins(seq_circuit(7));
      end
    join
    wait_queue_empty();
    seq_words_nominal();
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      circuit = seq_circuit(line);
      while ((sink.circuit_cells[circuit] < 3 || sb_rts_zeros[circuit] < 1) && $realtime < seq_release + 1.3e6) wait_us(2.0);
    end
    ctrl_write(16'h0003);
    clocks_slow(8.0);

    expected_count[CNT_RX_CELLS] = seq_accepted;
    expect_counters("sequence", (1 << CNT_RX_CELLS) | (1 << CNT_LOST) | (1 << CNT_MISINSERTED) | (1 << CNT_OAM) |
                    (1 << CNT_HDR_ERROR) | (1 << CNT_POINTER) | (1 << CNT_UNDERRUN) | (1 << CNT_OVERFLOW) |
                    (1 << CNT_TX_OVERRUN) | (1 << CNT_IN_DROP));
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      circuit = seq_circuit(line);
      check(sink.circuit_cells[circuit] >= 3 && sb_rts_zeros[circuit] >= 1,
            $sformatf("circuit %0d sent %0d cells, %0d of them with the residue bits of the first cycle checked", circuit,
                      sink.circuit_cells[circuit], sb_rts_zeros[circuit]));
      require_playout(circuit, 100);
    end
    check(pc_syncs[seq_circuit(7)] == 1 && pc_delay_checked[seq_circuit(7)] == 1,
          $sformatf("circuit %0d found its stream %0d times among misinserted cells, expected once", seq_circuit(7),
                    pc_syncs[seq_circuit(7)]));
    check(pc_delay_checked[seq_circuit(1)] == 3 && pc_delay_checked[seq_circuit(6)] == 3,
          $sformatf("circuits %0d and %0d restarted %0d and %0d times, expected twice each", seq_circuit(1), seq_circuit(6),
                    pc_delay_checked[seq_circuit(1)] - 1, pc_delay_checked[seq_circuit(6)] - 1));
  endtask

  // repairs: the cases that release 1.1 got wrong, each checked at the pins and in the
  // registers, and the receive cell time of the restart transient. The restart burst runs
  // alone on all eight lines. The other cases then run side by side on lines 0 to 5 and 7,
  // placed in time so that the counters, which every line shares, can be read between them.
  // The full buffer and full window circuits count nothing between their first cells and the
  // end of their data, which takes 153 frames.

  localparam int RP_FULL = 10;     // full buffer: line 0, slot 31, LINE_DELAY 10
  localparam int RP_EDGE = 11;     // full window: line 1, slot 31, LINE_DELAY 83, then 82
  localparam int RP_MEET = 12;     // underrun race: line 2, unstructured, LINE_DELAY 60
  localparam int RP_FIRST = 13;    // early HUNT: line 3, slots 1 to 16, LINE_DELAY 8
  localparam int RP_AGAIN = 6;     // circuit enabled again: line 4, unstructured, LINE_DELAY 300
  localparam int RP_PAST = 15;     // line enabled again: line 5, slots 2 to 13, LINE_DELAY 2
  localparam int RP_SEND = 16;     // UTOPIA_RESET: line 7, slots 1 to 31, transmit only
  localparam int RP_BURST = 112;   // restart burst: circuits 112 to 119 on lines 0 to 7

  localparam bit [NUM_COUNTERS-1:0] RP_COUNTERS =
    (1 << CNT_RX_CELLS) | (1 << CNT_LOST) | (1 << CNT_MISINSERTED) | (1 << CNT_OAM) | (1 << CNT_HDR_ERROR) |
    (1 << CNT_POINTER) | (1 << CNT_UNDERRUN) | (1 << CNT_OVERFLOW) | (1 << CNT_IN_DROP);

  longint   rp_base [8];            // line_tx_clk rise at which each line last started
  bit [7:0] rp_stream [128][192];   // bytes each circuit must play, in order
  int       rp_stream_len [128];

  // line timing at the far end

  function automatic real rp_rise(int line, longint index);
    longint last;
    last = tx_rises[line] - 1;
    if (index <= last && index > last - 4096) return tx_rise_time[line][index % 4096];
    return tx_rise_time[line][last % 4096] + real'(index - last) * nco_period(line);
  endfunction

  // the middle of slot `slot` of E1 frame `frame`, frames counted from the line's start
  function automatic real rp_slot_time(int line, longint frame, int slot);
    return rp_rise(line, rp_base[line] + 9 + 256 * frame + 8 * slot) + 3.5 * nco_period(line);
  endfunction

  // The request for byte k of an unstructured line is taken as one core cycle after the fall
  // of line_tx_clk that puts out the first bit of byte k - 1. The serializer may load a byte
  // a bit earlier than that, and the sweep of the underrun race covers the difference.
  function automatic real rp_request_time(int line, longint k);
    return rp_rise(line, rp_base[line] + 1 + 8 * k) - 0.5 * nco_period(line) + core_period_ns;
  endfunction

  // bytes an unstructured line has asked for by a time, which is its read position
  function automatic longint rp_read_position(int line, real at);
    return longint'($floor((at - rp_request_time(line, 0)) / (8.0 * nco_period(line)))) + 1;
  endfunction

  function automatic bit [7:0] rp_byte(int line, longint k);
    bit [7:0] value;
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value[7 - bit_index] = tx_rise_data[line][(rp_base[line] + 9 + 8 * k + bit_index) % 4096];
    return value;
  endfunction

  task automatic rp_wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // Cell-in and cell-out starts that fall inside an SPI frame of the run. They are made by
  // processes of their own, since Verilator fails to build a fork in the run's process.
  real  rp_source_at = 0.0;
  real  rp_sink_at = 0.0;
  event rp_source_due;
  event rp_sink_due;

  initial forever begin
    @(rp_source_due);
    rp_wait_until(rp_source_at);
    source.enabled = 1;
  end

  initial forever begin
    @(rp_sink_due);
    rp_wait_until(rp_sink_at);
    sink.enabled = 1;
  end

  task automatic rp_wait_started(input int line);
    while (tx_rises[line] <= rp_base[line] + 1) wait_us(0.5);
  endtask

  task automatic rp_wait_slot(input int line, input longint frame, input int slot);
    rp_wait_started(line);
    rp_wait_until(rp_slot_time(line, frame, slot));
  endtask

  task automatic rp_wait_byte(input int line, input longint k);
    rp_wait_started(line);
    rp_wait_until(rp_rise(line, rp_base[line] + 16 + 8 * k) + 1.0);
    while (tx_rises[line] <= rp_base[line] + 16 + 8 * k) wait_us(0.5);
  endtask

  task automatic rp_wait_logged(input int line, input longint frame);
    while (!(tx_aligned[line] && tx_frames[line] > frame)) wait_us(10.0);
  endtask

  // The far end starts counting the line's rises and frames afresh. Called while the line
  // is disabled, so that no rise falls between this and the enable.
  task automatic rp_line_restart(input int line);
    line_restart(line);
    tx_frames[line] = 0;
    log_clear(line);
    rp_base[line] = tx_rises[line];
  endtask

  task automatic rp_line_disable(input int line);
    reg_write(REG_LINE_CFG + 7'(line), line_cfg(line) & 16'hFFFE);
  endtask

  // cells

  function automatic cell_t rp_cell(int circuit, int sc);
    cell_t cell_data;
    bit p_format;
    p_format = circ_struct[circuit] && sc % 8 == 0;
    cell_data = cell_header(circ_vpi[circuit], circ_vci[circuit], 3'b000);
    cell_data[5] = sar_header(p_format, 3'(sc));
    if (p_format) cell_data[6] = pointer_byte(0);
    /* verilator unroll_disable */
    for (int index = p_format ? 7 : 6; index < 53; index++) cell_data[index] = 8'($urandom_range(0, 254));
    return scramble_ignored(cell_data);
  endfunction

  function automatic int rp_first(int circuit, cell_t cell_data);
    return (circ_struct[circuit] && cell_data[5][6:4] == 3'd0) ? 7 : 6;
  endfunction

  function automatic void rp_stream_add(int circuit, cell_t cell_data);
    /* verilator unroll_disable */
    for (int index = rp_first(circuit, cell_data); index < 53; index++) begin
      rp_stream[circuit][rp_stream_len[circuit]] = cell_data[index];
      rp_stream_len[circuit]++;
    end
  endfunction

  // Queues a cell so that reassembly takes it up at `handled`: cell-in starts it on the
  // UTOPIA edge 54 clocks and four core cycles earlier. Returns the time aimed at.
  task automatic rp_send_at(input real handled, input int circuit, input cell_t cell_data, output real aimed);
    real edge_time;
    edge_time = utopia_edge_after(handled - 54.0 * 40.0 - 4.0 * core_period_ns - 20.0);
    aimed = edge_time + 54.0 * 40.0 + 4.0 * core_period_ns;
    check(edge_time - 39.0 > $realtime,
          $sformatf("testbench timing: a cell of circuit %0d due at %0.3f us would have to start on cell-in at %0.3f us",
                    circuit, handled / 1000.0, edge_time / 1000.0));
    rp_wait_until(edge_time - 39.0);
    check(source.index < 0 && in_queue.size() == 0,
          $sformatf("testbench timing: cell-in is busy when a cell of circuit %0d is due to start", circuit));
    queue_cell(cell_data, circuit, 0, KIND_OTHER);
  endtask

  // what the far end saw

  // Compares the circuit's slots in logged frames `first` to `last` with its stream, whose
  // first byte belongs at the lowest slot of frame `start`. Every other byte must be FF.
  task automatic rp_check_frames(input string what, input int circuit, input longint first, input longint last,
                                 input longint start);
    int line;
    int bad;
    longint position;
    bit [7:0] expected;
    bit [7:0] seen;
    string first_bad;
    line = circ_line[circuit];
    rp_wait_logged(line, last);
    bad = 0;
    first_bad = "";
    /* verilator unroll_disable */
    for (longint frame = first; frame <= last; frame++) begin
      if (log_frame[line][frame % LOG_FRAMES] != frame) begin
        if (bad == 0) first_bad = $sformatf("frame %0d was not seen", frame);
        bad++;
        continue;
      end
      /* verilator unroll_disable */
      for (int slot = 0; slot < 32; slot++) begin
        if (slot_circuit[line][slot] != circuit) continue;
        position = (frame - start) * circ_slots[circuit] + slot_rank[line][slot];
        expected = (position >= 0 && position < rp_stream_len[circuit]) ? rp_stream[circuit][position] : 8'hFF;
        seen = log_byte[line][frame % LOG_FRAMES][slot];
        if (seen == expected) continue;
        if (bad == 0)
          first_bad = $sformatf("frame %0d slot %0d sends %02x, expected %s", frame, slot, seen,
                                (position >= 0 && position < rp_stream_len[circuit]) ?
                                $sformatf("%02x (byte %0d of its cells)", expected, position) : "FF");
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d wrong bytes of circuit %0d on line %0d in frames %0d to %0d; the first: %s", what,
                              bad, circuit, line, first, last, first_bad));
  endtask

  // Bytes k to k + count - 1 of an unstructured line against a cell's payload.
  function automatic void rp_check_bytes(string what, int line, longint k, cell_t cell_data, int count);
    int bad;
    string first_bad;
    bad = 0;
    first_bad = "";
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      if (rp_byte(line, k + index) == cell_data[6 + index]) continue;
      if (bad == 0)
        first_bad = $sformatf("byte %0d is %02x, expected %02x", index, rp_byte(line, k + index), cell_data[6 + index]);
      bad++;
    end
    check(bad == 0, $sformatf("%s: %0d of %0d payload bytes played from line byte %0d are wrong; the first: %s", what,
                              bad, count, k, first_bad));
  endfunction

  function automatic int rp_ones_missing(int line, longint first, longint last);
    int missing;
    missing = 0;
    /* verilator unroll_disable */
    for (longint k = first; k <= last; k++) if (rp_byte(line, k) != 8'hFF) missing++;
    return missing;
  endfunction

  task automatic rp_fill_expect(input int line, input int low, input int high, input string what);
    bit [15:0] value;
    reg_read(REG_LINE_FILL + 7'(line), value);
    check(int'(value[11:0]) >= low && int'(value[11:0]) <= high,
          $sformatf("%s: LINE_FILL[%0d] reads %0d, expected %0d%s", what, line, value[11:0], low,
                    (high != low) ? $sformatf(" or %0d", high) : ""));
  endtask

  // The frame of WRITE less the frame being played: the lookup of slot 31 in frame f - 1 is
  // the last one before slot 10 of frame f, and it may count F as f - 1 or, between frames, f.
  task automatic rp_full_fill(input int line, input longint frame, input longint write_frame, input string what);
    longint at;
    rp_wait_started(line);
    at = frame;
    while (rp_slot_time(line, at, 10) < $realtime + 100.0) at++;
    rp_wait_until(rp_slot_time(line, at, 10));
    rp_fill_expect(line, int'(write_frame - at), int'(write_frame - at + 1), what);
  endtask

  // A counter read between events must not start late, or it would count the next one.
  task automatic rp_wait_checkpoint(input int line, input longint frame, input int slot);
    rp_wait_started(line);
    check(rp_slot_time(line, frame, slot) > $realtime,
          $sformatf("testbench timing: the counters due at slot %0d of line %0d's frame %0d are read late", slot, line,
                    frame));
    rp_wait_until(rp_slot_time(line, frame, slot));
  endtask

  // restart burst

  task automatic rp_burst();
    bit [15:0] value;
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      line_setup(line, 1, 1, 120, 0.0);
      circuit_setup(RP_BURST + line, line, 32'hFFFF_FFFE, 0, 1);
      circ_play[RP_BURST + line] = 0;
    end
    chip_reset();
    irq_watch = 1;
    clocks_slow(CONFIGURE_SCALE);
    configure(8'hFF, '0);
    clocks_nominal();

    // HUNT cells of all eight circuits, then a second cell of each
    /* verilator unroll_disable */
    for (int sc = 0; sc < 2; sc++) begin
      /* verilator unroll_disable */
      for (int line = 0; line < 8; line++) queue_cell(rp_cell(RP_BURST + line, sc), RP_BURST + line, 0, KIND_OTHER);
    end
    expected_count[CNT_RX_CELLS] = 16;
    start_traffic(8'h00);
    source.clear_measure();
    ctrl_write(16'h0000);
    wait_queue_empty();
    wait_us(10.0);
    source.measure = 0;

    reg_read(REG_STAT_RX, value);
    note($sformatf("restart burst (checked, a documented exception): 16 cells for eight 31-slot circuits at LINE_DELAY 120: STAT_RX_CELL_CYCLES_MAX %0d, %0d of 15 cells waited for ClAv, at most %0d clocks a cell",
                   value, source.gap_slow, source.gap_max));
    check(value == 16'd255,
          $sformatf("restart burst: STAT_RX_CELL_CYCLES_MAX reads %0d after the restart burst, expected 255 (saturated)", value));
    check(source.gap_count == 15, $sformatf("restart burst: %0d cell starts measured, expected 15", source.gap_count));
    expect_counters("restart burst, every cell of the burst accepted", RP_COUNTERS);
  endtask

  // underrun race: a cell meets the request for the circuit's write position

  longint rp_meet_offset;   // jitter buffer byte of line byte 0
  longint rp_meet_write;    // line byte at WRITE
  longint rp_meet_prev;     // first line byte of the last cell written
  cell_t  rp_meet_cell;
  int     rp_meet_sc;
  string  rp_meet_text;

  function automatic longint rp_unwrap(longint near, longint value);
    longint step;
    step = ((value - near) % 4096 + 4096) % 4096;
    if (step >= 2048) step -= 4096;
    return near + step;
  endfunction

  task automatic rp_meet_state(output bit [11:0] write_field);
    bit [15:0] value;
    ind_read_part(MEM_RXCTX, 2 * RP_MEET + 1, 0, value);
    write_field = value[11:0];
  endtask

  // A HUNT cell, written at the read position plus LINE_DELAY. The first one also ties the
  // buffer's byte numbers to the line's.
  task automatic rp_meet_hunt(input bit calibrate);
    real handled;
    real aimed;
    longint k;
    longint predicted;
    longint found;
    bit [11:0] write_field;
    cell_t cell_data;

    k = rp_read_position(2, $realtime + 4000.0) + 1;
    handled = rp_request_time(2, k) + 4.0 * nco_period(2);
    cell_data = rp_cell(RP_MEET, rp_meet_sc);
    rp_send_at(handled, RP_MEET, cell_data, aimed);
    expected_count[CNT_RX_CELLS]++;
    rp_meet_sc++;
    rp_wait_until(aimed + 1000.0);
    rp_meet_state(write_field);
    predicted = rp_read_position(2, aimed) + line_delay[2];
    if (calibrate) begin
      rp_wait_byte(2, predicted + 6);
      found = -1;
      /* verilator unroll_disable */
      for (longint start = predicted - 2; start <= predicted + 2; start++)
        if (rp_byte(2, start) == cell_data[6] && rp_byte(2, start + 1) == cell_data[7] &&
            rp_byte(2, start + 2) == cell_data[8] && rp_byte(2, start + 3) == cell_data[9]) found = start;
      check(found >= 0, $sformatf("underrun race: the HUNT cell did not start within two bytes of line byte %0d (read position plus LINE_DELAY)",
                                  predicted));
      if (found < 0) found = predicted;
      rp_meet_offset = ((longint'(write_field) - 47 - found) % 4096 + 4096) % 4096;
      rp_meet_prev = found;
    end else begin
      rp_meet_prev = rp_unwrap(predicted, longint'(write_field) - 47 - rp_meet_offset);
      check(rp_meet_prev >= predicted - 2 && rp_meet_prev <= predicted + 2,
            $sformatf("underrun race: HUNT cell written from line byte %0d, expected %0d (read position plus LINE_DELAY)",
                      rp_meet_prev, predicted));
    end
    rp_meet_write = rp_meet_prev + 47;
    rp_meet_cell = cell_data;
  endtask

  // One attempt: the circuit's next cell is taken up `offset` ns after the line asks for the
  // byte at WRITE. It is written at WRITE and plays on, is written and then lost to the
  // underrun, or comes after the underrun and starts the circuit afresh. Returns 0, 1 or 2
  // for these, and 3 for anything else.
  task automatic rp_meet_attempt(input real offset, output int outcome);
    real request;
    real aimed;
    longint write_byte;
    longint fresh;
    bit [11:0] write_field;
    bit [7:0] seen [2];
    cell_t cell_data;
    string outcome_text [4];

    outcome_text = '{"played on", "written, then the underrun restarted the circuit", "taken as a HUNT cell", "lost"};
    request = rp_request_time(2, rp_meet_write);
    cell_data = rp_cell(RP_MEET, rp_meet_sc);
    rp_send_at(request + offset, RP_MEET, cell_data, aimed);
    expected_count[CNT_RX_CELLS]++;
    rp_wait_until(aimed + 1000.0);
    rp_meet_state(write_field);
    write_byte = rp_unwrap(rp_meet_write, longint'(write_field) - rp_meet_offset);
    rp_wait_byte(2, rp_meet_write + 1);
    rp_check_bytes("underrun race, the cell before", 2, rp_meet_prev, rp_meet_cell, int'(rp_meet_write - rp_meet_prev));
    seen[0] = rp_byte(2, rp_meet_write);
    seen[1] = rp_byte(2, rp_meet_write + 1);
    fresh = rp_read_position(2, aimed) + line_delay[2];

    if (write_byte == rp_meet_write + 47 && seen[0] == cell_data[6] && seen[1] == cell_data[7]) outcome = 0;
    else if (write_byte == rp_meet_write + 47 && seen[0] == 8'hFF && seen[1] == 8'hFF) outcome = 1;
    else if (seen[0] == 8'hFF && seen[1] == 8'hFF && write_byte - 47 >= fresh - 2 && write_byte - 47 <= fresh + 2) outcome = 2;
    else outcome = 3;
    check(outcome != 3,
          $sformatf("underrun race, cell %0.0f ns from the request of line byte %0d: WRITE is line byte %0d and the line sends %02x %02x from there; expected the cell there and played, FF with WRITE %0d, or FF with WRITE about %0d",
                    aimed - request, rp_meet_write, write_byte, seen[0], seen[1], rp_meet_write + 47, fresh + 47));
    if (outcome == 1 || outcome == 2) expected_count[CNT_UNDERRUN]++;
    expect_counters($sformatf("underrun race, cell %0.0f ns from the request of the write position", aimed - request), RP_COUNTERS);
    rp_meet_text = {rp_meet_text, $sformatf(" %0.0f:%0d", aimed - request, outcome)};
    if (sb_trace) note($sformatf("underrun race: cell %0.0f ns from the request of line byte %0d %s", aimed - request,
                                 rp_meet_write, outcome_text[outcome]));

    rp_meet_sc++;
    if (outcome == 0 || outcome == 2) begin
      rp_meet_prev = write_byte - 47;
      rp_meet_write = write_byte;
      rp_meet_cell = cell_data;
    end else begin
      rp_meet_hunt(0);
    end
  endtask

  task automatic rp_meet_sweep();
    real coarse [9];
    real last_on;
    real first_off;
    real offset;
    real limit;
    int outcome;
    int attempts;
    int outcomes [4];

    coarse = '{-4000.0, -2000.0, -1000.0, -600.0, -300.0, 0.0, 600.0, 2000.0, 4000.0};
    outcomes = '{0, 0, 0, 0};
    rp_meet_sc = 0;
    rp_meet_text = "";
    limit = rp_slot_time(1, 100, 0);
    rp_meet_hunt(1);

    // coarse offsets, then 40 ns steps across the change from playing on to the underrun
    last_on = -1.0e9;
    first_off = 1.0e9;
    attempts = 0;
    /* verilator unroll_disable */
    foreach (coarse[index]) begin
      rp_meet_attempt(coarse[index], outcome);
      outcomes[outcome]++;
      attempts++;
      if (outcome == 0 && coarse[index] > last_on) last_on = coarse[index];
      if (outcome != 0 && coarse[index] < first_off) first_off = coarse[index];
    end
    if (last_on < -1.0e8 || first_off > 1.0e8 || first_off < last_on) begin
      check(0, $sformatf("underrun race: the coarse offsets do not show one change from playing on to the underrun (%s)",
                         rp_meet_text));
      last_on = -640.0;
      first_off = 480.0;
    end
    offset = last_on + 40.0;
    /* verilator unroll_disable */
    while (offset <= first_off + 80.0 && rp_request_time(2, rp_meet_write) < limit) begin
      rp_meet_attempt(offset, outcome);
      outcomes[outcome]++;
      attempts++;
      offset += 40.0;
    end
    check(offset > first_off + 80.0, $sformatf("testbench timing: the underrun race sweep ran out of time at %0.0f ns", offset));

    // the last cell plays out
    rp_wait_byte(2, rp_meet_write + 1);
    rp_check_bytes("underrun race, the last cell", 2, rp_meet_prev, rp_meet_cell, int'(rp_meet_write - rp_meet_prev));
    expected_count[CNT_UNDERRUN]++;
    wait_us(10.0);
    expect_counters("underrun race, after the last cell", RP_COUNTERS);
    note($sformatf("underrun race (checked): %0d cells swept from %0.0f to %0.0f ns around the request of the write position, CNT_OVERFLOW 0 after each: %0d played on, %0d written then restarted, %0d taken as HUNT cells, %0d lost",
                   attempts, coarse[0], offset - 40.0, outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
    note($sformatf("underrun race outcomes by offset in ns:%s", rp_meet_text));
  endtask

  // UTOPIA outputs under CTRL.UTOPIA_RESET

  bit    utopia_watch = 0;
  int    utopia_changes = 0;
  int    utopia_off_edge = 0;
  string utopia_first_off = "";

  always @(utp_in_clav or utp_out_clav or utp_out_soc or utp_out_data) begin
    if (utopia_watch) begin
      utopia_changes++;
      if ($realtime != utopia_rise_at) begin
        if (utopia_off_edge == 0)
          utopia_first_off = $sformatf("at %0.3f ns, %0.3f ns after a utopia_clk rise, to in ClAv %b, out ClAv %b, SOC %b, data %02x",
                                       $realtime, $realtime - utopia_rise_at, utp_in_clav, utp_out_clav, utp_out_soc,
                                       utp_out_data);
        utopia_off_edge++;
      end
    end
  end

  task automatic rp_utopia_reset();
    real edge_time;
    real start;
    real deadline;
    int cells;
    int got;
    int in_cells;
    int changes;
    int failed;

    line_run[7] = 1;
    rp_line_restart(7);
    reg_write(REG_LINE_CFG + 7'd7, line_cfg(7));
    sb_skip_ok = 1;
    sink.enabled = 1;
    cells = sink.cells;
    deadline = $realtime + 1.0e6;
    while (sink.cells == cells && $realtime < deadline) wait_us(5.0);
    check(sink.cells > cells, "UTOPIA_RESET: line 7's circuit sent no cell");

    in_cells = 0;
    failed = 0;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 8; attempt++) begin
      // a cell waits on cell-out, and the ATM layer starts reading it during the write frame
      sink.enabled = 0;
      deadline = $realtime + 400000.0;
      while (!(utp_out_clav && !sink.in_cell) && $realtime < deadline) @(posedge utopia_clk);
      edge_time = utopia_edge_after($realtime + 3000.0);
      start = edge_time + 5.0 * real'(attempt) - 2350.0;
      sink.stop_at = 40;
      utopia_changes = 0;
      utopia_off_edge = 0;
      utopia_watch = 1;
      rp_sink_at = start + 1300.0;
      ->rp_sink_due;
      rp_wait_until(start);
      ctrl_write(16'h0002);
      wait_us(0.3);
      got = sink.got;
      if (sink.in_cell && got > 0 && got < 40) in_cells++;
      hold_low(1, 0.5, "UTOPIA_RESET in step with utopia_clk");
      hold_low(0, 0.5, "UTOPIA_RESET in step with utopia_clk");
      sink.abandon();
      sink.stop_at = 0;
      sink.enabled = 0;
      changes = utopia_changes;
      ctrl_write(16'h0000);
      expect_clav(1, 1, 1, 200, "after UTOPIA_RESET");
      utopia_watch = 0;
      check(changes > 0, $sformatf("no UTOPIA output changed after UTOPIA_RESET was written (attempt %0d)", attempt));
      check(utopia_off_edge == 0,
            $sformatf("UTOPIA_RESET with the last SCLK edge %0.0f ns after a utopia_clk rise: %0d output changes between utopia_clk edges; the first %s",
                      5.0 * real'(attempt), utopia_off_edge, utopia_first_off));
      if (utopia_off_edge != 0) failed++;
    end

    // The ports work again: a cell in, a cell out. The resets may have dropped a whole
    // cycle of sequence counts, so the scoreboard finds the next cell in the line data afresh.
    sb_started[RP_SEND] = 0;
    sb_first_sc0 = 0;
    queue_cell(other_cell(circ_vpi[RP_SEND] ^ 8'h80, circ_vci[RP_SEND], 3'b000, sar_header(0, 3'd0)), RP_SEND, 0,
               KIND_OTHER);
    expected_count[CNT_MISINSERTED]++;
    cells = sink.cells;
    sink.enabled = 1;
    deadline = $realtime + 400000.0;
    while (sink.cells == cells && $realtime < deadline) wait_us(5.0);
    check(sink.cells > cells, "no cell-out cell after the last UTOPIA_RESET");
    sb_first_sc0 = 1;
    wait_queue_empty();
    note($sformatf("UTOPIA_RESET (checked): written 8 times, the last SCLK edge 0 to 35 ns after a utopia_clk rise and %0d times with a cell-out cell in transfer, changes the UTOPIA outputs only at utopia_clk rises (%0d times it did not); then a cell passes each way",
                   in_cells, failed));
    check(in_cells >= 4, $sformatf("testbench timing: only %0d of the 8 resets met a cell-out cell in transfer", in_cells));
    lines_stop(8'h80);
    sb_skip_ok = 0;
  endtask

  // phase B

  task automatic rp_main();
    real released;
    real first_end;
    real aimed;
    real again_aimed;
    real enable_aimed;
    real disabled_at;
    real off_at;
    real on_at;
    real start;
    longint predicted;
    longint found;
    longint quiet_from;
    longint quiet_to;
    int cells;
    int missing;
    bit [15:0] value;
    cell_t full_cells [3];
    cell_t cell_data;
    cell_t again_cells [8];
    bit [63:0] context_word;

    clear_config();
    line_setup(0, 1, 1, 10, 0.0);
    line_setup(1, 1, 1, 83, 0.0);
    line_setup(2, 1, 0, 60, 0.0);
    line_setup(3, 1, 1, 8, 0.0);
    line_setup(4, 1, 0, 300, 0.0);
    line_setup(5, 1, 1, 2, 0.0);
    line_setup(7, 1, 1, 64, 0.0);
    circuit_setup(RP_FULL, 0, 32'h8000_0000, 0, 1);
    circuit_setup(RP_EDGE, 1, 32'h8000_0000, 0, 1);
    circuit_setup(RP_MEET, 2, '0, 0, 1);
    circuit_setup(RP_FIRST, 3, 32'h0001_FFFE, 0, 1);
    circuit_setup(RP_AGAIN, 4, '0, 0, 1);
    circuit_setup(RP_PAST, 5, 32'h0000_3FFC, 0, 1);
    circuit_setup(RP_SEND, 7, 32'hFFFF_FFFE, 1, 0);
    line_ref[0] = RP_FULL;
    line_ref[1] = RP_EDGE;
    line_ref[3] = RP_FIRST;
    line_ref[5] = RP_PAST;
    /* verilator unroll_disable */
    foreach (circ_used[c]) begin
      circ_play[c] = 0;
      rp_stream_len[c] = 0;
    end

    // The BIST leaves the jitter buffers of lines 3 and 5 all zeros, so that a byte played
    // from a frame nobody wrote shows as 00.
    chip_reset();
    irq_watch = 1;
    clocks_slow(CONFIGURE_SCALE);
    bist_queue.push_back(3);
    bist_queue.push_back(5);
    configure(8'hBF, '0);
    bist_service(1);
    check(bist_passed == 2, $sformatf("only %0d of 2 jitter buffer BIST runs passed", bist_passed));
    reg_write(REG_LINE_CFG + 7'd7, 16'h0000);
    clocks_nominal();
    /* verilator unroll_disable */
    for (int line = 0; line < 8; line++) begin
      log_on[line] = 1;
      log_clear(line);
      rp_base[line] = 0;
    end

    // early HUNT: the HUNT cell is on cell-in when the release comes
    cell_data = rp_cell(RP_FIRST, 0);
    rp_stream_add(RP_FIRST, cell_data);
    queue_cell(cell_data, RP_FIRST, 0, KIND_OTHER);
    expected_count[CNT_RX_CELLS]++;
    cells = source.cells;
    start_traffic(8'h00);
    ctrl_write(16'h0000);
    released = release_early;
    while (source.cells == cells) @(posedge utopia_clk);
    first_end = $realtime;
    note($sformatf("early HUNT: the HUNT cell ended on cell-in %0.0f to %0.0f core cycles after the release", 
                   (first_end - release_late) / core_period_ns, (first_end - released) / core_period_ns));

    // circuit enabled again: eight cells, played from the read position plus 300 bytes
    rp_wait_slot(0, 0, 20);
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) begin
      again_cells[m] = rp_cell(RP_AGAIN, m);
      if (m == 0) rp_send_at(rp_slot_time(0, 0, 21), RP_AGAIN, again_cells[m], again_aimed);
      else queue_cell(again_cells[m], RP_AGAIN, m, KIND_OTHER);
    end
    expected_count[CNT_RX_CELLS] += 8;

    // full window: at LINE_DELAY 83 the HUNT cell would reach the first unplayed position plus 128
    cell_data = rp_cell(RP_EDGE, 0);
    rp_send_at(rp_slot_time(1, 1, 4), RP_EDGE, cell_data, aimed);
    expected_count[CNT_OVERFLOW]++;
    rp_wait_checkpoint(0, 1, 20);
    expect_counters("early HUNT, circuit enabled again, and full window at LINE_DELAY 83 (one overflow)", RP_COUNTERS);
    reg_write(REG_LINE_DELAY + 7'd1, 16'd82);
    line_delay[1] = 82;

    // full buffer: SC 0 from frame 12, SC 1 behind it
    /* verilator unroll_disable */
    for (int sc = 0; sc < 3; sc++) begin
      full_cells[sc] = rp_cell(RP_FULL, sc);
      rp_stream_add(RP_FULL, full_cells[sc]);
    end
    rp_send_at(rp_slot_time(0, 2, 4), RP_FULL, full_cells[0], aimed);
    queue_cell(full_cells[1], RP_FULL, 1, KIND_OTHER);
    expected_count[CNT_RX_CELLS] += 2;

    // full window: at LINE_DELAY 82 the HUNT cell fills the window exactly
    cell_data = rp_cell(RP_EDGE, 0);
    rp_stream_add(RP_EDGE, cell_data);
    rp_send_at(rp_slot_time(1, 3, 4), RP_EDGE, cell_data, aimed);
    expected_count[CNT_RX_CELLS]++;
    rp_wait_checkpoint(0, 4, 10);
    expect_counters("full buffer's first cells, and full window at LINE_DELAY 82 past slot 31 of frame 3", RP_COUNTERS);

    // line enabled again: one HUNT cell, so WRITE is slot 12 of frame 10
    cell_data = rp_cell(RP_PAST, 0);
    rp_stream_add(RP_PAST, cell_data);
    rp_send_at(rp_slot_time(5, 5, 4), RP_PAST, cell_data, aimed);
    expected_count[CNT_RX_CELLS]++;
    rp_full_fill(1, 6, 3 + 128, "full window, just after it filled");

    // line enabled again: the line stops in slot 2 of frame 10 and starts again 20,000 core cycles later
    rp_wait_until(rp_slot_time(5, 10, 2) - 2350.0 - 4.0 * core_period_ns);
    rp_line_disable(5);
    disabled_at = spi.last_rise;
    rp_check_frames("line enabled again, before the disable", RP_PAST, 0, 9, 7);
    rp_stream_len[RP_PAST] = 0;
    rp_wait_until(disabled_at + 20000.0 * core_period_ns - 2350.0);
    rp_line_restart(5);
    reg_write(REG_LINE_CFG + 7'd5, line_cfg(5));
    expected_count[CNT_UNDERRUN]++;

    // early HUNT: its 46 bytes play in frames 8 to 10, then the line stops in frame 11
    rp_check_frames("early HUNT, after the release", RP_FIRST, 0, 10, 8);
    check(first_end < rp_rise(3, 9) - 0.5 * nco_period(3),
          "testbench timing: the early HUNT cell ended after line 3 began to send frame 0");
    expected_count[CNT_UNDERRUN]++;
    rp_wait_until(rp_slot_time(3, 11, 20) - 2350.0 - 4.0 * core_period_ns);
    rp_line_disable(3);
    wait_us(10.0);

    // early HUNT: a HUNT cell about 250 core cycles after the enable, before the line's first request
    cell_data = rp_cell(RP_FIRST, 0);
    rp_stream_len[RP_FIRST] = 0;
    rp_stream_add(RP_FIRST, cell_data);
    rp_line_restart(3);
    start = $realtime + 1000.0;
    rp_source_at = utopia_edge_after(start + 2350.0 + 250.0 * core_period_ns - 54.0 * 40.0 - 4.0 * core_period_ns - 20.0);
    enable_aimed = rp_source_at + 54.0 * 40.0 + 4.0 * core_period_ns;
    rp_source_at -= 39.0;
    check(source.index < 0 && in_queue.size() == 0, "testbench timing: cell-in is busy before the second early HUNT cell");
    source.enabled = 0;
    queue_cell(cell_data, RP_FIRST, 0, KIND_OTHER);
    ->rp_source_due;
    rp_wait_until(start);
    reg_write(REG_LINE_CFG + 7'd3, line_cfg(3));
    expected_count[CNT_RX_CELLS]++;
    check(enable_aimed - spi.last_rise > 60.0 * core_period_ns,
          "testbench timing: the second early HUNT cell came too soon after the enable");
    rp_wait_checkpoint(0, 12, 28);
    expect_counters("early HUNT and line enabled again, their circuits run dry, and the early HUNT cell after the enable", RP_COUNTERS);

    // circuit enabled again: the cells play from the read position plus LINE_DELAY
    predicted = rp_read_position(4, again_aimed) + line_delay[4];
    rp_wait_byte(4, predicted + 104);
    found = -1;
    /* verilator unroll_disable */
    for (longint start = predicted - 2; start <= predicted + 2; start++)
      if (rp_byte(4, start) == again_cells[0][6] && rp_byte(4, start + 1) == again_cells[0][7] &&
          rp_byte(4, start + 2) == again_cells[0][8] && rp_byte(4, start + 3) == again_cells[0][9]) found = start;
    check(found >= 0, $sformatf("circuit enabled again: the cells did not start within two bytes of line byte %0d (read position plus LINE_DELAY)",
                                predicted));
    if (found >= 0) begin
      /* verilator unroll_disable */
      for (int m = 0; m < 2; m++) rp_check_bytes("circuit enabled again, before RX_ENABLE 0", 4, found + 47 * m, again_cells[m], 47);
    end

    // circuit enabled again: RX_ENABLE 0, then a zero running state and RX_ENABLE 1
    context_word = rx_context(RP_AGAIN);
    context_word[63] = 1'b0;
    ind_data(MEM_RXCTX, context_word);
    ind_address(MEM_RXCTX, 2 * RP_AGAIN);
    reg_write(REG_IND_CMD, 16'h0002);
    off_at = spi.last_rise;
    ind_wait();
    rp_wait_until(off_at + 5000.0 * core_period_ns);
    ind_write(MEM_RXCTX, 2 * RP_AGAIN + 1, 64'h0);
    ind_data(MEM_RXCTX, rx_context(RP_AGAIN));
    ind_address(MEM_RXCTX, 2 * RP_AGAIN);
    reg_write(REG_IND_CMD, 16'h0002);
    on_at = spi.last_rise;
    ind_wait();
    quiet_from = rp_read_position(4, off_at + 256.0 * core_period_ns) + 1;
    quiet_to = rp_read_position(4, on_at) + 40;
    rp_wait_byte(4, quiet_to);
    rp_fill_expect(4, 0, 0, "circuit enabled again, hunting");
    missing = rp_ones_missing(4, quiet_from, quiet_to);
    check(missing == 0, $sformatf("circuit enabled again: %0d of the %0d bytes from RX_ENABLE 0 to 40 bytes after RX_ENABLE 1 are not FF",
                                  missing, quiet_to - quiet_from + 1));
    expect_counters("circuit enabled again, with no cell after", RP_COUNTERS);
    note($sformatf("circuit enabled again (checked): circuit %0d plays its cells from line byte %0d, then with RX_ENABLE 0, a zero running state and RX_ENABLE 1 sends FF (%0d bytes, %0d were not), counts no underrun and reads LINE_FILL 0",
                   RP_AGAIN, found, quiet_to - quiet_from + 1, missing));
    lines_stop(8'h10);
    expected_count[CNT_UNDERRUN]++;

    // line enabled again: playout goes on past WRITE, so the circuit underruns at once
    rp_check_frames("line enabled again, after the enable", RP_PAST, 0, 3, 0);
    note($sformatf("line enabled again (checked): circuit %0d plays frames 7 to 9 of its HUNT cell, and after ENABLE 0 in frame 10 and ENABLE 1 20,000 core cycles later sends FF in slots 2 to 13 and counts one underrun",
                   RP_PAST));
    lines_stop(8'h20);

    // full buffer: the third cell fills the buffer exactly
    rp_send_at(rp_slot_time(0, 24, 4), RP_FULL, full_cells[2], aimed);
    expected_count[CNT_RX_CELLS]++;
    rp_wait_checkpoint(0, 25, 10);
    expect_counters("full buffer's third cell, and the early HUNT circuit running dry after the enable", RP_COUNTERS);
    rp_full_fill(0, 25, 152, "full buffer, exactly full");
    rp_check_frames("early HUNT, after the line is enabled again", RP_FIRST, 0, 10, 8);
    check(enable_aimed < rp_rise(3, rp_base[3] + 9) - 0.5 * nco_period(3),
          "testbench timing: the second early HUNT cell came after line 3 began to send frame 0");
    note($sformatf("early HUNT (checked): circuit %0d starts in frame 8, slot 1, after the release and again after ENABLE 0 and 1, with its HUNT cell handled before the line's first frame each time",
                   RP_FIRST));
    lines_stop(8'h08);
    rp_check_frames("full buffer, up to frame 24", RP_FULL, 0, 24, 12);
    note($sformatf("full buffer: frame 24 slot 31 sent %02x; byte 12 of the SC 0 cell is %02x", log_byte[0][24][31],
                   full_cells[0][7 + 12]));

    // underrun race, then UTOPIA_RESET
    rp_meet_sweep();
    lines_stop(8'h04);
    rp_utopia_reset();

    // full window plays out
    rp_full_fill(1, 100, 3 + 128, "full window, with its bytes playing");
    rp_wait_checkpoint(1, 131, 10);
    expect_counters("full buffer and full window, their buffers not yet empty", RP_COUNTERS);
    expected_count[CNT_UNDERRUN]++;
    rp_wait_checkpoint(1, 132, 10);
    expect_counters("full window, its buffer empty", RP_COUNTERS);
    rp_fill_expect(1, 0, 0, "full window, restarted");
    rp_check_frames("full window", RP_EDGE, 0, 132, 85);
    note("full window (checked): at LINE_DELAY 83 a HUNT cell in frame 1 overflows; at 82 one in frame 3 is counted, LINE_FILL shows the full window, its 46 bytes play in frames 85 to 130 with no underrun before they run out");

    // full buffer plays out
    rp_full_fill(0, 140, 152, "full buffer, with its bytes playing");
    rp_wait_checkpoint(0, 152, 10);
    expect_counters("full buffer, its buffer not yet empty", RP_COUNTERS);
    expected_count[CNT_UNDERRUN]++;
    rp_wait_checkpoint(0, 153, 10);
    expect_counters("full buffer, its buffer empty", RP_COUNTERS);
    rp_check_frames("full buffer", RP_FULL, 0, 153, 12);
    note("full buffer (checked): the SC 2 cell handled in frame 24 fills the buffer exactly, LINE_FILL shows it full, and all 140 bytes play in frames 12 to 151 with no underrun before they run out");
  endtask

  // The run has a process of its own. Verilator turns each process into one C++ coroutine
  // with every task inlined, and inside the main process this run made that function too
  // large to compile in reasonable time.
  bit repairs_start = 0;
  bit repairs_done = 0;

  initial begin
    wait (repairs_start);
    rp_burst();
    rp_main();
    repairs_done = 1;
  end

  // run selection

  string test_name;
  real   watchdog_us = 8000.0;

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "lines":    test_lines();
      "control":  test_control();
      "sequence": test_sequence();
      "repairs":  begin
        repairs_start = 1;
        wait (repairs_done);
      end
      default:    check(0, $sformatf("unknown run %s", test_name));
    endcase
  endtask

  initial begin
    clear_all();
    /* verilator unroll_disable */
    foreach (expected_count[i]) expected_count[i] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "control";
    if (test_name == "sequence") watchdog_us = 3000.0;
    if (test_name == "workload") watchdog_us = 40000.0;
    if (test_name == "repairs") watchdog_us = 30000.0;
    sb_trace = $test$plusargs("trace");
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) note($sformatf("watchdog at %0.0f us", watchdog_us));
    note($sformatf("run %s, core clock %0.4f ns", test_name, core_period_ns));
    run_test();
    check(lines_monitor_changes() > 0, "the line output monitor saw no data change");
    note($sformatf("%0d checks, %0d failed", check_count, error_count));
    if (error_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1.0);
    #(watchdog_us * 1000.0 - 1.0);
    check(0, $sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
