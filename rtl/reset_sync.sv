// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
// In test mode the raw chip reset drives the domain, so scan controls every flop.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic chip_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_rst_n;
  logic stage1_q;
  logic stage2_q;

  // The synchronizer's own flops take the chip reset in test mode as well, because the
  // reset requests come from CTRL flops, which carry chain data while scan shifts.
  sg13g2_mux2_2 u_stage_reset (
    .A0(rst_async_n),
    .A1(chip_rst_n),
    .S(test_mode),
    .X(stage_rst_n)
  );

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  sg13g2_mux2_2 u_bypass (
    .A0(stage2_q),
    .A1(chip_rst_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
