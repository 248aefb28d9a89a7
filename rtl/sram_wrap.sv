// SRAM wrapper with input stage, read capture and BIST collar.
// Requests are registered at the macro, so the macro sees them one cycle after the
// arbiter grants them, and read data is captured by flops placed at its pins one
// cycle after that. rdata is therefore valid SRAM_LATENCY (3) cycles after the grant.
// The collar drives the macro's BIST port with one March data bit widened to the
// word and compares the read word locally, so only address, control and a fail flag
// travel to the BIST controller.
module sram_wrap #(
  parameter int WORDS = 512,
  parameter int BITS = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  input  logic [BITS-1:0]      wmask,
  output logic [BITS-1:0]      rdata,

  input  logic                 bist_en,
  input  logic                 bist_req,
  input  logic                 bist_we,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  output logic                 bist_fail
);

  // input stage at the macro
  logic                 mem_en_q;
  logic                 mem_we_q;
  logic [ADDR_BITS-1:0] mem_addr_q;
  logic [BITS-1:0]      mem_wdata_q;
  logic [BITS-1:0]      mem_wmask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_en_q <= req;
      mem_we_q <= req & we;
    end
  end

  // Address, data and mask load on every cycle, and only the macro enable follows the
  // grant: an enable on these 137 registers put the arbiter's grant and its fan-out on
  // the slowest placed path (runs/run2_timing_fixes.rst). The macro ignores them while
  // mem_en_q is low.
  always_ff @(posedge clk) begin
    mem_addr_q <= addr;
    mem_wdata_q <= wdata;
    mem_wmask_q <= wmask;
  end

  // BIST collar stage
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;
  logic                 bist_check_q;
  logic                 bist_check_qq;
  logic                 bist_check_qqq;
  logic                 bist_expect_q;
  logic                 bist_expect_qq;

  // The collar has no reset: CTRL.CORE_RESET holds the datapath reset while BIST
  // runs, and the macro ignores its BIST port until bist_en is set.
  always_ff @(posedge clk) begin
    bist_men_q <= bist_en & bist_req;
    bist_wen_q <= bist_en & bist_req & bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_check_q <= bist_en & bist_req & bist_check;
    bist_check_qq <= bist_check_q;
    bist_check_qqq <= bist_check_qq;
    bist_expect_q <= bist_data_q;
    bist_expect_qq <= bist_expect_q;
  end

  logic [BITS-1:0] dout;

  // macro
  if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
      .A_CLK(clk),
      .A_MEN(mem_en_q),
      .A_WEN(mem_we_q),
      .A_REN(mem_en_q & ~mem_we_q),
      .A_ADDR(mem_addr_q),
      .A_DIN(mem_wdata_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(mem_wmask_q),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men_q),
      .A_BIST_WEN(bist_wen_q),
      .A_BIST_REN(bist_men_q & ~bist_wen_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN({BITS{bist_data_q}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
      .A_CLK(clk),
      .A_MEN(mem_en_q),
      .A_WEN(mem_we_q),
      .A_REN(mem_en_q & ~mem_we_q),
      .A_ADDR(mem_addr_q),
      .A_DIN(mem_wdata_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(mem_wmask_q),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men_q),
      .A_BIST_WEN(bist_wen_q),
      .A_BIST_REN(bist_men_q & ~bist_wen_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN({BITS{bist_data_q}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else begin : g_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
      .A_CLK(clk),
      .A_MEN(mem_en_q),
      .A_WEN(mem_we_q),
      .A_REN(mem_en_q & ~mem_we_q),
      .A_ADDR(mem_addr_q),
      .A_DIN(mem_wdata_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(mem_wmask_q),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men_q),
      .A_BIST_WEN(bist_wen_q),
      .A_BIST_REN(bist_men_q & ~bist_wen_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN({BITS{bist_data_q}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end

  // read capture at the pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Local compare on the captured word, one cycle after the capture, so that the
  // wide reduction does not share a cycle with the macro's access time.
  logic mismatch;

  assign mismatch = |(rdata ^ {BITS{bist_expect_qq}});

  always_ff @(posedge clk) begin
    if (!bist_en) begin
      bist_fail <= 1'b0;
    end else if (bist_check_qqq && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
