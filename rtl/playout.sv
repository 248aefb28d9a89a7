// Playout of one line from its jitter buffer.
// Each byte request from the transmitter advances the read position (a frame on
// tx_frame_start for a structured line, a byte for an unstructured one), asks the shared
// slot lookup whether the slot's circuit may play, and takes the byte from a one-word cache
// that is prefetched after the last byte of the previous word. Reassembly writes granted at
// the jitter buffer after the cache's read are merged into it from the stack register, never
// from the arbiter's outputs, and a filler or SPI write to the cached word drops it, so the
// cache never holds stale bytes.
module playout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] line_cfg,

  input  logic        tx_byte_req,
  input  logic [4:0]  tx_slot,
  input  logic        tx_frame_start,
  output logic        tx_byte_valid,
  output logic [7:0]  tx_byte,

  output logic [12:0] read_pos,
  output logic [11:0] line_fill,

  output logic        lookup_req,
  output logic [4:0]  lookup_slot,
  output logic [12:0] lookup_pos,
  input  logic        lookup_done,
  input  logic        lookup_mapped,
  input  logic        lookup_play,
  input  logic [6:0]  lookup_circuit,
  input  logic [11:0] lookup_fill,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_rvalid,
  input  logic [63:0] rd_data,

  input  logic        stack_write,
  input  logic [8:0]  stack_addr,
  input  logic [63:0] stack_data,
  input  logic [63:0] stack_mask,

  input  logic        fill_done,
  input  logic [8:0]  fill_done_addr,

  input  logic        spi_done,
  input  logic [8:0]  spi_addr
);

  // local copy of the line mode
  logic structured;
  logic e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      structured <= 1'b0;
      e1 <= 1'b0;
    end else begin
      structured <= line_cfg[2];
      e1 <= line_cfg[1];
    end
  end

  // read position, one bit wider than the buffer address
  logic [7:0]  frame_q;
  logic [12:0] byte_q;
  logic        started_q;

  // The first request after reset or after ENABLE rises opens a new frame, so until it
  // comes the next slot to play is slot 0 of the frame after frame_q, not a slot of the
  // frame that the reset or the disable cut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (!line_cfg[0]) begin
      started_q <= 1'b0;
    end else if (tx_byte_req) begin
      started_q <= 1'b1;
    end
  end

  // the next slot or byte to play; after the last slot of a frame that is slot 0 of the next
  logic frame_played;

  assign frame_played = lookup_slot == (e1 ? 5'd31 : 5'd23);

  always_comb begin
    if (!structured) begin
      read_pos = byte_q + 13'd1;
    end else if (frame_played || !started_q) begin
      read_pos = {frame_q + 8'd1, 5'd0};
    end else begin
      read_pos = {frame_q, lookup_slot + 5'd1};
    end
  end

  // request in service, addressed by the read position and the slot
  logic       busy_q;
  logic       looked_up_q;
  logic       play_q;
  logic [8:0] want_addr;
  logic [2:0] want_lane;
  logic       want_last;

  assign lookup_pos = structured ? {frame_q, lookup_slot} : byte_q;
  assign want_addr = structured ? {frame_q[6:0], lookup_slot[4:3]} : byte_q[11:3];
  assign want_lane = structured ? lookup_slot[2:0] : byte_q[2:0];
  assign want_last = e1 ? (lookup_slot[4:3] == 2'd3) : (lookup_slot[4:3] == 2'd2);

  // word cache and its fetch
  logic        cache_valid_q;
  logic [8:0]  cache_addr_q;
  logic [63:0] cache_data_q;
  logic        fetch_wait_q;
  logic [7:0]  fetch_merged_q;
  logic        fetch_dropped_q;
  logic        fetch_start;
  logic        hit;
  logic        answer;

  // Reassembly writes are merged in their grant cycle from the stack register, which the
  // arbiter never refuses. Filler and SPI writes are seen one cycle after their grant. They
  // drop the word, or the read on its way, so it is read again when it is wanted, and no
  // byte is answered from the cache in the cycle they are seen.
  logic       cache_open;
  logic       stack_hit;
  logic [7:0] stack_bytes;
  logic       late_hit;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      stack_bytes[lane] = stack_mask[8*lane];
    end
  end

  assign cache_open = cache_valid_q || fetch_wait_q;
  assign stack_hit = stack_write && (stack_addr == cache_addr_q) && cache_open;
  assign late_hit = ((fill_done && (fill_done_addr == cache_addr_q))
                     || (spi_done && (spi_addr == cache_addr_q))) && cache_open;
  assign hit = cache_valid_q && (cache_addr_q == want_addr);
  assign answer = busy_q && looked_up_q && hit && !late_hit;

  // next word to read ahead once the last byte of a word has gone out
  logic [8:0] next_word;

  always_comb begin
    if (structured && want_last) begin
      next_word = {want_addr[8:2] + 7'd1, 2'd0};
    end else begin
      next_word = want_addr + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      byte_q <= 13'h1FFF;
      busy_q <= 1'b0;
      looked_up_q <= 1'b0;
      play_q <= 1'b0;
      lookup_req <= 1'b0;
      lookup_slot <= '0;
      tx_byte_valid <= 1'b0;
      tx_byte <= '0;
      line_fill <= '0;
      rd_req <= 1'b0;
      rd_addr <= '0;
    end else begin
      tx_byte_valid <= 1'b0;

      // new request
      if (tx_byte_req) begin
        busy_q <= 1'b1;
        looked_up_q <= 1'b0;
        lookup_req <= 1'b1;
        if (structured) begin
          frame_q <= frame_q + {7'd0, tx_frame_start};
          lookup_slot <= tx_slot;
        end else begin
          byte_q <= byte_q + 13'd1;
          lookup_slot <= '0;
        end
      end

      // circuit state
      if (lookup_done) begin
        lookup_req <= 1'b0;
        looked_up_q <= 1'b1;
        play_q <= lookup_play;
        if (lookup_mapped && (!structured || lookup_circuit == line_cfg[14:8])) begin
          line_fill <= lookup_fill;
        end
      end

      // byte out, then read ahead
      if (answer && !tx_byte_req) begin
        busy_q <= 1'b0;
        tx_byte_valid <= 1'b1;
        tx_byte <= play_q ? cache_data_q[8*want_lane +: 8] : 8'hFF;
        if (want_lane == 3'd7 && !rd_req && !fetch_wait_q) begin
          rd_req <= 1'b1;
          rd_addr <= next_word;
        end
      end

      // a miss reads the wanted word unless a read is already on its way
      if (busy_q && !hit && !rd_req && !fetch_wait_q) begin
        rd_req <= 1'b1;
        rd_addr <= want_addr;
      end

      if (rd_req && rd_gnt) begin
        rd_req <= 1'b0;
      end
    end
  end

  assign fetch_start = rd_req && rd_gnt;

  // cache tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid_q <= 1'b0;
      cache_addr_q <= '0;
      fetch_wait_q <= 1'b0;
      fetch_merged_q <= '0;
      fetch_dropped_q <= 1'b0;
    end else begin
      if (fetch_start) begin
        cache_valid_q <= 1'b0;
        cache_addr_q <= rd_addr;
        fetch_wait_q <= 1'b1;
        fetch_merged_q <= '0;
        fetch_dropped_q <= 1'b0;
      end else if (rd_rvalid && fetch_wait_q) begin
        cache_valid_q <= !fetch_dropped_q && !late_hit;
        fetch_wait_q <= 1'b0;
      end else if (fetch_wait_q) begin
        if (stack_hit) begin
          fetch_merged_q <= fetch_merged_q | stack_bytes;
        end
        fetch_dropped_q <= fetch_dropped_q || late_hit;
      end else if (late_hit) begin
        cache_valid_q <= 1'b0;
      end
    end
  end

  // cache data: bytes written after the read grant take precedence over the read data
  logic        cache_load;
  logic        cache_clk;
  logic [63:0] cache_next;

  assign cache_load = (rd_rvalid && fetch_wait_q) || stack_hit;

  always_comb begin
    cache_next = cache_data_q;
    if (rd_rvalid && fetch_wait_q) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!fetch_merged_q[lane]) begin
          cache_next[8*lane +: 8] = rd_data[8*lane +: 8];
        end
      end
    end
    if (stack_hit) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (stack_bytes[lane]) begin
          cache_next[8*lane +: 8] = stack_data[8*lane +: 8];
        end
      end
    end
  end

  clock_gate u_cache_gate (
    .clk(clk),
    .enable(cache_load),
    .test_enable(scan_en),
    .gated_clk(cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache_data_q <= cache_next;
  end

endmodule
