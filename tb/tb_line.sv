`timescale 1ns/1ps

// One line port: receive generator, far-end sampler and the line output timing monitor
module tb_line #(
  parameter int LINE = 0
) (
  output logic rx_clk,
  output logic rx_data,
  output logic rx_sync,
  input  logic tx_clk,
  input  logic tx_data
);
  import ces_tb_pkg::*;

  // receive side: data and sync change with the falling edge; an unused line stays low.
  // Each edge may be moved to the next falling edge of core_clk, and `ideal` keeps the
  // line's own rate.
  initial begin
    real half;
    real ideal;
    bit [1:0] next;
    rx_clk = 1'b0;
    rx_data = 1'b0;
    rx_sync = 1'b0;
    ideal = 0.0;
    forever begin
      if (!line_run[LINE]) begin
        rx_clk = 1'b0;
        rx_data = 1'b0;
        rx_sync = 1'b0;
        wait (line_run[LINE]);
        ideal = $realtime + 7.3 * (LINE + 1);
        #(line_edge_after(ideal) - $realtime);
      end
      half = line_period(LINE) / 2.0;
      rx_clk = 1'b0;
      next = line_next_bit(LINE);
      rx_sync = next[1];
      rx_data = next[0];
      ideal += half;
      #(line_edge_after(ideal) - $realtime);
      rx_clk = 1'b1;
      if (!line_struct[LINE]) seg_rise[LINE][(seg_nbits[LINE] - 1) % HIST] = $realtime;
      rx_last_rise[LINE] = $realtime;
      rx_last_ideal[LINE] = ideal;
      rx_last_pos[LINE] = !line_struct[LINE] ? seg_nbits[LINE] - 1 : (gen_bit[LINE] + (line_e1[LINE] ? 255 : 192)) % (line_e1[LINE] ? 256 : 193);
      ideal += half;
      #(line_edge_after(ideal) - $realtime);
    end
  end

  // far end: samples on the rising edge of line_tx_clk
  bit     sample_on = 0;

  always @(posedge tx_clk) begin
    tx_rise_time[LINE][tx_rises[LINE] % 4096] = $realtime;
    tx_rise_data[LINE][tx_rises[LINE] % 4096] = tx_data;
    tx_rises[LINE]++;
    if (sample_on) line_tx_bit(LINE, tx_data, $realtime);
  end

  // Line output timing: data may change only in the core cycle in which line_tx_clk falls
  // or in the next one, and never within three core cycles of a rise. Both pins change just
  // after core clock edges, so the distance in time gives the distance in cycles.
  bit  monitor_on = 0;
  bit  held_low = 0;
  real quiet_until = 0.0;
  bit  clock_seen = 0;
  real last_fall = -1.0e12;
  real last_rise = -1.0e12;
  int  data_changes = 0;

  always @(tx_clk) begin
    if (tx_clk) last_rise = $realtime;
    else last_fall = $realtime;
    clock_seen = tx_clk;
    if (monitor_on && held_low && $realtime >= quiet_until && tx_clk)
      check(0, $sformatf("line %0d line_tx_clk rose under CORE_RESET", LINE));
  end

  always @(tx_data) begin
    real fall;
    real rise;
    int after_fall;
    int after_rise;
    if (monitor_on && $realtime >= quiet_until) begin
      // the clock may have changed in this time step before its own process ran
      fall = (tx_clk == 1'b0 && clock_seen == 1'b1) ? $realtime : last_fall;
      rise = (tx_clk == 1'b1 && clock_seen == 1'b0) ? $realtime : last_rise;
      after_fall = int'(($realtime - fall) / core_period_ns);
      after_rise = int'(($realtime - rise) / core_period_ns);
      data_changes++;
      if (!held_low && after_fall <= 1 && after_rise > 3) check_count++;
      else if (held_low) check(0, $sformatf("line %0d line_tx_data changed under CORE_RESET", LINE));
      else check(0, $sformatf("line %0d line_tx_data changed %0d core cycles after line_tx_clk fell and %0d after it rose",
                              LINE, after_fall, after_rise));
    end
  end

endmodule
