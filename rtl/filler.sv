// Background filler for the gaps that lost cells and restarts leave in the jitter buffers.
// Reassembly queues one job per gap (circuit, start position and length); the filler takes
// the oldest job, reads the circuit's slot mask from u_rxctx for a structured line, moves
// the start up to the line's current playout frame or byte, and writes 0xFF into the rest,
// one masked word per cycle through the stack buffers, which are served only in cycles the
// jitter buffer has no other request. A job stays in the queue, and so keeps its range
// muted at playout, until its last write has reached the jitter buffer.
module filler #(
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        job_push,
  input  logic                        job_cancel,
  input  logic                        restart_a,
  input  logic [6:0]                  restart_a_circuit,
  input  logic                        restart_b,
  input  logic [6:0]                  restart_b_circuit,
  input  logic [6:0]                  job_circuit,
  input  logic [2:0]                  job_line,
  input  logic                        job_structured,
  input  logic [12:0]                 job_start,
  input  logic [11:0]                 job_length,
  output logic                        job_full,

  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][6:0]       entry_circuit,
  output logic [DEPTH-1:0][11:0]      entry_start,
  output logic [DEPTH-1:0][11:0]      entry_length,

  input  logic [7:0][12:0]            read_pos,

  output logic                        ctx_req,
  output logic [7:0]                  ctx_addr,
  input  logic                        ctx_gnt,
  input  logic                        ctx_rvalid,
  input  logic [63:0]                 ctx_rdata,

  output logic                        fill_write,
  output logic [2:0]                  fill_line,
  output logic [8:0]                  fill_addr,
  output logic [7:0]                  fill_byte_mask,
  input  logic [1:0]                  fill_credit
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  typedef enum logic [2:0] {
    F_IDLE,
    F_MASK,
    F_CLIP,
    F_OFFSET,
    F_COUNT,
    F_RUN,
    F_DRAIN
  } state_t;

  state_t state;

  // job queue
  logic [DEPTH-1:0]              occupied_q;
  logic [DEPTH-1:0]              valid_q;
  logic [DEPTH-1:0][6:0]         circuit_q;
  logic [DEPTH-1:0][2:0]         line_q;
  logic [DEPTH-1:0]              structured_q;
  logic [DEPTH-1:0][12:0]        start_q;
  logic [DEPTH-1:0][11:0]        length_q;
  logic [PTR_BITS-1:0]           head_q;
  logic [PTR_BITS-1:0]           tail_q;
  logic                          retire;

  assign job_full = &occupied_q;
  assign entry_valid = valid_q;
  assign entry_circuit = circuit_q;
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_start[entry] = start_q[entry][11:0];
    end
  end
  assign entry_length = length_q;

  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (32'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_q <= '0;
      valid_q <= '0;
      circuit_q <= '0;
      line_q <= '0;
      structured_q <= '0;
      start_q <= '0;
      length_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (retire) begin
        occupied_q[head_q] <= 1'b0;
        valid_q[head_q] <= 1'b0;
        head_q <= step(head_q);
      end

      // a restart drops the circuit's jobs, and a restarted circuit's new job replaces any left
      for (int entry = 0; entry < DEPTH; entry++) begin
        if ((job_cancel && circuit_q[entry] == job_circuit)
            || (restart_a && circuit_q[entry] == restart_a_circuit)
            || (restart_b && circuit_q[entry] == restart_b_circuit)) begin
          valid_q[entry] <= 1'b0;
        end
      end

      if (job_push && !occupied_q[tail_q]) begin
        occupied_q[tail_q] <= 1'b1;
        valid_q[tail_q] <= 1'b1;
        circuit_q[tail_q] <= job_circuit;
        line_q[tail_q] <= job_line;
        structured_q[tail_q] <= job_structured;
        start_q[tail_q] <= job_start;
        length_q[tail_q] <= job_length;
        tail_q <= step(tail_q);
      end
    end
  end

  // active job
  logic [2:0]  line;
  logic        structured;
  logic [31:0] mask;
  logic [11:0] cursor;
  logic [12:0] range_start;
  logic [11:0] range_length;
  logic [11:0] range_end;
  logic [12:0] play_q;
  logic [12:0] play_offset_q;
  logic [11:0] finish_pos;
  logic [8:0]  count;
  logic        first;
  logic [3:0]  words_done;
  logic [1:0]  credits_q [2];
  logic        stack;
  logic        credit_free;
  logic        credits_full;

  assign stack = line[2];
  assign credit_free = credits_q[stack] != 2'd0;
  assign credits_full = (credits_q[0] == 2'd2) && (credits_q[1] == 2'd2);

  // Clip to the playout position: the range starts at the next position to play if that is
  // inside it, and is dropped if playout has passed all of it. Both choices of start are
  // worked out side by side with the test.
  logic        play_ahead;
  logic        play_in_range;
  logic        play_past;
  logic [11:0] range_last;
  logic [6:0]  frames_from_play;
  logic [6:0]  frames_from_start;
  logic [8:0]  words_from_play;
  logic [8:0]  words_from_start;

  assign play_ahead = !play_offset_q[12];
  assign play_in_range = play_ahead && (play_offset_q[11:0] < range_length);
  assign play_past = play_ahead && !play_in_range;
  assign range_last = range_end - 12'd1;
  assign frames_from_play = range_end[11:5] - play_q[11:5];
  assign frames_from_start = range_end[11:5] - range_start[11:5];
  assign words_from_play = (range_last[11:3] - play_q[11:3]) + 9'd1;
  assign words_from_start = (range_last[11:3] - range_start[11:3]) + 9'd1;

  // frame mask of a structured job
  logic        last;
  logic [31:0] frame_mask;
  logic [3:0]  word_busy;
  logic [1:0]  word_pick;
  logic [3:0]  word_pick_onehot;
  logic [7:0]  word_mask;

  assign last = structured ? (count == 9'd0) : (count == 9'd1);

  always_comb begin
    frame_mask = mask;
    if (first) begin
      frame_mask = frame_mask & (32'hFFFF_FFFF << cursor[4:0]);
    end
    if (last) begin
      frame_mask = frame_mask & ~(32'hFFFF_FFFF << finish_pos[4:0]);
    end
    for (int word = 0; word < 4; word++) begin
      word_busy[word] = (frame_mask[8*word +: 8] != 8'd0) && !words_done[word];
    end
    word_pick = word_busy[0] ? 2'd0 : word_busy[1] ? 2'd1 : word_busy[2] ? 2'd2 : 2'd3;
    word_pick_onehot = 4'd1 << word_pick;
    word_mask = frame_mask[8*word_pick +: 8];
  end

  // byte mask of an unstructured word
  logic [7:0] stream_mask;

  always_comb begin
    stream_mask = 8'hFF;
    if (first) begin
      stream_mask = stream_mask & (8'hFF << cursor[2:0]);
    end
    if (last) begin
      stream_mask = stream_mask & (8'hFF >> (3'd7 - finish_pos[2:0]));
    end
  end

  logic head_ready;
  logic aborted;
  logic issue;

  assign head_ready = occupied_q[head_q];
  assign aborted = !valid_q[head_q];
  assign retire = (state == F_DRAIN) && credits_full;
  assign issue = (state == F_RUN) && !aborted && credit_free && (!structured || word_busy != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= F_IDLE;
      line <= '0;
      structured <= 1'b0;
      mask <= '0;
      cursor <= '0;
      range_start <= '0;
      range_length <= '0;
      range_end <= '0;
      play_q <= '0;
      play_offset_q <= '0;
      finish_pos <= '0;
      count <= '0;
      first <= 1'b0;
      words_done <= '0;
      ctx_req <= 1'b0;
      ctx_addr <= '0;
      fill_write <= 1'b0;
      fill_line <= '0;
      fill_addr <= '0;
      fill_byte_mask <= '0;
      credits_q[0] <= 2'd2;
      credits_q[1] <= 2'd2;
    end else begin
      fill_write <= 1'b0;
      if (ctx_req && ctx_gnt) begin
        ctx_req <= 1'b0;
      end

      case (state)
        F_IDLE: begin
          if (head_ready) begin
            line <= line_q[head_q];
            structured <= structured_q[head_q];
            range_start <= start_q[head_q];
            range_length <= length_q[head_q];
            if (aborted) begin
              state <= F_DRAIN;
            end else if (structured_q[head_q]) begin
              ctx_req <= 1'b1;
              ctx_addr <= {circuit_q[head_q], 1'b0};
              state <= F_MASK;
            end else begin
              state <= F_CLIP;
            end
          end
        end

        F_MASK: begin
          if (ctx_rvalid) begin
            mask <= ctx_rdata[31:0];
            state <= F_CLIP;
          end
        end

        F_CLIP: begin
          play_q <= read_pos[line];
          range_end <= range_start[11:0] + range_length;
          state <= F_OFFSET;
        end

        F_OFFSET: begin
          play_offset_q <= play_q - range_start;
          state <= F_COUNT;
        end

        F_COUNT: begin
          cursor <= play_in_range ? play_q[11:0] : range_start[11:0];
          finish_pos <= structured ? range_end : range_last;
          first <= 1'b1;
          words_done <= '0;
          if (structured) begin
            count <= {2'b0, play_in_range ? frames_from_play : frames_from_start};
          end else begin
            count <= play_in_range ? words_from_play : words_from_start;
          end
          if (aborted || play_past || (play_in_range ? play_q[11:0] == range_end : range_length == 12'd0)) begin
            state <= F_DRAIN;
          end else begin
            state <= F_RUN;
          end
        end

        F_RUN: begin
          if (aborted) begin
            state <= F_DRAIN;
          end else if (structured) begin
            if (word_busy == 4'd0) begin
              // frame done
              first <= 1'b0;
              words_done <= '0;
              cursor[11:5] <= cursor[11:5] + 7'd1;
              count <= count - 9'd1;
              if (last) begin
                state <= F_DRAIN;
              end
            end else if (credit_free) begin
              fill_write <= 1'b1;
              fill_line <= line;
              fill_addr <= {cursor[11:5], word_pick};
              fill_byte_mask <= word_mask;
              words_done <= words_done | word_pick_onehot;
            end
          end else if (credit_free) begin
            fill_write <= 1'b1;
            fill_line <= line;
            fill_addr <= cursor[11:3];
            fill_byte_mask <= stream_mask;
            first <= 1'b0;
            cursor <= {cursor[11:3] + 9'd1, 3'd0};
            count <= count - 9'd1;
            if (last) begin
              state <= F_DRAIN;
            end
          end
        end

        F_DRAIN: begin
          if (credits_full) begin
            state <= F_IDLE;
          end
        end

        default: begin
          state <= F_IDLE;
        end
      endcase

      // credits of the two stack buffers
      for (int side = 0; side < 2; side++) begin
        if (fill_credit[side] && !(issue && stack == side[0])) begin
          credits_q[side] <= credits_q[side] + 2'd1;
        end else if (!fill_credit[side] && issue && stack == side[0]) begin
          credits_q[side] <= credits_q[side] - 2'd1;
        end
      end
    end
  end

endmodule
