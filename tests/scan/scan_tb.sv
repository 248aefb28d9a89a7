`timescale 1ns/1ps

// Scan shift and capture through all eight chains of the gate-level netlist
module scan_tb;

  localparam real SCAN_PERIOD = 50.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] line_rx_data = 8'h00;

  // held inputs
  logic [7:0] utp_in_data = 8'h00;
  logic utp_in_soc = 1'b0;
  logic utp_in_enb_n = 1'b1;
  logic utp_out_enb_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [7:0] line_rx_clk = 8'h00;
  logic [7:0] line_rx_sync = 8'h00;

  wire utp_in_clav;
  wire spi_miso;
  wire [7:0] utp_out_data;
  wire utp_out_soc;
  wire utp_out_clav;
  wire irq_n;
  wire [7:0] line_tx_clk;
  wire [7:0] line_tx_data;

  // In test mode every reset follows rst_n directly, so rst_n stays high for the
  // whole run. The functional clocks stay low.
  brodnica_ces dut (
    .utopia_clk(1'b0),
    .utp_in_data(utp_in_data),
    .utp_in_soc(utp_in_soc),
    .utp_in_enb_n(utp_in_enb_n),
    .utp_in_clav(utp_in_clav),
    .spi_sclk(1'b0),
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

  // Shift pattern per chain: a walking one and a walking zero in the first 32 bits, so that
  // neighbouring chains differ, then a 32-bit LFSR with its own seed on each chain.
  logic [31:0] lfsr [8];

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 16) return cycle == chain;
    if (cycle < 32) return cycle - 16 != chain;
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  int cycles;
  int dump;
  int vectors;

  // One vector a cycle: scan_en, the scan-in bits and the held inputs
  task automatic read_vector(output bit found, output logic [7:0] scan_in);
    int fields;
    fields = $fscanf(vectors, "%b %b %b %b %b %b %b %b %b %b\n", scan_en, scan_in, utp_in_data,
                     utp_in_soc, utp_in_enb_n, utp_out_enb_n, spi_cs_n, spi_mosi, line_rx_clk, line_rx_sync);
    if (fields > 0 && fields != 10) begin
      $display("SCAN FAIL: vector line with %0d fields", fields);
      $finish;
    end
    found = fields == 10;
  endtask

  initial begin
    string dump_path;
    string vector_path;
    int cycle;
    bit more;
    logic [7:0] next_bits;
    logic [7:0] scan_out;
    vectors = 0;
    if ($value$plusargs("vectors=%s", vector_path)) begin
      vectors = $fopen(vector_path, "r");
      if (vectors == 0) begin
        $display("SCAN FAIL: cannot read %s", vector_path);
        $finish;
      end
    end else if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: neither +cycles nor +vectors given");
      $finish;
    end
    if (!$value$plusargs("dump=%s", dump_path)) dump_path = "scan_shift.txt";
    dump = $fopen(dump_path, "w");
    for (int chain = 0; chain < 8; chain++) lfsr[chain] = 32'h1d87_2b41 * (chain + 1) ^ 32'h5a5a_0f0f;

    // Each cycle the scan-out pins are sampled with the clock low, just before the
    // inputs change, and the next rising edge shifts or captures.
    cycle = 0;
    more = 1'b1;
    while (more) begin
      #(SCAN_PERIOD / 4.0);
      scan_out = line_tx_data;
      if (vectors != 0) begin
        read_vector(more, next_bits);
      end else begin
        more = cycle < cycles;
        for (int chain = 0; chain < 8 && more; chain++) next_bits[chain] = pattern_bit(chain, cycle);
      end
      if (more) begin
        $fdisplay(dump, "%b %b", next_bits, scan_out);
        line_rx_data = next_bits;
        #(SCAN_PERIOD / 4.0);
        core_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        core_clk = 1'b0;
        cycle++;
      end
    end
    $fclose(dump);
    $display("scan_tb: %0d clocks done", cycle);
    $finish;
  end

endmodule
