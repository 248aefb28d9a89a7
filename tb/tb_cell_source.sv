`timescale 1ns/1ps

// ATM layer side of UTOPIA cell-in: sends queued cells as soon as ClAv allows
module tb_cell_source (
  input  logic       clk,
  output logic [7:0] data,
  output logic       soc,
  output logic       enb_n,
  input  logic       clav
);
  import ces_tb_pkg::*;

  bit       enabled = 0;
  int       pause_every = 0;       // raise enb_n for one cycle after this many bytes (0: never)
  in_item_t current;
  int       index = -1;            // byte driven in this cycle, -1 when idle
  int       sent_in_cell = 0;
  longint   edges = 0;
  longint   last_soc = -1;
  bit       waiting = 0;           // a cell was ready when the previous one ended
  bit       measure = 0;
  int       gap_max = 0;
  int       gap_count = 0;
  int       gap_slow = 0;            // cells that waited for ClAv
  int       cells = 0;
  event     cell_started;

  initial begin
    data = 8'h00;
    soc = 1'b0;
    enb_n = 1'b1;
  end

  function automatic bit have_cell();
    return in_queue.size() > 0 || topup_on;
  endfunction

  function automatic in_item_t take_cell();
    if (in_queue.size() > 0) return in_queue.pop_front();
    return topup_cell();
  endfunction

  initial forever begin
    bit paused;
    if (!enabled && index < 0) wait (enabled);
    @(posedge clk);
    edges++;
    paused = 0;

    // the byte driven in the cycle that ends here has been taken
    if (index >= 0 && !enb_n) begin
      sent_in_cell++;
      if (index == 0) begin
        if (measure && waiting && last_soc >= 0) begin
          gap_count++;
          if (edges - last_soc > 53) gap_slow++;
          if (edges - last_soc > gap_max) gap_max = int'(edges - last_soc);
        end
        last_soc = edges;
      end
      if (index == int'(current.nbytes) - 1) begin
        note_arrival(current);
        cells++;
        index = -1;
        waiting = enabled && have_cell() && pause_every == 0;
      end else begin
        index++;
        paused = pause_every > 0 && sent_in_cell % pause_every == 0;
      end
    end

    // a new cell starts when the chip shows room at the end of the previous one
    if (index < 0) begin
      if (enabled && clav && have_cell()) begin
        current = take_cell();
        index = 0;
        sent_in_cell = 0;
        ->cell_started;
      end
    end

    #(core_fall_after($realtime + 6.0) - $realtime);
    if (index >= 0 && !paused) begin
      enb_n = 1'b0;
      data = current.cell_data[index];
      soc = (index == 0) && !current.no_soc;
    end else begin
      enb_n = 1'b1;
      soc = 1'b0;
      data = 8'($urandom);
    end
  end

  task automatic clear_measure();
    measure = 1;
    gap_max = 0;
    gap_count = 0;
    gap_slow = 0;
  endtask

  // Drops any cell in transfer (the ATM layer is reset with the port).
  task automatic abandon();
    index = -1;
  endtask

endmodule
