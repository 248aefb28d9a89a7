// Receive cell time beyond the 8-bit STAT_RX_CELL_CYCLES_MAX, counted inside reassembly
module rx_cell_probe (
  input logic       clk,
  input logic       busy,
  input logic       finish,
  input logic       rx_cycles_valid,
  input logic [7:0] rx_cycles
);

  int cycles = 0;
  int worst = 0;
  int cells = 0;
  int over = 0;
  int last = 0;

  // Counted like the chip's own figure, from the idle cycle that takes the cell to the
  // cycle after the last one of the sequencer. Each figure under 255 must equal the
  // chip's, which proves the count.
  always @(posedge clk) begin
    if (finish) begin
      last = cycles + 2;
      cells++;
      if (last > worst) worst = last;
      if (last > 64) begin
        over++;
        $display("PROBE %0t ns: cell %0d took %0d core cycles", $time / 1000, cells, last);
      end
      cycles = 0;
    end else if (busy) begin
      cycles++;
    end
    if (rx_cycles_valid && rx_cycles != 8'hFF && int'(rx_cycles) != last) begin
      $display("PROBE FAIL: the chip counted %0d cycles, the probe %0d", rx_cycles, last);
      $fatal(1);
    end
  end

  final $display("PROBE rx cell cycles: worst %0d over %0d cells, %0d over 64", worst, cells, over);

endmodule

bind reassembly rx_cell_probe u_rx_cell_probe (
  .clk(clk),
  .busy(state != S_IDLE),
  .finish(finish),
  .rx_cycles_valid(rx_cycles_valid),
  .rx_cycles(rx_cycles)
);
