`timescale 1ns/1ps

// Memory BIST against a faulty SRAM: a stuck read-data bit must fail the test
module brodnica_ces_bist_tb;
  import ces_tb_pkg::*;

  // clocks and reset

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.5734;
    core_period_ns = 2.0 * $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // rst_n pulses high for 1 ns before any clock edge, so that flops behind reset
  // synchronizers see a falling edge in a two-state simulator.
  initial begin
    #(1.0);
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
  end

  // pins

  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq_n;
  logic       utp_in_clav;
  logic [7:0] utp_out_data;
  logic       utp_out_soc;
  logic       utp_out_clav;
  logic [7:0] line_tx_clk;
  logic [7:0] line_tx_data;

  // UTOPIA and the lines stay idle and utopia_clk stays low, because BIST runs only while
  // CTRL.CORE_RESET holds the datapath.
  brodnica_ces dut (
    .utopia_clk(1'b0),
    .utp_in_data(8'h00),
    .utp_in_soc(1'b0),
    .utp_in_enb_n(1'b1),
    .utp_in_clav(utp_in_clav),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .utp_out_data(utp_out_data),
    .utp_out_soc(utp_out_soc),
    .utp_out_clav(utp_out_clav),
    .utp_out_enb_n(1'b1),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .irq_n(irq_n),
    .line_rx_clk(8'h00),
    .line_rx_data(8'h00),
    .line_rx_sync(8'h00),
    .line_tx_clk(line_tx_clk),
    .line_tx_data(line_tx_data)
  );

  tb_spi_master spi (
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  // fault injection

  // The fault sits on the read-data output of the SRAM whose instance name contains
  // fault_place. fault_word below 0 takes every BIST read of that SRAM, else only reads of
  // that word, and fault_read then picks one of its five reads in March C-.
  bit    fault_armed = 0;
  string fault_place = "";
  int    fault_bit = 0;
  bit    fault_value = 0;
  int    fault_word = -1;
  int    fault_read = -1;
  int    fault_hits = 0;

  bind SRAM_1P_behavioral_bm_bist tb_sram_fault #(
    .BITS(P_DATA_WIDTH),
    .ADDRESS_BITS(P_ADDR_WIDTH)
  ) u_fault (
    .clock(CLK_MUX),
    .bist_en(A_BIST_EN),
    .enable(MEN_MUX),
    .read(REN_MUX),
    .address(ADDR_MUX)
  );

  // registers

  task automatic reg_expect(input bit [6:0] address, input bit [15:0] expected, input string what);
    bit [15:0] value;
    spi.read_reg(address, value);
    check(value == expected, $sformatf("%s: register %02x reads %04x, expected %04x", what, address, value, expected));
  endtask

  // One March C- on SRAM mem. DONE rises 10 N + 9 core clocks after START lands, which is
  // at most 6 clocks after the frame's last SCLK edge.
  task automatic bist_run(input int mem, input bit failing, input int hits);
    bit [15:0] value;
    int words;
    real started;
    real halfway;
    real due;
    int polls;
    string what;

    words = (mem < MEM_RXCTX) ? 512 : 256;
    what = failing ? $sformatf("BIST of SRAM %0d with a fault", mem) : $sformatf("BIST of SRAM %0d without a fault", mem);
    fault_hits = 0;
    spi.write_reg(REG_BIST_CTRL, 16'(mem << 4) | 16'h0001);
    started = spi.last_rise;
    due = started + real'(10 * words + 9 + 6) * core_period_ns;

    // START clears DONE, FAIL and this SRAM's result bit, and the collar's flag is
    // sampled only at the end
    reg_expect(REG_BIST_CTRL, 16'h0001, {what, ", just after START"});
    reg_expect(REG_BIST_RESULT, 16'h0000, {what, ", just after START"});
    halfway = started + 0.5 * real'(10 * words) * core_period_ns;
    if (halfway > $realtime) #(halfway - $realtime);
    reg_expect(REG_BIST_CTRL, 16'h0001, {what, ", halfway"});

    // outcome
    if (due > $realtime) #(due - $realtime);
    polls = 0;
    spi.read_reg(REG_BIST_CTRL, value);
    while (value[0] && polls < 4) begin
      spi.read_reg(REG_BIST_CTRL, value);
      polls++;
    end
    check(value[2:0] == {failing, 2'b10}, $sformatf("%s ends with BIST_CTRL %04x, expected %04x", what, value,
                                                    {13'h0, failing, 2'b10}));
    reg_expect(REG_BIST_RESULT, failing ? 16'(1 << mem) : 16'h0000, what);
    spi.read_reg(REG_IRQ_STATUS, value);
    check(value[IRQ_BIST_DONE], $sformatf("%s: IRQ_STATUS %04x without BIST_DONE", what, value));
    spi.write_reg(REG_IRQ_STATUS, 16'h0200);
    check(fault_hits == hits, $sformatf("%s: the fault took %0d reads, expected %0d", what, fault_hits, hits));
  endtask

  // A failing test with the fault armed, then a passing one on the same SRAM without it.
  task automatic fault_case(input int mem, input string place, input int data_bit, input bit value, input int word,
                            input int read, input int hits);
    note($sformatf("SRAM %0d (%s): bit %0d stuck at %0d, word %0d, read %0d", mem, place, data_bit, value, word, read));
    fault_place = place;
    fault_bit = data_bit;
    fault_value = value;
    fault_word = word;
    fault_read = read;
    fault_armed = 1;
    bist_run(mem, 1, hits);
    fault_armed = 0;
    bist_run(mem, 0, 0);
  endtask

  // run

  initial begin
    #(500.0);
    rst_n = 1'b1;
    #(100.0);
    reg_expect(REG_ID, CHIP_ID, "ID after rst_n");
    reg_expect(REG_CTRL, 16'h0003, "CTRL after rst_n");
    reg_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after rst_n");

    // Bit 0 of every word of a jitter buffer fails each read of 0 (1,536 of its 2,560
    // reads). Bit 37 of one receive-context word fails its two reads of 1. Bit 15 of the
    // timeslot map fails only the last read of the March, which the fail flag must still
    // see, and bit 63 of an assembly buffer fails only the first.
    fault_case(5, "u_rx.g_jb[5].u_jb.", 0, 1'b1, -1, -1, 2560);
    fault_case(MEM_RXCTX, "u_rx.u_rxctx.", 37, 1'b0, 165, -1, 5);
    fault_case(MEM_TSMAP, "u_tx.u_tsmap.", 15, 1'b1, 255, 4, 1);
    fault_case(MEM_AB0 + 1, "u_tx.g_ab[1].u_ab.", 63, 1'b1, 0, 0, 1);

    note($sformatf("%0d checks, %0d failed", check_count, error_count));
    if (error_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1000000.0);
    check(0, "watchdog: BIST run still going after 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
