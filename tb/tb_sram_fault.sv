`timescale 1ns/1ps

// Stuck-at fault on one read-data bit of an SRAM model, bound into the kit's model
module tb_sram_fault #(
  parameter int BITS = 64,
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clock,
  input logic                    bist_en,
  input logic                    enable,
  input logic                    read,
  input logic [ADDRESS_BITS-1:0] address
);

  // Every SRAM model holds one of these, and the one whose name contains the bench's
  // fault_place takes the fault. The mutant build flattens the chip into escaped names, so
  // no hierarchical path from the bench resolves in both builds, but the printed name
  // keeps the instance path in either.
  string place;
  bit    hit = 1'b0;
  bit    stuck = 1'b0;
  int    word_reads = 0;

  initial place = $sformatf("%m");

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 0;
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // A read loads the model's output register, so the fault is decided at each read edge
  // and holds the pins until the next read.
  always @(posedge clock) begin
    bit taken;
    if (!bist_en) begin
      hit <= 1'b0;
      word_reads <= 0;
    end else if (enable && read) begin
      taken = brodnica_ces_bist_tb.fault_armed && contains(place, brodnica_ces_bist_tb.fault_place);
      if (brodnica_ces_bist_tb.fault_word >= 0) begin
        taken &= int'(address) == brodnica_ces_bist_tb.fault_word;
        if (brodnica_ces_bist_tb.fault_read >= 0) taken &= word_reads == brodnica_ces_bist_tb.fault_read;
      end
      if (int'(address) == brodnica_ces_bist_tb.fault_word) word_reads <= word_reads + 1;
      if (taken) brodnica_ces_bist_tb.fault_hits++;
      hit <= taken;
      stuck <= brodnica_ces_bist_tb.fault_value;
    end
  end

  // A force needs a constant bit select, hence one process per bit.
  for (genvar b = 0; b < BITS; b++) begin : g_bit
    always @(hit or stuck) begin
      if (hit && brodnica_ces_bist_tb.fault_bit == b) force SRAM_1P_behavioral_bm_bist.A_DOUT[b] = stuck;
      else release SRAM_1P_behavioral_bm_bist.A_DOUT[b];
    end
  end

endmodule
