`timescale 1ns/1ps

// ATM layer side of UTOPIA cell-out: reads cells while ClAv is high and checks each one
module tb_cell_sink (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic       soc,
  input  logic       clav,
  output logic       enb_n
);
  import ces_tb_pkg::*;

  bit     enabled = 0;
  int     stop_at = 0;          // stop asking once this many bytes of a cell are asked for
  bit     sampled_low = 0;      // enb_n as the chip saw it at the last edge
  bit     sampled_fresh = 0;    // and that enable followed an idle cycle
  bit     drove_fresh = 0;
  bit     in_cell = 0;
  int     got = 0;
  cell_t  buffer;
  longint edges = 0;
  longint last_soc = -1;
  bit     measure = 0;
  int     gap_max = 0;
  int     gap_count = 0;
  int     cells = 0;
  int     last_circuit = -1;
  int     circuit_cells [128];
  event   cell_done;
  event   cell_begun;

  initial begin
    enb_n = 1'b1;
    /* verilator unroll_disable */
    foreach (circuit_cells[c]) circuit_cells[c] = 0;
  end

  initial forever begin
    bit want;
    int asked;
    if (!enabled && !in_cell && !sampled_low) wait (enabled);
    @(posedge clk);
    edges++;

    // a byte answers the enable that the chip sampled at the previous edge
    if (sampled_low) begin
      if (soc) begin
        check(!in_cell, $sformatf("cell-out SOC after only %0d bytes of a cell", got));
        in_cell = 1;
        got = 0;
        if (measure && last_soc >= 0) begin
          gap_count++;
          if (edges - last_soc > gap_max) gap_max = int'(edges - last_soc);
        end
        last_soc = edges;
        ->cell_begun;
      end else if (!in_cell && sampled_fresh) begin
        // ClAv was high after an idle cycle, so the byte must start a cell
        check(0, "cell-out sent a byte without SOC after ClAv rose (the tail of a cut cell)");
      end
      if (in_cell) begin
        buffer[got] = data;
        got++;
        if (got == 53) begin
          in_cell = 0;
          cells++;
          last_circuit = sb_cell_out(buffer);
          if (last_circuit >= 0) circuit_cells[last_circuit]++;
          ->cell_done;
        end
      end
    end
    sampled_low = !enb_n;
    sampled_fresh = drove_fresh;

    // a cell once started is read to its end; a new one is asked for only while enabled
    asked = got + (sampled_low ? 1 : 0);
    want = (in_cell && asked < 53) || (enabled && clav && (!in_cell || asked >= 53));
    if (stop_at > 0 && in_cell && asked >= stop_at && asked < 53) want = 0;
    drove_fresh = want && enb_n && !in_cell;
    #(core_fall_after($realtime + 6.0) - $realtime);
    enb_n = !want;
  end

  task automatic clear_measure();
    measure = 1;
    gap_max = 0;
    gap_count = 0;
    last_soc = -1;
  endtask

  // Forgets a cell cut by a reset of the port.
  task automatic abandon();
    if (sb_trace && in_cell && got >= 6)
      note($sformatf("cell-out cell of circuit %0d with SAR %02x cut after %0d bytes", cell_vci(buffer) % 128, buffer[5], got));
    in_cell = 0;
    got = 0;
  endtask

endmodule
