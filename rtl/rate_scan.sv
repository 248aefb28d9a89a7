// Ready map and rate-order scan of the 128 transmit circuits.
// A circuit is marked ready with its rate (SLOTS_MINUS_1) when a cell payload is complete. The
// scan reads eight circuits a cycle, keeps the greatest key {ready, rate, at or after the
// round-robin pointer} with ties to the lower circuit number, and offers the winner of each
// 16-cycle pass as the candidate. Taking the candidate clears its ready bit, moves the pointer
// past it and restarts the pass.
module rate_scan (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       mark_valid,
  input  logic       mark_ready,
  input  logic [6:0] mark_circuit,
  input  logic [4:0] mark_rate,

  input  logic       take,
  input  logic [6:0] take_circuit,

  output logic       candidate_valid,
  output logic [6:0] candidate
);

  localparam int CIRCUITS = ces_pkg::CIRCUITS;
  localparam int LANES = 8;
  localparam int CHUNKS = CIRCUITS / LANES;

  // ready map and round-robin pointer
  logic [CIRCUITS-1:0] ready_q;
  logic [6:0]          pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      pointer_q <= '0;
    end else begin
      if (mark_valid) begin
        ready_q[mark_circuit] <= mark_ready;
      end
      if (take) begin
        ready_q[take_circuit] <= 1'b0;
        pointer_q <= take_circuit + 7'd1;
      end
    end
  end

  // rates, one gated bank per circuit
  logic [CIRCUITS-1:0][4:0] rate_q;

  for (genvar circuit = 0; circuit < CIRCUITS; circuit++) begin : g_rate
    logic       rate_clk;
    logic       rate_load;
    logic [4:0] rate_bank_q;

    assign rate_load = mark_valid & mark_ready & (mark_circuit == 7'(circuit));

    clock_gate u_rate_gate (
      .clk(clk),
      .enable(rate_load),
      .test_enable(scan_en),
      .gated_clk(rate_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate_bank_q <= '0;
      end else begin
        rate_bank_q <= mark_rate;
      end
    end

    assign rate_q[circuit] = rate_bank_q;
  end

  // stage A: one chunk of eight circuits
  //
  // Each lane keeps its own copy of the chunk count. The count selects one of sixteen
  // circuits in seven multiplexers per lane, and a single register driving all 56 missed
  // the clock after the tree by 0.38 ns, most of it in fan-out buffers.
  logic [3:0]            chunk_q;
  logic [LANES-1:0][3:0] lane_chunk_q;
  logic                  a_valid_q;
  logic [3:0]            a_chunk_q;
  logic [LANES-1:0][6:0] a_key_q;
  logic [LANES-1:0][6:0] chunk_key;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_key[lane] = {ready_q[{lane_chunk_q[lane], 3'(lane)}],
                         rate_q[{lane_chunk_q[lane], 3'(lane)}],
                         {lane_chunk_q[lane], 3'(lane)} >= pointer_q};
    end
  end

  // stage B: eight keys to two
  logic [1:0][6:0] pair_key;
  logic [1:0][1:0] pair_lane;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [6:0] left_key;
      logic [6:0] right_key;
      logic       left_lane;
      logic       right_lane;

      left_key = a_key_q[4*half];
      left_lane = 1'b0;
      if (a_key_q[4*half+1] > left_key) begin
        left_key = a_key_q[4*half+1];
        left_lane = 1'b1;
      end

      right_key = a_key_q[4*half+2];
      right_lane = 1'b0;
      if (a_key_q[4*half+3] > right_key) begin
        right_key = a_key_q[4*half+3];
        right_lane = 1'b1;
      end

      pair_key[half] = left_key;
      pair_lane[half] = {1'b0, left_lane};
      if (right_key > left_key) begin
        pair_key[half] = right_key;
        pair_lane[half] = {1'b1, right_lane};
      end
    end
  end

  logic            b_valid_q;
  logic [3:0]      b_chunk_q;
  logic [1:0][6:0] b_key_q;
  logic [1:0][1:0] b_lane_q;

  // stage C: two keys to one
  logic       c_valid_q;
  logic [3:0] c_chunk_q;
  logic [6:0] c_key_q;
  logic [2:0] c_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_q <= '0;
      lane_chunk_q <= '0;
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
    end else if (take) begin
      chunk_q <= '0;
      lane_chunk_q <= '0;
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
    end else begin
      chunk_q <= chunk_q + 4'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_chunk_q[lane] <= lane_chunk_q[lane] + 4'd1;
      end
      a_valid_q <= 1'b1;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a_chunk_q <= chunk_q;
    a_key_q <= chunk_key;
    b_chunk_q <= a_chunk_q;
    b_key_q <= pair_key;
    b_lane_q <= pair_lane;
    c_chunk_q <= b_chunk_q;
    if (b_key_q[1] > b_key_q[0]) begin
      c_key_q <= b_key_q[1];
      c_lane_q <= {1'b1, b_lane_q[1]};
    end else begin
      c_key_q <= b_key_q[0];
      c_lane_q <= {1'b0, b_lane_q[0]};
    end
  end

  // stage D: best of the pass so far, offered at the end of the pass
  logic [6:0] best_key_q;
  logic [6:0] best_circuit_q;
  logic [6:0] merged_key;
  logic [6:0] merged_circuit;
  logic       found_q;
  logic [6:0] candidate_q;

  always_comb begin
    merged_key = best_key_q;
    merged_circuit = best_circuit_q;
    if (c_chunk_q == 4'd0 || c_key_q > best_key_q) begin
      merged_key = c_key_q;
      merged_circuit = {c_chunk_q, c_lane_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key_q <= '0;
      best_circuit_q <= '0;
      found_q <= 1'b0;
      candidate_q <= '0;
    end else if (take) begin
      found_q <= 1'b0;
    end else if (c_valid_q) begin
      best_key_q <= merged_key;
      best_circuit_q <= merged_circuit;
      if (c_chunk_q == 4'(CHUNKS - 1)) begin
        found_q <= merged_key[6];
        candidate_q <= merged_circuit;
      end
    end
  end

  // an overrun may clear the candidate's ready bit after the pass that chose it
  assign candidate_valid = found_q & ready_q[candidate_q];
  assign candidate = candidate_q;

endmodule
