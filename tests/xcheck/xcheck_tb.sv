`timescale 1ns/1ps

// Four-state reset check on the gate-level netlist
module xcheck_tb;

  // Every output pin of the chip counts as a control output here, the data buses
  // included. utp_out_data and line_tx_data are sampled by the ATM layer and the line
  // interface whenever their qualifiers say so, and line_tx_data is also a scan-out,
  // so an unknown level on them after reset is as much a fault as on a handshake pin.

  localparam real CORE_PERIOD = 8.5734;
  localparam real UTOPIA_PERIOD = 40.0;
  localparam real SPI_PERIOD = 100.0;
  localparam real LINE_PERIOD = 488.281;

  logic core_clk = 1'b0;
  logic utopia_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] utp_in_data = 8'h00;
  logic utp_in_soc = 1'b0;
  logic utp_in_enb_n = 1'b1;
  logic utp_out_enb_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [7:0] line_rx_clk = 8'h00;
  logic [7:0] line_rx_data = 8'h00;
  logic [7:0] line_rx_sync = 8'h00;

  wire utp_in_clav;
  wire spi_miso;
  wire [7:0] utp_out_data;
  wire utp_out_soc;
  wire utp_out_clav;
  wire irq_n;
  wire [7:0] line_tx_clk;
  wire [7:0] line_tx_data;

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

  // clocks, mutually asynchronous

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(UTOPIA_PERIOD / 2.0) utopia_clk = ~utopia_clk;
  end

  // spi_sclk runs with spi_cs_n high, which a shared SPI bus allows
  initial begin
    #11.3;
    forever #(SPI_PERIOD / 2.0) spi_sclk = ~spi_sclk;
  end

  for (genvar line = 0; line < 8; line++) begin : g_line
    initial begin
      #(17.0 + 53.0 * line);
      forever begin
        #(LINE_PERIOD / 2.0) line_rx_clk[line] = 1'b1;
        #(LINE_PERIOD / 2.0) line_rx_clk[line] = 1'b0;
        line_rx_data[line] = ~line_rx_data[line];
        line_rx_sync[line] = 1'b0;
      end
    end
  end

  // output groups

  localparam int GROUPS = 7;

  function automatic logic [7:0] group_value(int group);
    case (group)
      0: return {7'b0, utp_in_clav};
      1: return {6'b0, utp_out_clav, utp_out_soc};
      2: return utp_out_data;
      3: return {7'b0, spi_miso};
      4: return {7'b0, irq_n};
      5: return line_tx_clk;
      default: return line_tx_data;
    endcase
  endfunction

  function automatic string group_name(int group);
    case (group)
      0: return "utp_in_clav";
      1: return "utp_out_clav utp_out_soc";
      2: return "utp_out_data[7:0]";
      3: return "spi_miso";
      4: return "irq_n";
      5: return "line_tx_clk[7:0]";
      default: return "line_tx_data[7:0]";
    endcase
  endfunction

  function automatic int group_width(int group);
    case (group)
      1: return 2;
      2: return 8;
      5: return 8;
      6: return 8;
      default: return 1;
    endcase
  endfunction

  function automatic string group_bits(logic [7:0] value, int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      case (value[index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  // sampling

  int unknown_count[GROUPS];
  real first_unknown[GROUPS];
  logic [7:0] first_value[GROUPS];
  int samples = 0;
  bit sampling = 1'b0;

  always @(negedge core_clk) begin
    if (sampling) begin
      samples++;
      for (int group = 0; group < GROUPS; group++) begin
        logic [7:0] value;
        value = group_value(group);
        if ($isunknown(value)) begin
          if (unknown_count[group] == 0) begin
            first_unknown[group] = $realtime;
            first_value[group] = value;
          end
          unknown_count[group]++;
        end
      end
    end
  end

  // sequence

  localparam real RESET_HOLD = 500.0;
  localparam real SETTLE = 300.0;
  localparam real RUN_AFTER = 2000.0;

  initial begin
    int failed;

    // rst_n asserted from time zero, sampled once every domain has seen a few clocks
    #SETTLE;
    sampling = 1'b1;
    #(RESET_HOLD - SETTLE);

    // released between clock edges, away from every domain's edge
    #0.7;
    rst_n = 1'b1;
    #RUN_AFTER;
    sampling = 1'b0;

    failed = 0;
    $display("xcheck: %0d samples from %.1f ns to %.1f ns, rst_n released at %.1f ns",
             samples, SETTLE, RESET_HOLD + 0.7 + RUN_AFTER, RESET_HOLD + 0.7);
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] value;
      value = group_value(group);
      if (unknown_count[group] == 0) begin
        $display("PASS %-32s %0d pin(s), final %s", group_name(group), group_width(group),
                 group_bits(value, group_width(group)));
      end else begin
        $display("FAIL %-32s unknown in %0d samples, first at %.1f ns as %s", group_name(group),
                 unknown_count[group], first_unknown[group],
                 group_bits(first_value[group], group_width(group)));
        failed++;
      end
    end

    if (failed == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d group(s) unknown)", failed);
    $finish;
  end

endmodule
