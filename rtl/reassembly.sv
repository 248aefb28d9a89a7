// Cell reassembly for the 128 receive circuits.
// The cell at the head of the cell-in FIFO is checked against its circuit context in
// u_rxctx (PTI, VPI/VCI, sequence count, structure pointer), and its payload is written
// into its line's jitter buffer beyond any gap that lost cells left, one byte per cycle on
// a structured line and one masked word per cycle on an unstructured one. Gaps go to the
// filler as jobs, word 1 of the context is written back as the cell is popped, and the
// per-circuit restart flags that playout checks are held here in flops.
module reassembly (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_cell_valid,
  output logic [2:0]       in_word_sel,
  input  logic [63:0]      in_word,
  output logic             in_cell_pop,

  input  logic [7:0][15:0] line_cfg,
  input  logic [7:0][11:0] line_delay,
  input  logic [7:0][12:0] read_pos,

  output logic             ctx_req,
  output logic             ctx_we,
  output logic [7:0]       ctx_addr,
  output logic [63:0]      ctx_wdata,
  input  logic             ctx_rvalid,
  input  logic [63:0]      ctx_rdata,
  output logic             hold_spi,

  output logic             jb_write,
  output logic [2:0]       jb_line,
  output logic [8:0]       jb_addr,
  output logic [63:0]      jb_wdata,
  output logic [7:0]       jb_byte_mask,

  output logic             job_push,
  output logic             job_cancel,
  output logic             restart_set,
  output logic [6:0]       restart_circuit,
  output logic [6:0]       job_circuit,
  output logic [2:0]       job_line,
  output logic             job_structured,
  output logic [12:0]      job_start,
  output logic [11:0]      job_length,
  input  logic             job_full,

  input  logic [6:0]       state_circuit,
  output logic             state_restart,
  input  logic [6:0]       read_circuit,
  output logic             read_restart,
  input  logic             underrun_set,
  input  logic [6:0]       underrun_circuit,

  output logic [7:0]       rx_rts_valid,
  output logic [7:0][3:0]  rx_rts,

  output logic             ev_rx_cell,
  output logic             ev_misinserted,
  output logic             ev_oam,
  output logic             ev_hdr_error,
  output logic             ev_pointer,
  output logic             ev_overflow,
  output logic [2:0]       ev_lost,
  output logic             rx_cycles_valid,
  output logic [7:0]       rx_cycles
);

  // running state fields in context word 1
  localparam int W1_POS = 0;
  localparam int W1_INDEX = 12;
  localparam int W1_EXPECTED = 17;
  localparam int W1_SYNC = 20;
  localparam int W1_DETECT = 21;
  localparam int W1_MISINSERTED = 22;
  localparam int W1_CAND_VALID = 23;
  localparam int W1_CAND = 24;
  localparam int W1_RTS_INTACT = 29;
  localparam int W1_RTS = 30;
  localparam int W1_LAP = 34;

  // quotient and remainder tables for 46 and 47 bytes over n slots
  typedef logic [5:0] table_t [32];

  function automatic table_t divide_table(input int dividend, input bit remainder);
    table_t result;
    result[0] = '0;
    for (int n = 1; n < 32; n++) begin
      result[n] = remainder ? 6'(dividend % n) : 6'(dividend / n);
    end
    return result;
  endfunction

  localparam table_t QUOTIENT_47 = divide_table(47, 1'b0);
  localparam table_t REMAINDER_47 = divide_table(47, 1'b1);
  localparam table_t QUOTIENT_46 = divide_table(46, 1'b0);
  localparam table_t REMAINDER_46 = divide_table(46, 1'b1);

  // frames and slots spanned by d lost cells of 47 bytes, (47 d) / n and (47 d) mod n, at
  // entry 32 d + n
  typedef logic [7:0] gap_table_t [256];

  function automatic gap_table_t lost_table(input bit remainder);
    gap_table_t result;
    for (int entry = 0; entry < 256; entry++) begin
      result[entry] = '0;
      if (entry / 32 <= 4 && entry % 32 != 0) begin
        result[entry] = remainder ? 8'((47 * (entry / 32)) % (entry % 32))
                                  : 8'((47 * (entry / 32)) / (entry % 32));
      end
    end
    return result;
  endfunction

  localparam gap_table_t LOST_QUOTIENT = lost_table(1'b0);
  localparam gap_table_t LOST_REMAINDER = lost_table(1'b1);

  // balanced population counts
  function automatic logic [2:0] count4(input logic [3:0] bits);
    return {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    return {1'b0, count4(bits[3:0])} + {1'b0, count4(bits[7:4])};
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    return {1'b0, count8(bits[7:0])} + {1'b0, count8(bits[15:8])};
  endfunction

  function automatic logic [5:0] count32(input logic [31:0] bits);
    return {1'b0, count16(bits[15:0])} + {1'b0, count16(bits[31:16])};
  endfunction

  // lowest set bit as a tree of 2:1 steps; bit 5 flags an empty input
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [15:0]      any1;
    logic [15:0]      index1;
    logic [7:0]       any2;
    logic [7:0][1:0]  index2;
    logic [3:0]       any3;
    logic [3:0][2:0]  index3;
    logic [1:0]       any4;
    logic [1:0][3:0]  index4;
    for (int i = 0; i < 16; i++) begin
      any1[i] = bits[2*i] | bits[2*i+1];
      index1[i] = ~bits[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      any2[i] = any1[2*i] | any1[2*i+1];
      index2[i] = any1[2*i] ? {1'b0, index1[2*i]} : {1'b1, index1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      any3[i] = any2[2*i] | any2[2*i+1];
      index3[i] = any2[2*i] ? {1'b0, index2[2*i]} : {1'b1, index2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      any4[i] = any3[2*i] | any3[2*i+1];
      index4[i] = any3[2*i] ? {1'b0, index3[2*i]} : {1'b1, index3[2*i+1]};
    end
    return {~(any4[0] | any4[1]), any4[0] ? {1'b0, index4[0]} : {1'b1, index4[1]}};
  endfunction

  // CRC-3 residue of each code bit, bit 6 (CSI) down to bit 0
  function automatic logic [2:0] residue(input int position);
    case (position)
      0: return 3'b001;
      1: return 3'b010;
      2: return 3'b100;
      3: return 3'b011;
      4: return 3'b110;
      5: return 3'b111;
      default: return 3'b101;
    endcase
  endfunction

  typedef enum logic [3:0] {
    S_IDLE,
    S_CONTEXT,
    S_GAP,
    S_REDUCE,
    S_ALIGN,
    S_SELECT,
    S_CHECK,
    S_LOAD,
    S_WRITE
  } state_t;

  state_t state;

  // per-circuit restart flags
  logic [127:0] restart_q;
  logic         flag_set;
  logic         flag_clear;

  // cell and context; the walker's word register holds the header until the payload starts
  logic [63:0] header_q;
  logic [6:0]  circuit_q;
  logic        issue_second_q;
  logic        context_seen_q;
  logic [7:0]  cycles_q;
  logic        match_q;
  logic [2:0]  line_q;
  logic        structured_q;
  logic [31:0] mask_q;
  logic [5:0]  slots_q;
  logic [4:0]  low_slot_q;

  // effective running state and the values to write back
  logic [12:0] pos_q;
  logic [4:0]  index_q;
  logic        cand_valid_q;
  logic [4:0]  cand_q;
  logic        intact_q;
  logic [3:0]  rts_q;
  logic [2:0]  next_expected_q;
  logic        next_sync_q;
  logic        next_detect_q;
  logic        next_misinserted_q;
  logic        next_cand_valid_q;
  logic [4:0]  next_cand_q;
  logic        next_intact_q;
  logic [3:0]  next_rts_q;

  // decision
  logic        hunt_q;
  logic [2:0]  lost_q;
  logic        lost_zero_q;
  logic        pointer_cell_q;
  logic [6:0]  pointer_q;
  logic [1:0]  reduce_step_q;
  logic [5:0]  skip_q;
  logic [2:0]  sc_q;
  logic        csi_q;
  logic [12:0] read_q;
  logic [11:0] delay_q;
  logic [5:0]  quotient_len_q;
  logic [5:0]  remainder_len_q;
  logic [7:0]  slots2_q;
  logic        restart_now_q;
  logic        gap_ready_q;
  logic [4:0]  lost_remainder;
  logic [7:0]  frame_base_q;
  logic [8:0]  dist_base_q;
  logic        oam_q;
  logic        misinserted_q;
  logic        hdr_error_q;
  logic        pointer_error_q;
  logic        overflow_q;
  logic        restart_cell_q;

  // positions through the pipeline
  logic [4:0]  index1_q;
  logic [7:0]  frame1_q;
  logic [8:0]  dist1_q;
  logic [5:0]  played_q;
  logic [4:0]  half_count_q;
  logic [3:0][3:0] quarter_count_q;
  logic [4:0]  start_index_q;
  logic [7:0]  start_frame_q;
  logic [8:0]  start_dist_q;
  logic        job_pending_q;
  logic        job_hunt_q;
  logic [12:0] job_end_q;
  logic [12:0] start_byte_q;
  logic [1:0]  select_base_q;
  logic [2:0]  select_index_q;
  logic [7:0]  select_block_q;

  // write walker
  logic [7:0]  walk_frame_q;
  logic [4:0]  walk_slot_q;
  logic [4:0]  walk_index_q;
  logic [5:0]  walk_byte_q;
  logic [5:0]  walk_left_q;
  logic [63:0] walk_prev_q;
  logic [8:0]  walk_addr_q;
  logic [2:0]  walk_shift_q;
  logic [7:0]  walk_first_mask_q;
  logic [7:0]  walk_last_mask_q;
  logic        walk_first_q;

  // header fields
  logic [7:0]  cell_vpi;
  logic [15:0] cell_vci;
  logic [7:0]  sar;
  logic [7:0]  pointer_byte;

  assign cell_vpi = {header_q[3:0], header_q[15:12]};
  assign cell_vci = {header_q[11:8], header_q[23:16], header_q[31:28]};
  assign sar = header_q[47:40];
  assign pointer_byte = header_q[55:48];

  // sequence number protection
  logic [2:0] syndrome;
  logic       parity_error;
  logic [6:0] code_fixed;
  logic [3:0] sn;

  always_comb begin
    syndrome = '0;
    for (int i = 0; i < 7; i++) begin
      if (sar[i+1]) begin
        syndrome = syndrome ^ residue(i);
      end
    end
    parity_error = ^sar;
    code_fixed = sar[7:1];
    for (int i = 0; i < 7; i++) begin
      if (parity_error && syndrome == residue(i)) begin
        code_fixed[i] = ~sar[i+1];
      end
    end
  end

  assign sn = code_fixed[6:3];

  // decision on the running state word
  logic        restart_now;
  logic        detect_mode;
  logic        sn_error;
  logic        sn_multiple;
  logic        sn_valid;
  logic [2:0]  expected_now;
  logic [2:0]  distance;
  logic [12:0] run_pos;
  logic [4:0]  run_index;
  logic        run_sync;
  logic        run_misinserted;

  assign restart_now = restart_now_q;
  assign run_pos = restart_now ? 13'd0 : {ctx_rdata[W1_LAP], ctx_rdata[W1_POS +: 12]};
  assign run_index = restart_now ? 5'd0 : ctx_rdata[W1_INDEX +: 5];
  assign run_sync = ~restart_now & ctx_rdata[W1_SYNC];
  assign run_misinserted = ~restart_now & ctx_rdata[W1_MISINSERTED];
  assign detect_mode = run_sync & ctx_rdata[W1_DETECT];
  assign expected_now = restart_now ? 3'd0 : ctx_rdata[W1_EXPECTED +: 3];
  assign sn_error = parity_error | (syndrome != 3'd0);
  assign sn_multiple = ~parity_error & (syndrome != 3'd0);
  assign sn_valid = detect_mode ? ~sn_error : ~sn_multiple;
  assign distance = sn[2:0] - expected_now;

  // context word 0 checks
  logic [5:0] mask_count;
  logic       context_match;
  logic       line_structured;

  logic [5:0] mask_low;

  assign mask_count = count32(ctx_rdata[31:0]);
  assign mask_low = lowest_set(ctx_rdata[31:0]);
  assign line_structured = line_cfg[ctx_rdata[62:60]][2];
  assign context_match = ctx_rdata[63]
                       & (ctx_rdata[58:51] == cell_vpi)
                       & (ctx_rdata[50:35] == cell_vci)
                       & (~line_structured | ((mask_count != 6'd0) & (mask_count != 6'd32)));

  // Gap advance over n slots. A gap of d lost cells is 47 d bytes, one less for a lost
  // pointer cell. From slot index i it ends (i + r - lost_zero + n) / n - 1 frames beyond
  // the q frames of (47 d) / n, with r = (47 d) mod n. The table look-up and the frame sums
  // take the first of two gap cycles.
  logic [7:0] gap_sum;
  logic [7:0] gap_less_one;
  logic [7:0] gap_less_two;
  logic [1:0] gap_wraps;
  logic [4:0] gap_index;
  logic [7:0] lost_quotient;
  logic [7:0] lost_bytes;
  logic [7:0] read_frame;
  logic [7:0] distance_old;
  logic [7:0] distance_ahead;

  assign lost_quotient = LOST_QUOTIENT[{lost_q, slots_q[4:0]}];

  always_comb begin
    case (lost_q)
      3'd1: lost_bytes = 8'd47;
      3'd2: lost_bytes = 8'd94;
      3'd3: lost_bytes = 8'd141;
      3'd4: lost_bytes = 8'd188;
      default: lost_bytes = 8'd0;
    endcase
  end

  assign gap_sum = {3'b0, index_q} + {3'b0, lost_remainder} + {2'b0, slots_q} - {7'b0, lost_zero_q};
  assign gap_less_one = gap_sum - {2'b0, slots_q};
  assign gap_less_two = gap_sum - slots2_q;

  always_comb begin
    if (gap_sum >= slots2_q) begin
      gap_wraps = 2'd2;
      gap_index = gap_less_two[4:0];
    end else if (gap_sum >= {2'b0, slots_q}) begin
      gap_wraps = 2'd1;
      gap_index = gap_less_one[4:0];
    end else begin
      gap_wraps = 2'd0;
      gap_index = gap_sum[4:0];
    end
  end

  // WRITE lies 0 to 128 frames ahead of the read frame, or behind it while an underrun is on
  // its way, which counts as no distance
  assign read_frame = read_q[12:5];
  assign distance_old = pos_q[12:5] - read_frame;
  assign distance_ahead = (distance_old > 8'd128) ? 8'd0 : distance_old;

  // pointer check and realignment; pointer_q holds the offset reduced modulo n
  logic [6:0] pointer;
  logic       pointer_parity_ok;
  logic       pointer_dummy;
  logic       pointer_ok;
  logic [6:0] pointer_sum;
  logic [4:0] delta;
  logic       agree;
  logic [5:0] realign_sum;
  logic [5:0] hunt_remainder;

  assign pointer = pointer_byte[6:0];
  assign pointer_parity_ok = ~^pointer_byte;
  assign pointer_dummy = pointer_parity_ok & (pointer == 7'd127);
  assign pointer_ok = pointer_parity_ok & (pointer <= 7'd93);
  assign pointer_sum = {2'b0, index1_q} + pointer_q;
  assign delta = (pointer_sum >= {1'b0, slots_q}) ? 5'(pointer_sum - {1'b0, slots_q}) : pointer_sum[4:0];
  assign agree = pointer_cell_q & pointer_ok & (delta != 5'd0) & cand_valid_q & (cand_q == delta);
  assign realign_sum = {1'b0, index1_q} + slots_q - {1'b0, delta};
  assign hunt_remainder = remainder_len_q - pointer_q[5:0];

  // two restoring steps per cycle, only for a pointer of n or more
  logic [2:0]  reduce_shift;
  logic [12:0] reduce_high;
  logic [12:0] reduce_low;
  logic [6:0]  reduce_first;
  logic [6:0]  reduce_next;

  assign reduce_shift = 3'd6 - {reduce_step_q, 1'b0};
  assign reduce_high = {7'b0, slots_q} << reduce_shift;
  assign reduce_low = {7'b0, slots_q} << (reduce_shift - 3'd1);
  assign reduce_first = ({6'b0, pointer_q} >= reduce_high) ? 7'({6'b0, pointer_q} - reduce_high) : pointer_q;
  assign reduce_next = (reduce_shift != 3'd0 && {6'b0, reduce_first} >= reduce_low)
                     ? 7'({6'b0, reduce_first} - reduce_low) : reduce_first;

  // select the slot holding index start_index_q, first half, from the counts of the mask's
  // quarters taken in the gap cycle
  logic       select_upper16;
  logic [4:0] select_rest16;
  logic [3:0] select_count8;
  logic       select_upper8;

  always_comb begin
    select_upper16 = start_index_q >= half_count_q;
    select_rest16 = select_upper16 ? start_index_q - half_count_q : start_index_q;
    select_count8 = select_upper16 ? quarter_count_q[2] : quarter_count_q[0];
    select_upper8 = select_rest16 >= {1'b0, select_count8};
  end

  // second half of the select
  logic [3:0] select_block4;
  logic [2:0] select_rest4;
  logic [1:0] select_block2;
  logic [2:0] select_rest2;
  logic       select_upper4;
  logic       select_upper2;
  logic       select_upper1;
  logic [2:0] select_count4;
  logic [4:0] start_slot;

  assign select_count4 = count4(select_block_q[3:0]);

  always_comb begin
    select_upper4 = select_index_q >= select_count4;
    select_block4 = select_upper4 ? select_block_q[7:4] : select_block_q[3:0];
    select_rest4 = select_upper4 ? select_index_q - select_count4 : select_index_q;
    select_upper2 = select_rest4 >= ({2'b0, select_block4[0]} + {2'b0, select_block4[1]});
    select_block2 = select_upper2 ? select_block4[3:2] : select_block4[1:0];
    select_rest2 = select_upper2 ? select_rest4 - ({2'b0, select_block4[0]} + {2'b0, select_block4[1]}) : select_rest4;
    select_upper1 = (select_rest2 != 3'd0) | ~select_block2[0];
  end

  assign start_slot = {select_base_q, select_upper4, select_upper2, select_upper1};

  // The last payload byte overflows from 128 frames beyond the read frame on, and in frame
  // 128 itself from the first slot not yet played. It lies q frames on from the start, one
  // more after a wrap past slot n - 1 and one less when it ends exactly on slot n - 1. The
  // four cases are worked out side by side, and the end slot picks one.
  logic [5:0] end_sum;
  logic [9:0] end_dist;
  logic [6:0] played_past;
  logic       last_after_slots;
  logic       last_after_sum;
  logic       last_after_wrap;
  logic       structured_overflow;

  assign end_sum = {1'b0, start_index_q} + remainder_len_q;
  assign end_dist = {1'b0, start_dist_q} + {4'b0, quotient_len_q};
  assign played_past = {1'b0, slots_q} + {1'b0, played_q};
  assign last_after_slots = slots_q > played_q;
  assign last_after_sum = end_sum > played_q;
  assign last_after_wrap = {1'b0, end_sum} > played_past;

  always_comb begin
    if (end_sum < slots_q && end_sum == 6'd0) begin
      structured_overflow = (end_dist > 10'd129) || ((end_dist == 10'd129) && last_after_slots);
    end else if (end_sum < slots_q) begin
      structured_overflow = (end_dist > 10'd128) || ((end_dist == 10'd128) && last_after_sum);
    end else if (end_sum == slots_q) begin
      structured_overflow = (end_dist > 10'd128) || ((end_dist == 10'd128) && last_after_slots);
    end else begin
      structured_overflow = (end_dist > 10'd127) || ((end_dist == 10'd127) && last_after_wrap);
    end
  end

  // unstructured start and overflow; WRITE behind the read byte counts as no distance
  logic [12:0] stream_start;
  logic [12:0] stream_ahead;
  logic [12:0] stream_last;

  assign stream_start = hunt_q ? read_q + {1'b0, delay_q} : pos_q + {5'b0, lost_bytes};
  assign stream_ahead = pos_q - read_q;
  assign stream_last = hunt_q
                     ? {1'b0, delay_q} + 13'd46
                     : ((stream_ahead > 13'd4096) ? 13'd0 : stream_ahead) + {5'b0, lost_bytes} + 13'd46;

  // structured walker step
  logic [5:0]  next_set;
  logic        walk_wrap;
  logic [4:0]  walk_next_slot;
  logic [7:0]  walk_next_frame;
  logic [4:0]  walk_next_index;
  logic [7:0]  walk_byte;
  logic [127:0] walk_pair;
  logic [63:0] walk_shifted;
  logic [7:0]  walk_mask;

  assign next_set = lowest_set(mask_q & ~((32'd2 << walk_slot_q) - 32'd1));
  assign walk_wrap = next_set[5];
  assign walk_next_slot = walk_wrap ? low_slot_q : next_set[4:0];
  assign walk_next_frame = walk_wrap ? walk_frame_q + 8'd1 : walk_frame_q;
  assign walk_next_index = walk_wrap ? 5'd0 : walk_index_q + 5'd1;
  assign walk_byte = header_q[8*walk_byte_q[2:0] +: 8];
  assign walk_pair = {header_q, walk_prev_q};
  assign walk_shifted = walk_pair[8*walk_shift_q +: 64];

  always_comb begin
    walk_mask = 8'hFF;
    if (walk_first_q) begin
      walk_mask = walk_first_mask_q;
    end else if (walk_left_q == 6'd1) begin
      walk_mask = walk_last_mask_q;
    end
  end

  // jitter buffer write, registered at the stack
  assign jb_write = state == S_WRITE;
  assign jb_line = line_q;
  assign jb_addr = structured_q ? {walk_frame_q[6:0], walk_slot_q[4:3]} : walk_addr_q;
  assign jb_wdata = structured_q ? {8{walk_byte}} : walk_shifted;
  assign jb_byte_mask = structured_q ? 8'd1 << walk_slot_q[2:0] : walk_mask;

  // write-back word
  logic [12:0] final_pos;
  logic [4:0]  final_index;
  logic [63:0] running_word;

  always_comb begin
    running_word = '0;
    running_word[W1_POS +: 12] = final_pos[11:0];
    running_word[W1_LAP] = final_pos[12];
    running_word[W1_INDEX +: 5] = final_index;
    running_word[W1_EXPECTED +: 3] = next_expected_q;
    running_word[W1_SYNC] = next_sync_q;
    running_word[W1_DETECT] = next_detect_q;
    running_word[W1_MISINSERTED] = next_misinserted_q;
    running_word[W1_CAND_VALID] = next_cand_valid_q;
    running_word[W1_CAND +: 5] = next_cand_q;
    running_word[W1_RTS_INTACT] = next_intact_q;
    running_word[W1_RTS +: 4] = next_rts_q;
  end

  always_comb begin
    final_pos = pos_q;
    final_index = index_q;
    if (state == S_WRITE && structured_q) begin
      final_pos = {walk_next_frame, walk_next_slot};
      final_index = walk_next_index;
    end else if (state == S_WRITE) begin
      final_pos = start_byte_q + 13'd47;
    end
  end

  // job range
  logic [12:0] job_from;
  logic [12:0] job_to;

  always_comb begin
    if (structured_q) begin
      job_from = hunt_q ? read_q : pos_q;
      job_to = {start_frame_q, start_slot};
    end else begin
      job_from = hunt_q ? read_q : pos_q;
      job_to = start_byte_q;
    end
  end

  // receive residue
  logic       residue_intact;
  logic [3:0] residue_bits;

  always_comb begin
    residue_intact = (sc_q == 3'd1) | (intact_q & ~hunt_q & (lost_q == 3'd0));
    residue_bits = rts_q;
    if (sc_q[0]) begin
      residue_bits[3 - sc_q[2:1]] = csi_q;
    end
  end

  // sequencing
  logic finish;
  logic finish_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      in_word_sel <= '0;
      in_cell_pop <= 1'b0;
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= '0;
      ctx_wdata <= '0;
      hold_spi <= 1'b0;
      job_push <= 1'b0;
      job_cancel <= 1'b0;
      job_circuit <= '0;
      job_line <= '0;
      job_structured <= 1'b0;
      job_start <= '0;
      job_length <= '0;
      job_pending_q <= 1'b0;
      job_hunt_q <= 1'b0;
      job_end_q <= '0;
      rx_rts_valid <= '0;
      rx_rts <= '0;
      ev_rx_cell <= 1'b0;
      ev_misinserted <= 1'b0;
      ev_oam <= 1'b0;
      ev_hdr_error <= 1'b0;
      ev_pointer <= 1'b0;
      ev_overflow <= 1'b0;
      ev_lost <= '0;
      rx_cycles_valid <= 1'b0;
      rx_cycles <= '0;
      header_q <= '0;
      circuit_q <= '0;
      issue_second_q <= 1'b0;
      context_seen_q <= 1'b0;
      cycles_q <= '0;
      match_q <= 1'b0;
      line_q <= '0;
      structured_q <= 1'b0;
      mask_q <= '0;
      slots_q <= '0;
      low_slot_q <= '0;
      pos_q <= '0;
      index_q <= '0;
      cand_valid_q <= 1'b0;
      cand_q <= '0;
      intact_q <= 1'b0;
      rts_q <= '0;
      next_expected_q <= '0;
      next_sync_q <= 1'b0;
      next_detect_q <= 1'b0;
      next_misinserted_q <= 1'b0;
      next_cand_valid_q <= 1'b0;
      next_cand_q <= '0;
      next_intact_q <= 1'b0;
      next_rts_q <= '0;
      hunt_q <= 1'b0;
      lost_q <= '0;
      lost_zero_q <= 1'b0;
      pointer_cell_q <= 1'b0;
      pointer_q <= '0;
      reduce_step_q <= '0;
      skip_q <= '0;
      sc_q <= '0;
      csi_q <= 1'b0;
      read_q <= '0;
      delay_q <= '0;
      quotient_len_q <= '0;
      remainder_len_q <= '0;
      slots2_q <= '0;
      restart_now_q <= 1'b0;
      gap_ready_q <= 1'b0;
      lost_remainder <= '0;
      frame_base_q <= '0;
      dist_base_q <= '0;
      oam_q <= 1'b0;
      misinserted_q <= 1'b0;
      hdr_error_q <= 1'b0;
      pointer_error_q <= 1'b0;
      overflow_q <= 1'b0;
      restart_cell_q <= 1'b0;
      index1_q <= '0;
      frame1_q <= '0;
      dist1_q <= '0;
      played_q <= '0;
      half_count_q <= '0;
      quarter_count_q <= '0;
      start_index_q <= '0;
      start_frame_q <= '0;
      start_dist_q <= '0;
      start_byte_q <= '0;
      select_base_q <= '0;
      select_index_q <= '0;
      select_block_q <= '0;
      walk_frame_q <= '0;
      walk_slot_q <= '0;
      walk_index_q <= '0;
      walk_byte_q <= '0;
      walk_left_q <= '0;
      walk_prev_q <= '0;
      walk_addr_q <= '0;
      walk_shift_q <= '0;
      walk_first_mask_q <= '0;
      walk_last_mask_q <= '0;
      walk_first_q <= 1'b0;
    end else begin
      in_cell_pop <= 1'b0;
      job_pending_q <= 1'b0;
      rx_rts_valid <= '0;
      ev_rx_cell <= 1'b0;
      ev_misinserted <= 1'b0;
      ev_oam <= 1'b0;
      ev_hdr_error <= 1'b0;
      ev_pointer <= 1'b0;
      ev_overflow <= 1'b0;
      ev_lost <= '0;
      rx_cycles_valid <= 1'b0;
      if (ctx_req && ctx_we) begin
        ctx_req <= 1'b0;
        ctx_we <= 1'b0;
      end
      if (state != S_IDLE && cycles_q != 8'hFF) begin
        cycles_q <= cycles_q + 8'd1;
      end
      restart_now_q <= restart_q[circuit_q];

      // the job's length is taken one cycle after the check, so the push follows a cycle later
      job_push <= job_pending_q;
      job_cancel <= job_pending_q & job_hunt_q;
      job_length <= 12'(job_end_q - job_start);

      case (state)
        S_IDLE: begin
          in_word_sel <= '0;
          // the head only changes in the cycle after a pop
          if (in_cell_valid && !in_cell_pop) begin
            header_q <= in_word;
            circuit_q <= {in_word[18:16], in_word[31:28]};
            cycles_q <= 8'd1;
            oam_q <= in_word[27];
            misinserted_q <= 1'b0;
            hdr_error_q <= 1'b0;
            pointer_error_q <= 1'b0;
            overflow_q <= 1'b0;
            restart_cell_q <= 1'b0;
            lost_q <= '0;
            in_word_sel <= 3'd1;
            if (in_word[27]) begin
              state <= S_CHECK;
            end else begin
              ctx_req <= 1'b1;
              ctx_we <= 1'b0;
              ctx_addr <= {in_word[18:16], in_word[31:28], 1'b0};
              hold_spi <= 1'b1;
              issue_second_q <= 1'b1;
              context_seen_q <= 1'b0;
              state <= S_CONTEXT;
            end
          end
        end

        S_CONTEXT: begin
          if (issue_second_q) begin
            ctx_addr <= {circuit_q, 1'b1};
            issue_second_q <= 1'b0;
          end else if (!ctx_we) begin
            ctx_req <= 1'b0;
          end
          if (ctx_rvalid && !context_seen_q) begin
            context_seen_q <= 1'b1;
            match_q <= context_match;
            line_q <= ctx_rdata[62:60];
            structured_q <= line_structured;
            mask_q <= ctx_rdata[31:0];
            slots_q <= mask_count;
            low_slot_q <= mask_low[4:0];
          end
          if (ctx_rvalid && context_seen_q) begin
            pos_q <= run_pos;
            index_q <= run_index;
            cand_valid_q <= ~restart_now & ctx_rdata[W1_CAND_VALID];
            cand_q <= ctx_rdata[W1_CAND +: 5];
            intact_q <= ~restart_now & ctx_rdata[W1_RTS_INTACT];
            rts_q <= ctx_rdata[W1_RTS +: 4];
            read_q <= read_pos[line_q];
            delay_q <= line_delay[line_q];
            hunt_q <= ~run_sync;
            sc_q <= sn[2:0];
            csi_q <= sn[3];
            lost_q <= (run_sync && distance <= 3'd4) ? distance : 3'd0;
            lost_zero_q <= structured_q & run_sync & ((3'd0 - expected_now) < distance) & (distance <= 3'd4);
            pointer_cell_q <= structured_q & (sn[2:0] == 3'd0);
            pointer_q <= pointer;
            reduce_step_q <= '0;
            skip_q <= '0;
            quotient_len_q <= (sn[2:0] == 3'd0) ? QUOTIENT_46[slots_q[4:0]] : QUOTIENT_47[slots_q[4:0]];
            remainder_len_q <= (sn[2:0] == 3'd0) ? REMAINDER_46[slots_q[4:0]] : REMAINDER_47[slots_q[4:0]];
            slots2_q <= {1'b0, slots_q, 1'b0};
            gap_ready_q <= 1'b0;
            next_expected_q <= expected_now;
            next_sync_q <= run_sync;
            next_detect_q <= sn_error;
            next_misinserted_q <= run_misinserted;
            next_cand_valid_q <= ~restart_now & ctx_rdata[W1_CAND_VALID];
            next_cand_q <= ctx_rdata[W1_CAND +: 5];
            next_intact_q <= ~restart_now & ctx_rdata[W1_RTS_INTACT];
            next_rts_q <= ctx_rdata[W1_RTS +: 4];
            if (!match_q) begin
              misinserted_q <= 1'b1;
              state <= S_CHECK;
            end else if (!sn_valid) begin
              hdr_error_q <= 1'b1;
              state <= S_CHECK;
            end else if (run_sync && distance > 3'd4) begin
              misinserted_q <= 1'b1;
              next_misinserted_q <= 1'b1;
              if (run_misinserted) begin
                restart_cell_q <= 1'b1;
                next_sync_q <= 1'b0;
                next_misinserted_q <= 1'b0;
              end
              state <= S_CHECK;
            end else begin
              state <= S_GAP;
            end
          end
        end

        S_GAP: begin
          played_q <= count32(mask_q & ((32'd1 << read_q[4:0]) - 32'd1));
          for (int quarter = 0; quarter < 4; quarter++) begin
            quarter_count_q[quarter] <= count8(mask_q[8*quarter +: 8]);
          end
          half_count_q <= count16(mask_q[15:0]);
          if (structured_q && lost_q != 3'd0 && !gap_ready_q) begin
            // a cell after lost cells looks up the gap's span first and stays one more cycle
            gap_ready_q <= 1'b1;
            lost_remainder <= LOST_REMAINDER[{lost_q, slots_q[4:0]}][4:0];
            frame_base_q <= pos_q[12:5] + lost_quotient - 8'd1;
            dist_base_q <= {1'b0, distance_ahead} + {1'b0, lost_quotient} - 9'd1;
          end else if (structured_q) begin
            if (hunt_q) begin
              index1_q <= '0;
              frame1_q <= read_frame + {1'b0, delay_q[6:0]};
              dist1_q <= {2'b0, delay_q[6:0]};
            end else if (lost_q == 3'd0) begin
              index1_q <= index_q;
              frame1_q <= pos_q[12:5];
              dist1_q <= {1'b0, distance_ahead};
            end else begin
              index1_q <= gap_index;
              frame1_q <= frame_base_q + {6'd0, gap_wraps};
              dist1_q <= dist_base_q + {7'd0, gap_wraps};
            end
            if (pointer_cell_q && pointer_ok && pointer_q >= {1'b0, slots_q}) begin
              state <= S_REDUCE;
            end else begin
              state <= S_ALIGN;
            end
          end else begin
            start_byte_q <= stream_start;
            overflow_q <= stream_last[12];
            state <= S_CHECK;
          end
        end

        S_REDUCE: begin
          pointer_q <= reduce_next;
          reduce_step_q <= reduce_step_q + 2'd1;
          if (reduce_step_q == 2'd3) begin
            state <= S_ALIGN;
          end
        end

        S_ALIGN: begin
          start_frame_q <= frame1_q;
          start_dist_q <= dist1_q;
          start_index_q <= index1_q;
          if (hunt_q) begin
            // the bytes before the first structure start are dropped
            next_cand_valid_q <= 1'b0;
            if (pointer_cell_q && pointer_ok) begin
              skip_q <= pointer_q[5:0];
              if (pointer_q[5:0] <= remainder_len_q) begin
                remainder_len_q <= hunt_remainder;
              end else begin
                remainder_len_q <= hunt_remainder + slots_q;
                quotient_len_q <= quotient_len_q - 6'd1;
              end
            end
            pointer_error_q <= pointer_cell_q & ~pointer_ok & ~pointer_dummy;
          end else if (pointer_cell_q && !pointer_dummy) begin
            pointer_error_q <= ~pointer_ok | (delta != 5'd0);
            if (!pointer_ok || delta == 5'd0 || agree) begin
              next_cand_valid_q <= 1'b0;
            end else begin
              next_cand_valid_q <= 1'b1;
              next_cand_q <= delta;
            end
            // two agreeing pointers move the write position back to the structure start
            if (agree) begin
              if ({1'b0, index1_q} >= {1'b0, delta}) begin
                start_index_q <= index1_q - delta;
              end else begin
                start_index_q <= realign_sum[4:0];
                start_frame_q <= frame1_q - 8'd1;
                start_dist_q <= (dist1_q == 9'd0) ? 9'd0 : dist1_q - 9'd1;
              end
            end
          end
          state <= S_SELECT;
        end

        S_SELECT: begin
          select_base_q <= {select_upper16, select_upper8};
          select_index_q <= select_upper8 ? 3'(select_rest16 - {1'b0, select_count8}) : select_rest16[2:0];
          select_block_q <= mask_q[8*{select_upper16, select_upper8} +: 8];
          overflow_q <= structured_overflow;
          state <= S_CHECK;
        end

        S_CHECK: begin
          // the walker is loaded in every check cycle and used only once the cell is accepted
          walk_frame_q <= start_frame_q;
          walk_slot_q <= start_slot;
          walk_index_q <= start_index_q;
          walk_byte_q <= pointer_cell_q ? 6'd7 + skip_q : 6'd6;
          walk_prev_q <= header_q;
          walk_addr_q <= start_byte_q[11:3];
          walk_first_q <= 1'b1;
          walk_first_mask_q <= 8'hFF << start_byte_q[2:0];
          walk_last_mask_q <= 8'hFF >> (3'd7 - (start_byte_q[2:0] + 3'd6));
          walk_shift_q <= 3'd6 - start_byte_q[2:0];
          if (structured_q) begin
            walk_left_q <= pointer_cell_q ? 6'd46 - skip_q : 6'd47;
          end else begin
            walk_left_q <= 6'((7'd54 + {4'b0, start_byte_q[2:0]}) >> 3);
          end
          job_circuit <= circuit_q;
          job_line <= line_q;
          job_structured <= structured_q;
          job_start <= job_from;
          job_end_q <= job_to;
          job_hunt_q <= hunt_q;

          if (!finish && !(job_full && (hunt_q || lost_q != 3'd0))) begin
            // accepted: gap job, then the payload
            job_pending_q <= hunt_q | (lost_q != 3'd0);
            next_expected_q <= sc_q + 3'd1;
            next_sync_q <= 1'b1;
            next_misinserted_q <= 1'b0;
            if (!structured_q) begin
              next_intact_q <= residue_intact;
              next_rts_q <= residue_bits;
              if (sc_q == 3'd7 && residue_intact) begin
                rx_rts_valid[line_q] <= 1'b1;
                rx_rts[line_q] <= residue_bits;
              end
            end
            if (structured_q) begin
              state <= S_WRITE;
              // a payload that starts past word 0 loads its first word
              if (pointer_cell_q && skip_q[5:0] != 6'd0 && (6'd7 + skip_q) >= 6'd8) begin
                in_word_sel <= 3'((6'd7 + skip_q) >> 3);
                state <= S_LOAD;
              end
            end else begin
              state <= (start_byte_q[2:0] == 3'd7) ? S_WRITE : S_LOAD;
            end
          end
        end

        S_LOAD: begin
          header_q <= in_word;
          in_word_sel <= in_word_sel + 3'd1;
          state <= S_WRITE;
        end

        S_WRITE: begin
          walk_left_q <= walk_left_q - 6'd1;
          walk_first_q <= 1'b0;
          if (structured_q) begin
            walk_slot_q <= walk_next_slot;
            walk_frame_q <= walk_next_frame;
            walk_index_q <= walk_next_index;
            walk_byte_q <= walk_byte_q + 6'd1;
            if (walk_byte_q[2:0] == 3'd7) begin
              header_q <= in_word;
              in_word_sel <= in_word_sel + 3'd1;
            end
          end else begin
            walk_addr_q <= walk_addr_q + 9'd1;
            walk_prev_q <= header_q;
            header_q <= in_word;
            in_word_sel <= in_word_sel + 3'd1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // end of a cell: write-back, pop and events
      if (finish) begin
        state <= S_IDLE;
        hold_spi <= 1'b0;
        in_cell_pop <= 1'b1;
        ev_rx_cell <= finish_write;
        ev_oam <= oam_q;
        ev_misinserted <= misinserted_q;
        ev_hdr_error <= hdr_error_q;
        ev_pointer <= pointer_error_q;
        ev_overflow <= overflow_q & ~misinserted_q & ~hdr_error_q & ~oam_q;
        ev_lost <= (oam_q || misinserted_q || hdr_error_q) ? 3'd0 : lost_q;
        rx_cycles_valid <= 1'b1;
        rx_cycles <= (cycles_q == 8'hFF) ? cycles_q : cycles_q + 8'd1;
        if (!oam_q && (match_q || !misinserted_q)) begin
          ctx_req <= 1'b1;
          ctx_we <= 1'b1;
          ctx_addr <= {circuit_q, 1'b1};
          ctx_wdata <= running_word;
          if (overflow_q && !finish_write) begin
            ctx_wdata[W1_SYNC] <= 1'b0;
          end
        end
      end
    end
  end

  // a cell ends after its last payload byte, or in the check state when it is discarded
  assign finish_write = (state == S_WRITE) && (walk_left_q == 6'd1);
  assign finish = finish_write
               || ((state == S_CHECK) && (oam_q || misinserted_q || hdr_error_q || overflow_q));

  // restart flags: set by reset, underrun, overflow and a second misinserted cell
  assign flag_set = finish && (restart_cell_q || (overflow_q && !oam_q && !misinserted_q && !hdr_error_q));
  assign flag_clear = finish_write && hunt_q;
  assign restart_set = flag_set;
  assign restart_circuit = circuit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= '1;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if ((underrun_set && underrun_circuit == 7'(c)) || (flag_set && circuit_q == 7'(c))) begin
          restart_q[c] <= 1'b1;
        end else if (flag_clear && circuit_q == 7'(c)) begin
          restart_q[c] <= 1'b0;
        end
      end
    end
  end

  assign state_restart = restart_q[state_circuit];
  assign read_restart = restart_q[read_circuit];

endmodule
