// Slot lookup shared by the eight playout units.
// A request first reads the timeslot map (through transmit_path) for the slot's circuit,
// then reads words 0 and 1 of that circuit's receive context for RX_ENABLE and the write
// position, each port taken in round robin with the requester carried beside the
// three-cycle read. SYNC, the restart flag, the write position and the filler jobs still
// pending then decide whether the byte plays, whether this is the circuit's underrun, and its
// fill. Positions carry one bit more than the buffer address, so that a full buffer, an
// empty one and a read position past WRITE are told apart.
module slot_lookup #(
  parameter int JOBS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0][15:0]      line_cfg,

  input  logic [7:0]            lookup_req,
  input  logic [7:0][4:0]       lookup_slot,
  input  logic [7:0][12:0]      lookup_pos,
  output logic [7:0]            lookup_done,
  output logic                  lookup_mapped,
  output logic                  lookup_play,
  output logic [6:0]            lookup_circuit,
  output logic [11:0]           lookup_fill,

  output logic                  ts_req,
  output logic [7:0]            ts_addr,
  input  logic                  ts_gnt,
  input  logic                  ts_rvalid,
  input  logic [15:0]           ts_rdata,

  output logic                  ctx_req,
  output logic [7:0]            ctx_addr,
  input  logic                  ctx_gnt,
  input  logic                  ctx_rvalid,
  input  logic [63:0]           ctx_rdata,

  output logic [6:0]            state_circuit,
  input  logic                  state_restart,
  output logic [6:0]            read_circuit,
  input  logic                  read_restart,

  input  logic [JOBS-1:0]       entry_valid,
  input  logic [JOBS-1:0][6:0]  entry_circuit,
  input  logic [JOBS-1:0][11:0] entry_start,
  input  logic [JOBS-1:0][11:0] entry_length,

  output logic                  underrun_set,
  output logic [6:0]            underrun_circuit,
  output logic                  ev_underrun
);

  localparam logic [2:0] P_IDLE = 3'd0;
  localparam logic [2:0] P_MAP = 3'd1;
  localparam logic [2:0] P_CONTEXT_WAIT = 3'd2;
  localparam logic [2:0] P_CONTEXT = 3'd3;
  localparam logic [2:0] P_DONE = 3'd4;

  function automatic logic [2:0] round_robin(input logic [7:0] pending, input logic [2:0] last);
    logic [15:0] rotated;
    logic [2:0]  offset;
    rotated = {pending, pending} >> (last + 3'd1);
    offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
    return last + 3'd1 + offset;
  endfunction

  // phase of each line's request
  logic [7:0][2:0] phase_q;
  logic [7:0][6:0] circuit_q;
  logic [7:0]      mapped_q;
  logic [7:0]      map_pending;
  logic [7:0]      context_pending;

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      map_pending[line] = lookup_req[line] && (phase_q[line] == P_IDLE);
      context_pending[line] = phase_q[line] == P_CONTEXT_WAIT;
    end
  end

  // map port
  logic [2:0]      map_last_q;
  logic [2:0]      map_id_q;
  logic [2:0]      map_pick;
  logic            map_take;
  logic [2:0]      map_tag_valid_q;
  logic [2:0][2:0] map_tag_id_q;

  assign map_pick = round_robin(map_pending, map_last_q);
  assign map_take = (map_pending != 8'd0) && (!ts_req || ts_gnt);

  // context port
  logic [2:0]      context_last_q;
  logic [2:0]      context_id_q;
  logic [2:0]      context_pick;
  logic            context_take;
  logic            context_beat_q;
  logic [2:0]      context_tag_valid_q;
  logic [2:0]      context_tag_beat_q;
  logic [2:0]      context_tag_restart_q;
  logic [2:0][2:0] context_tag_id_q;
  logic            enable_q;

  assign context_pick = round_robin(context_pending, context_last_q);
  assign context_take = (context_pending != 8'd0) && (!ctx_req || (ctx_gnt && context_beat_q));

  // word 1 read back, with the circuit, position and restart flag of its request
  logic        u_valid_q;
  logic [2:0]  u_id_q;
  logic [6:0]  u_circuit_q;
  logic [12:0] u_pos_q;
  logic        u_restart_q;
  logic        u_enabled_q;
  logic        u_sync_q;
  logic [12:0] u_write_q;

  // restart and pending filler ranges
  logic        v_valid_q;
  logic [2:0]  v_id_q;
  logic        v_mapped_q;
  logic        v_enabled_q;
  logic        v_sync_q;
  logic [6:0]  v_circuit_q;
  logic        v_restart_q;
  logic        v_mute_q;
  logic [12:0] v_pos_q;
  logic [12:0] v_write_q;
  logic        v_structured_q;
  logic [JOBS-1:0] muted;

  // The restart flag is sampled in the cycle the word 1 read is issued as well as when the
  // word returns. A HUNT cell's flag reads clear only from the cycle its write-back is granted,
  // which no lookup read can share, so a word read before the write-back always comes with
  // the flag still set.
  assign read_circuit = ctx_addr[7:1];
  assign state_circuit = u_circuit_q;

  always_comb begin
    for (int entry = 0; entry < JOBS; entry++) begin
      muted[entry] = entry_valid[entry]
                   && (entry_circuit[entry] == u_circuit_q)
                   && ((u_pos_q[11:0] - entry_start[entry]) < entry_length[entry]);
    end
  end

  // decision: the position is before WRITE when WRITE lies 1 to 4,096 positions ahead of it
  // (a frame counts 32 positions on a structured line), so a buffer that is exactly full
  // still plays, and a position at or past WRITE, by up to a window, is the underrun
  logic        v_live;
  logic [12:0] v_ahead;
  logic        v_beyond;
  logic        v_underrun;
  logic        v_play;
  logic [11:0] v_fill;

  assign v_ahead = v_write_q - v_pos_q - 13'd1;

  always_comb begin
    v_live = v_mapped_q && v_enabled_q && v_sync_q && !v_restart_q && !v_mute_q;
    v_beyond = v_ahead[12];
    if (v_structured_q) begin
      v_fill = {4'd0, v_write_q[12:5] - v_pos_q[12:5]};
    end else begin
      v_fill = v_ahead[11:0];
    end
    v_underrun = v_live && v_beyond;
    v_play = v_live && !v_beyond;
    if (!v_mapped_q || !v_enabled_q || !v_sync_q || v_restart_q || v_beyond) begin
      v_fill = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      circuit_q <= '0;
      mapped_q <= '0;
      map_last_q <= '0;
      map_id_q <= '0;
      map_tag_valid_q <= '0;
      map_tag_id_q <= '0;
      ts_req <= 1'b0;
      ts_addr <= '0;
      context_last_q <= '0;
      context_id_q <= '0;
      context_beat_q <= 1'b0;
      context_tag_valid_q <= '0;
      context_tag_beat_q <= '0;
      context_tag_restart_q <= '0;
      context_tag_id_q <= '0;
      enable_q <= 1'b0;
      ctx_req <= 1'b0;
      ctx_addr <= '0;
      u_valid_q <= 1'b0;
      u_id_q <= '0;
      u_circuit_q <= '0;
      u_pos_q <= '0;
      u_restart_q <= 1'b0;
      u_enabled_q <= 1'b0;
      u_sync_q <= 1'b0;
      u_write_q <= '0;
      v_valid_q <= 1'b0;
      v_id_q <= '0;
      v_mapped_q <= 1'b0;
      v_enabled_q <= 1'b0;
      v_sync_q <= 1'b0;
      v_circuit_q <= '0;
      v_restart_q <= 1'b0;
      v_mute_q <= 1'b0;
      v_pos_q <= '0;
      v_write_q <= '0;
      v_structured_q <= 1'b0;
      lookup_done <= '0;
      lookup_mapped <= 1'b0;
      lookup_play <= 1'b0;
      lookup_circuit <= '0;
      lookup_fill <= '0;
      underrun_set <= 1'b0;
      underrun_circuit <= '0;
      ev_underrun <= 1'b0;
    end else begin
      // the requester drops its request in the cycle it sees done
      for (int line = 0; line < 8; line++) begin
        if (phase_q[line] == P_DONE) begin
          phase_q[line] <= P_IDLE;
        end
      end

      // timeslot map
      if (ts_req && ts_gnt) begin
        ts_req <= 1'b0;
      end
      if (map_take) begin
        ts_req <= 1'b1;
        ts_addr <= {map_pick, lookup_slot[map_pick]};
        map_id_q <= map_pick;
        map_last_q <= map_pick;
        phase_q[map_pick] <= P_MAP;
      end
      map_tag_valid_q <= {map_tag_valid_q[1:0], ts_req & ts_gnt};
      map_tag_id_q <= {map_tag_id_q[1:0], map_id_q};
      if (ts_rvalid && map_tag_valid_q[2]) begin
        circuit_q[map_tag_id_q[2]] <= ts_rdata[6:0];
        mapped_q[map_tag_id_q[2]] <= ts_rdata[15];
        phase_q[map_tag_id_q[2]] <= P_CONTEXT_WAIT;
      end

      // receive context, word 0 then word 1
      if (ctx_req && ctx_gnt) begin
        if (context_beat_q) begin
          ctx_req <= 1'b0;
          context_beat_q <= 1'b0;
        end else begin
          ctx_addr[0] <= 1'b1;
          context_beat_q <= 1'b1;
        end
      end
      if (context_take) begin
        ctx_req <= 1'b1;
        ctx_addr <= {circuit_q[context_pick], 1'b0};
        context_beat_q <= 1'b0;
        context_id_q <= context_pick;
        context_last_q <= context_pick;
        phase_q[context_pick] <= P_CONTEXT;
      end
      context_tag_valid_q <= {context_tag_valid_q[1:0], ctx_req & ctx_gnt};
      context_tag_beat_q <= {context_tag_beat_q[1:0], context_beat_q};
      context_tag_restart_q <= {context_tag_restart_q[1:0], read_restart};
      context_tag_id_q <= {context_tag_id_q[1:0], context_id_q};
      if (ctx_rvalid && context_tag_valid_q[2] && !context_tag_beat_q[2]) begin
        enable_q <= ctx_rdata[63];
      end
      u_valid_q <= ctx_rvalid && context_tag_valid_q[2] && context_tag_beat_q[2];
      u_id_q <= context_tag_id_q[2];
      u_circuit_q <= circuit_q[context_tag_id_q[2]];
      u_pos_q <= lookup_pos[context_tag_id_q[2]];
      u_restart_q <= context_tag_restart_q[2];
      u_enabled_q <= enable_q;
      u_sync_q <= ctx_rdata[20];
      u_write_q <= {ctx_rdata[34], ctx_rdata[11:0]};

      // state; an underrun decided in the last two cycles is forwarded
      v_valid_q <= u_valid_q;
      v_id_q <= u_id_q;
      v_mapped_q <= mapped_q[u_id_q];
      v_enabled_q <= u_enabled_q;
      v_sync_q <= u_sync_q;
      v_circuit_q <= u_circuit_q;
      v_restart_q <= u_restart_q
                   || state_restart
                   || (v_valid_q && v_underrun && v_circuit_q == u_circuit_q)
                   || (underrun_set && underrun_circuit == u_circuit_q);
      v_mute_q <= muted != '0;
      v_pos_q <= u_pos_q;
      v_write_q <= u_write_q;
      v_structured_q <= line_cfg[u_id_q][2];

      // answer
      lookup_done <= '0;
      underrun_set <= 1'b0;
      ev_underrun <= 1'b0;
      if (v_valid_q) begin
        lookup_done[v_id_q] <= 1'b1;
        phase_q[v_id_q] <= P_DONE;
        lookup_mapped <= v_mapped_q;
        lookup_play <= v_play;
        lookup_circuit <= v_circuit_q;
        lookup_fill <= v_fill;
        underrun_set <= v_underrun;
        underrun_circuit <= v_circuit_q;
        ev_underrun <= v_underrun;
      end
    end
  end

endmodule
