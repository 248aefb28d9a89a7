`timescale 1ns/1ps

// Testbench state shared by the pin models, the scoreboards and the tests. Loops carry
// unroll_disable because Verilator would otherwise unroll them into every caller, and the
// bench would take many minutes to compile.
package ces_tb_pkg;

  typedef bit [52:0][7:0] cell_t;

  // register map
  localparam bit [6:0] REG_ID          = 7'h00;
  localparam bit [6:0] REG_CTRL        = 7'h01;
  localparam bit [6:0] REG_STATUS      = 7'h02;
  localparam bit [6:0] REG_IRQ_STATUS  = 7'h03;
  localparam bit [6:0] REG_IRQ_ENABLE  = 7'h04;
  localparam bit [6:0] REG_IND_ADDR    = 7'h08;
  localparam bit [6:0] REG_IND_CMD     = 7'h09;
  localparam bit [6:0] REG_IND_DATA0   = 7'h0A;
  localparam bit [6:0] REG_LINE_CFG    = 7'h10;
  localparam bit [6:0] REG_LINE_DELAY  = 7'h18;
  localparam bit [6:0] REG_LINE_FREQ_HI = 7'h20;
  localparam bit [6:0] REG_LINE_FREQ_LO = 7'h28;
  localparam bit [6:0] REG_LINE_FILL   = 7'h30;
  localparam bit [6:0] REG_CR_GAIN     = 7'h38;
  localparam bit [6:0] REG_CNT         = 7'h40;
  localparam bit [6:0] REG_STAT_RX     = 7'h50;
  localparam bit [6:0] REG_STAT_TX     = 7'h51;
  localparam bit [6:0] REG_BIST_CTRL   = 7'h60;
  localparam bit [6:0] REG_BIST_RESULT = 7'h61;

  localparam bit [15:0] CHIP_ID = 16'hCE51;
  localparam bit [15:0] CR_GAIN_RESET = 16'h001A;

  // counters, in register order from 0x40
  localparam int CNT_RX_CELLS    = 0;
  localparam int CNT_TX_CELLS    = 1;
  localparam int CNT_LOST        = 2;
  localparam int CNT_MISINSERTED = 3;
  localparam int CNT_OAM         = 4;
  localparam int CNT_HDR_ERROR   = 5;
  localparam int CNT_POINTER     = 6;
  localparam int CNT_UNDERRUN    = 7;
  localparam int CNT_OVERFLOW    = 8;
  localparam int CNT_TX_OVERRUN  = 9;
  localparam int CNT_IN_DROP     = 10;
  localparam int NUM_COUNTERS    = 11;

  // IRQ_STATUS bits
  localparam int IRQ_LOST        = 0;
  localparam int IRQ_MISINSERTED = 1;
  localparam int IRQ_HDR_ERROR   = 2;
  localparam int IRQ_OAM         = 3;
  localparam int IRQ_POINTER     = 4;
  localparam int IRQ_UNDERRUN    = 5;
  localparam int IRQ_OVERFLOW    = 6;
  localparam int IRQ_TX_OVERRUN  = 7;
  localparam int IRQ_IN_DROP     = 8;
  localparam int IRQ_BIST_DONE   = 9;

  // indirect memories
  localparam int MEM_AB0   = 8;
  localparam int MEM_RXCTX = 10;
  localparam int MEM_TSMAP = 11;

  localparam bit [31:0] FREQ_E1  = 32'h047EB360;
  localparam bit [31:0] FREQ_DS1 = 32'h0363853B;
  localparam real E1_PERIOD_NS  = 488.28125;
  localparam real DS1_PERIOD_NS = 647.6683937823834;
  localparam real FRAME_NS      = 125000.0;

  localparam bit [11:0] DS1_F_PATTERN = 12'b1000_1101_1100;  // frame 0 in bit 11

  // history sizes (powers of two, used as rings)
  localparam int HIST = 8192;
  localparam int REF  = 16384;
  localparam int PLAY = 8192;

  // run bookkeeping

  int unsigned check_count = 0;
  int unsigned error_count = 0;
  real core_period_ns = 8.574;

  // The last falling edge of core_clk and the period it runs at. UTOPIA inputs, and line
  // inputs where lines_on_core_edges is set, change on falling edges of core_clk, so that
  // each change falls on a time step that the simulation has anyway, and never on a rising
  // edge.
  real core_fall_at = 0.0;
  real core_cycle_ns = 8.574;
  bit  lines_on_core_edges = 1;

  function automatic real core_fall_after(real at);
    if (at <= core_fall_at) return core_fall_at;
    return core_fall_at + $ceil((at - core_fall_at) / core_cycle_ns) * core_cycle_ns;
  endfunction

  function automatic real line_edge_after(real at);
    return lines_on_core_edges ? core_fall_after(at) : at;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) begin
      check_count++;
    end else begin
      error_count++;
      $error("%s: %s", now_text(), what);
    end
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic void note(string what);
    $display("[%s] %s", now_text(), what);
  endfunction

  // AAL1 header, pointer and cell fields

  function automatic bit [2:0] crc3(bit [3:0] sn);
    bit [6:0] remainder;
    remainder = {sn, 3'b000};
    /* verilator unroll_disable */
    for (int bit_index = 6; bit_index >= 3; bit_index--)
      if (remainder[bit_index]) remainder[bit_index -: 4] ^= 4'b1011;
    return remainder[2:0];
  endfunction

  function automatic bit [7:0] sar_header(bit csi, bit [2:0] sc);
    bit [6:0] upper;
    upper = {csi, sc, crc3({csi, sc})};
    return {upper, ^upper};
  endfunction

  function automatic bit [7:0] pointer_byte(int offset);
    bit [6:0] value;
    value = 7'(offset);
    return {^value, value};
  endfunction

  function automatic cell_t cell_header(bit [7:0] vpi, bit [15:0] vci, bit [2:0] pti);
    cell_t cell_data;
    cell_data = '0;
    cell_data[0] = {4'h0, vpi[7:4]};
    cell_data[1] = {vpi[3:0], vci[15:12]};
    cell_data[2] = vci[11:4];
    cell_data[3] = {vci[3:0], pti, 1'b0};
    return cell_data;
  endfunction

  // Fields that the chip must ignore on cell-in get random values.
  function automatic cell_t scramble_ignored(cell_t cell_data);
    cell_data[0][7:4] = 4'($urandom);
    cell_data[3][0] = 1'($urandom);
    cell_data[4] = 8'($urandom);
    return cell_data;
  endfunction

  function automatic bit [7:0] cell_vpi(cell_t cell_data);
    return {cell_data[0][3:0], cell_data[1][7:4]};
  endfunction

  function automatic bit [15:0] cell_vci(cell_t cell_data);
    return {cell_data[1][3:0], cell_data[2], cell_data[3][7:4]};
  endfunction

  // line and circuit configuration, mirrored from what the tests write

  bit        line_run    [8];
  bit        line_e1     [8];
  bit        line_struct [8];
  bit        line_loop   [8];
  int        line_delay  [8];
  int        line_ref    [8];
  real       line_ppm    [8];
  int        slot_circuit [8][32];
  int        slot_rank    [8][32];

  bit        circ_used   [128];
  int        circ_line   [128];
  int        circ_slots  [128];
  int        circ_low    [128];
  bit        circ_struct [128];
  bit [7:0]  circ_vpi    [128];
  bit [15:0] circ_vci    [128];
  bit        circ_tx     [128];
  bit        circ_rx     [128];
  bit        circ_play   [128];
  bit [31:0] circ_mask   [128];

  function automatic void clear_config();
    /* verilator unroll_disable */
    foreach (line_run[k]) begin
      line_run[k] = 0;
      line_e1[k] = 1;
      line_struct[k] = 0;
      line_loop[k] = 0;
      line_delay[k] = 64;
      line_ref[k] = 0;
      line_ppm[k] = 0.0;
      /* verilator unroll_disable */
      for (int slot = 0; slot < 32; slot++) begin
        slot_circuit[k][slot] = -1;
        slot_rank[k][slot] = 0;
      end
    end
    /* verilator unroll_disable */
    foreach (circ_used[c]) begin
      circ_used[c] = 0;
      circ_line[c] = 0;
      circ_slots[c] = 0;
      circ_low[c] = 0;
      circ_struct[c] = 0;
      circ_vpi[c] = 0;
      circ_vci[c] = 0;
      circ_tx[c] = 0;
      circ_rx[c] = 0;
      circ_play[c] = 0;
      circ_mask[c] = 0;
    end
  endfunction

  function automatic bit [7:0] default_vpi(int line);
    return 8'h30 + 8'(line);
  endfunction

  function automatic bit [15:0] default_vci(int line, int circuit);
    return 16'h2000 | (16'(line + 1) << 8) | 16'(circuit);
  endfunction

  function automatic void line_setup(int line, bit e1, bit structured, int delay, real ppm);
    line_e1[line] = e1;
    line_struct[line] = structured;
    line_delay[line] = delay;
    line_ppm[line] = ppm;
  endfunction

  // Registers a circuit. mask holds its slots; an unstructured line takes slot 0 in the map.
  function automatic void circuit_setup(int circuit, int line, bit [31:0] mask, bit tx, bit rx);
    int rank;
    circ_used[circuit] = 1;
    circ_line[circuit] = line;
    circ_struct[circuit] = line_struct[line];
    circ_vpi[circuit] = default_vpi(line);
    circ_vci[circuit] = default_vci(line, circuit);
    circ_tx[circuit] = tx;
    circ_rx[circuit] = rx;
    circ_play[circuit] = rx;
    if (!line_struct[line]) begin
      circ_mask[circuit] = 32'hFFFF_FFFF;
      circ_slots[circuit] = 32;
      circ_low[circuit] = 0;
      slot_circuit[line][0] = circuit;
      slot_rank[line][0] = 0;
      return;
    end
    circ_mask[circuit] = mask;
    rank = 0;
    /* verilator unroll_disable */
    for (int slot = 0; slot < 32; slot++) begin
      if (mask[slot]) begin
        if (rank == 0) circ_low[circuit] = slot;
        slot_circuit[line][slot] = circuit;
        slot_rank[line][slot] = rank;
        rank++;
      end
    end
    circ_slots[circuit] = rank;
  endfunction

  function automatic real line_period(int line);
    return (line_e1[line] ? E1_PERIOD_NS : DS1_PERIOD_NS) / (1.0 + line_ppm[line] * 1.0e-6);
  endfunction

  function automatic real nco_period(int line);
    real freq_word;
    freq_word = line_e1[line] ? real'(FREQ_E1) : real'(FREQ_DS1);
    return core_period_ns * 4294967296.0 / freq_word;
  endfunction

  // line receive generator

  longint gen_frame [8];
  int     gen_bit   [8];
  bit [7:0] gen_byte [8];
  int     gen_ones  [8];
  longint gen_count [8];

  // bytes each structured circuit received, in slot order, and bits of each unstructured line
  byte unsigned seg_hist  [128][HIST];
  longint       seg_count [128];
  byte unsigned seg_bits  [8][HIST];
  longint       seg_nbits [8];
  real          seg_rise  [8][HIST];

  // rising edges of line_tx_clk since the last datapath release, and line_tx_data at each
  real          tx_rise_time [8][4096];
  logic         tx_rise_data [8][4096];
  longint       tx_rises     [8];

  function automatic void clear_generators();
    /* verilator unroll_disable */
    foreach (gen_frame[k]) begin
      rx_byte_align[k] = 0;
      gen_frame[k] = 0;
      gen_bit[k] = 0;
      gen_byte[k] = 0;
      gen_ones[k] = 0;
      gen_count[k] = 0;
      seg_nbits[k] = 0;
      tx_rises[k] = 0;
    end
    /* verilator unroll_disable */
    foreach (seg_count[c]) seg_count[c] = 0;
  endfunction

  function automatic bit [7:0] line_slot_byte(int line, int slot);
    int circuit;
    bit [7:0] value;
    circuit = slot_circuit[line][slot];
    if (line_e1[line] && slot == 0)
      return gen_frame[line][0] ? 8'hDF : 8'h9B;
    value = 8'($urandom_range(0, 254));
    if (circuit >= 0) begin
      seg_hist[circuit][seg_count[circuit] % HIST] = value;
      seg_count[circuit]++;
    end
    return value;
  endfunction

  // Returns {sync, data} of the next receive bit. Unstructured data never holds eight ones
  // in a row, so 0xFF at any byte alignment marks filler or underrun on transmit.
  function automatic bit [1:0] line_next_bit(int line);
    bit data;
    bit sync;
    int frame_bits;
    int slot_bit;
    if (!line_struct[line]) begin
      data = (gen_ones[line] == 7) ? 1'b0 : 1'($urandom);
      gen_ones[line] = data ? gen_ones[line] + 1 : 0;
      seg_bits[line][(seg_nbits[line] / 8) % HIST][7 - seg_nbits[line] % 8] = data;
      seg_nbits[line]++;
      gen_count[line]++;
      sync = (gen_count[line] % 251) == 17;
      return {sync, data};
    end
    frame_bits = line_e1[line] ? 256 : 193;
    sync = gen_bit[line] == 0;
    if (!line_e1[line] && gen_bit[line] == 0) begin
      data = DS1_F_PATTERN[11 - gen_frame[line] % 12];
    end else begin
      slot_bit = line_e1[line] ? gen_bit[line] : gen_bit[line] - 1;
      if (slot_bit % 8 == 0) gen_byte[line] = line_slot_byte(line, slot_bit / 8);
      data = gen_byte[line][7 - slot_bit % 8];
    end
    gen_bit[line]++;
    if (gen_bit[line] == frame_bits) begin
      gen_bit[line] = 0;
      gen_frame[line]++;
    end
    return {sync, data};
  endfunction

  // The last rising edge of each receive line clock, and its bit: the position in the frame
  // on a structured line, the bit count on an unstructured one. rx_byte_align gives the
  // bit count modulo 8 at which the chip starts a byte on an unstructured line.
  real    rx_last_rise  [8];
  real    rx_last_ideal [8];     // the same edge before it was moved to a core clock edge
  longint rx_last_pos   [8];
  int     rx_byte_align [8];

  function automatic bit rx_byte_end(int line, longint position);
    if (!line_struct[line]) return (position - rx_byte_align[line]) % 8 == 7;
    if (line_e1[line]) return position % 8 == 7;
    return position >= 8 && position % 8 == 0;
  endfunction

  // Whether a received byte of the line completes at a rising edge between two times.
  function automatic bit rx_byte_end_between(int line, real low, real high);
    real period;
    real edge_time;
    longint position;
    int frame_bits;
    if (!line_run[line]) return 0;
    period = line_period(line);
    frame_bits = line_e1[line] ? 256 : 193;
    /* verilator unroll_disable */
    for (int step = -16; step < 400; step++) begin
      edge_time = (step <= 0) ? rx_last_rise[line] + real'(step) * period
                              : line_edge_after(rx_last_ideal[line] + real'(step) * period);
      if (edge_time > high) return 0;
      if (edge_time < low) continue;
      position = rx_last_pos[line] + step;
      if (line_struct[line]) position = (position % frame_bits + frame_bits) % frame_bits;
      if (rx_byte_end(line, position)) return 1;
    end
    return 0;
  endfunction

  // The first received byte of the line that completes at or after a time, and its count.
  function automatic real rx_next_byte_end(int line, real after, output longint position);
    real period;
    real edge_time;
    period = line_period(line);
    /* verilator unroll_disable */
    for (int step = 0; step < 64; step++) begin
      edge_time = (step == 0) ? rx_last_rise[line] : line_edge_after(rx_last_ideal[line] + real'(step) * period);
      position = rx_last_pos[line] + step;
      if (line_struct[line]) position = position % (line_e1[line] ? 256 : 193);
      if (edge_time >= after && rx_byte_end(line, position)) return edge_time;
    end
    position = -1;
    return -1.0;
  endfunction

  function automatic bit seg_bit(int line, longint index);
    return seg_bits[line][(index / 8) % HIST][7 - index % 8];
  endfunction

  // SRTS: the network clock counter starts at 0 when the datapath leaves reset, which the
  // bench knows only within the CTRL write's latency, and the divider phase is unknown.
  // A residue is therefore predicted as a set of acceptable values.

  real release_early = 0.0;
  real release_late = 0.0;

  // Where the receive edges fall on core clock edges, the core cycles from the counter's
  // start to a sample are the edge's cycle count from release_late plus one offset that is
  // the same for every sample after a release. rts_offsets holds the offsets that the
  // residues seen so far allow, so once a residue or two have pinned it, every bit of the
  // next residue, bits 1 and 0 included, is compared with a single value.
  localparam int RTS_OFFSETS = 24;

  bit [RTS_OFFSETS-1:0] rts_offsets = '1;
  real    sb_rts_edge [128];
  int     rts_pinned_bits [128][4];    // residue bits compared while every allowed offset agreed on them

  function automatic bit [15:0] rts_candidates(real sample_early, real sample_late);
    longint low;
    longint high;
    bit [15:0] values;
    low = longint'($floor((sample_early - release_late) / core_period_ns));
    high = longint'($ceil((sample_late - release_early) / core_period_ns));
    if (low < 0) low = 0;
    values = '0;
    /* verilator unroll_disable */
    for (longint ticks = low / 48; ticks <= (high + 47) / 48; ticks++) values[ticks % 16] = 1;
    return values;
  endfunction

  function automatic string value_list(bit [15:0] values);
    string text;
    text = "";
    /* verilator unroll_disable */
    for (int value = 0; value < 16; value++)
      if (values[value]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", value)};
    return (text == "") ? "none" : text;
  endfunction

  // receive reference: what each circuit must play, by stream position

  localparam bit [15:0] REF_DATA   = 16'h0400;
  localparam bit [15:0] REF_FILLER = 16'h0100;
  localparam bit [15:0] REF_ANY    = 16'h0200;

  bit [15:0] rx_ref     [128][REF];
  longint    rx_ref_len [128];
  int        rx_shift   [128];
  longint    rx_next_m  [128];
  real       rx_arrival [128][64];
  bit [3:0]  rx_rts_send [128];

  function automatic longint rx_pos(int circuit, longint m);
    if (!circ_struct[circuit]) return 47 * m;
    return (m / 8) * 375 + ((m % 8 == 0) ? 0 : 46 + 47 * (m % 8 - 1));
  endfunction

  function automatic int rx_len(int circuit, longint m);
    return (circ_struct[circuit] && m % 8 == 0) ? 46 : 47;
  endfunction

  function automatic int rx_rank(int circuit, longint position);
    if (!circ_struct[circuit]) return 0;
    return int'((position + rx_shift[circuit]) % circ_slots[circuit]);
  endfunction

  function automatic void rx_ref_set(int circuit, longint position, bit [15:0] entry);
    rx_ref[circuit][position % REF] = entry;
    if (position + 1 > rx_ref_len[circuit]) rx_ref_len[circuit] = position + 1;
  endfunction

  function automatic void rx_ref_fill(int circuit, longint m, bit [15:0] entry);
    longint base;
    base = rx_pos(circuit, m);
    /* verilator unroll_disable */
    for (int index = 0; index < rx_len(circuit, m); index++) rx_ref_set(circuit, base + index, entry);
  endfunction

  function automatic void clear_reference();
    /* verilator unroll_disable */
    foreach (rx_ref_len[c]) begin
      rx_ref_len[c] = 0;
      rx_shift[c] = 0;
      rx_next_m[c] = 0;
      rx_rts_send[c] = 0;
      /* verilator unroll_disable */
      for (int index = 0; index < 64; index++) rx_arrival[c][index] = 0.0;
      /* verilator unroll_disable */
      for (int index = 0; index < REF; index++) rx_ref[c][index] = 16'h0000;
    end
  endfunction

  // cell-in queue

  localparam int KIND_USER  = 0;   // a circuit's cell, expected to be played
  localparam int KIND_OTHER = 1;   // discarded by the chip, counted elsewhere

  typedef struct packed {
    cell_t      cell_data;
    bit [6:0]   circuit;
    bit [31:0]  m;
    bit [1:0]   kind;
    bit [5:0]   nbytes;
    bit         no_soc;
    bit         resync;      // the circuit may lose its place in the stream from this cell on
    bit         restart;     // the circuit's first cell after a restart
  } in_item_t;

  in_item_t in_queue [$];
  bit       topup_on = 0;
  int       topup_misinserted = 0;
  int       topup_oam = 0;
  int       topup_next = 0;
  int       in_cells_sent = 0;
  int       in_sent_kind [2] = '{0, 0};

  function automatic void queue_flagged(cell_t cell_data, int circuit, longint m, int kind, bit resync, bit restart);
    in_item_t item;
    item.cell_data = cell_data;
    item.circuit = 7'(circuit);
    item.m = 32'(m);
    item.kind = 2'(kind);
    item.nbytes = 6'd53;
    item.no_soc = 1'b0;
    item.resync = resync;
    item.restart = restart;
    in_queue.push_back(item);
  endfunction

  function automatic void queue_cell(cell_t cell_data, int circuit, longint m, int kind);
    queue_flagged(cell_data, circuit, m, kind, 0, 0);
  endfunction

  // Fills idle cell-in slots in the workload: mostly cells whose VPI no context holds, and
  // every sixteenth an OAM cell on a live circuit. Neither touches a circuit's sequence.
  function automatic in_item_t topup_cell();
    in_item_t item;
    int circuit;
    circuit = topup_next % 128;
    topup_next++;
    item.circuit = 7'(circuit);
    item.m = 0;
    item.kind = 2'(KIND_OTHER);
    item.nbytes = 6'd53;
    item.no_soc = 1'b0;
    item.resync = 1'b0;
    item.restart = 1'b0;
    if (topup_next % 16 == 0 && circ_used[circuit]) begin
      item.cell_data = cell_header(circ_vpi[circuit], circ_vci[circuit], 3'b101);
      topup_oam++;
    end else begin
      item.cell_data = cell_header(circ_vpi[circuit] ^ 8'h80, default_vci(0, circuit), 3'b000);
      topup_misinserted++;
    end
    item.cell_data[5] = sar_header(0, 3'(topup_next));
    /* verilator unroll_disable */
    for (int index = 6; index < 53; index++) item.cell_data[index] = 8'($urandom_range(0, 254));
    item.cell_data = scramble_ignored(item.cell_data);
    return item;
  endfunction

  function automatic void rx_cell_sent(in_item_t item);
    in_cells_sent++;
    in_sent_kind[item.kind]++;
    if (item.kind != KIND_OTHER)
      rx_arrival[item.circuit][item.m % 64] = $realtime;
  endfunction

  // bench-built receive cells

  // Builds cell m of a circuit with fresh data and records it as expected playout.
  function automatic cell_t build_user_cell(int circuit, longint m);
    cell_t cell_data;
    longint base;
    int offset;
    int first;
    cell_data = cell_header(circ_vpi[circuit], circ_vci[circuit], 3'b000);
    base = rx_pos(circuit, m);
    first = 6;
    if (circ_struct[circuit] && m % 8 == 0) begin
      cell_data[5] = sar_header(1, 3'(m));
      offset = (circ_slots[circuit] - rx_rank(circuit, base)) % circ_slots[circuit];
      cell_data[6] = pointer_byte(offset);
      first = 7;
    end else if (!circ_struct[circuit] && m % 2 == 1) begin
      cell_data[5] = sar_header(rx_rts_send[circuit][3 - (m % 8) / 2], 3'(m));
    end else begin
      cell_data[5] = sar_header(0, 3'(m));
    end
    /* verilator unroll_disable */
    for (int index = first; index < 53; index++) begin
      cell_data[index] = 8'($urandom_range(0, 254));
      rx_ref_set(circuit, base + index - first, REF_DATA | 16'(cell_data[index]));
    end
    return scramble_ignored(cell_data);
  endfunction

  // Queues the next cell of a circuit, after marking `lost` skipped cells as filler.
  function automatic cell_t next_user_cell(int circuit, int lost, bit send);
    cell_t cell_data;
    longint m;
    /* verilator unroll_disable */
    for (int gap = 0; gap < lost; gap++) begin
      rx_ref_fill(circuit, rx_next_m[circuit], REF_FILLER | 16'hFF);
      rx_next_m[circuit]++;
    end
    m = rx_next_m[circuit];
    cell_data = build_user_cell(circuit, m);
    rx_next_m[circuit]++;
    if (send) queue_cell(cell_data, circuit, m, KIND_USER);
    return cell_data;
  endfunction

  // transmit scoreboard: cells on cell-out against the line bytes that made them

  bit     sb_started [128];
  longint sb_index   [128];
  int     sb_sc      [128];
  longint sb_m       [128];
  int     sb_cells   [128];
  int     sb_circuit_skips [128];
  longint sb_first_bit [128];
  longint sb_fresh     [128];
  bit [15:0] sb_rts_values [128];
  int     sb_rts_checked [128];
  int     sb_rts_bits [128];
  int     sb_rts_zeros [128];
  int     sb_pointers [128];
  bit     sb_rebase_ok [128];
  int     sb_rebase_left [128];
  bit     sb_skip_ok = 0;
  bit     sb_trace = 0;
  int     sb_skips = 0;
  bit     sb_first_sc0 = 1;

  function automatic void clear_scoreboard();
    /* verilator unroll_disable */
    foreach (sb_started[c]) begin
      sb_started[c] = 0;
      sb_index[c] = 0;
      sb_sc[c] = 0;
      sb_m[c] = 0;
      sb_cells[c] = 0;
      sb_circuit_skips[c] = 0;
      sb_first_bit[c] = -1;
      sb_fresh[c] = -1;
      sb_rts_values[c] = 0;
      sb_rts_checked[c] = 0;
      sb_rts_bits[c] = 0;
      sb_rts_zeros[c] = 0;
      /* verilator unroll_disable */
      for (int position = 0; position < 4; position++) rts_pinned_bits[c][position] = 0;
      sb_rebase_ok[c] = 0;
      sb_rebase_left[c] = 0;
      sb_pointers[c] = 0;
    end
    sb_skips = 0;
  endfunction

  // Restarts every transmit circuit's search after a datapath reset. One later break in the
  // line data is reported and then followed, so that a single fault is not repeated in
  // every cell.
  function automatic void sb_restart_all();
    /* verilator unroll_disable */
    foreach (sb_started[c]) begin
      sb_rebase_ok[c] = sb_started[c];
      sb_rebase_left[c] = 16;
      sb_started[c] = 0;
      sb_first_bit[c] = -1;
      sb_rts_values[c] = 0;
      sb_fresh[c] = circ_struct[c] ? seg_count[c] : seg_nbits[circ_line[c]];
    end
  endfunction

  function automatic longint seg_find_bytes(int circuit, cell_t cell_data, int first, int count);
    longint high;
    longint low;
    bit match;
    high = seg_count[circuit] - count;
    low = (seg_count[circuit] > HIST - 64) ? seg_count[circuit] - (HIST - 64) : 0;
    /* verilator unroll_disable */
    for (longint start = high; start >= low; start--) begin
      match = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < count && match; index++)
        if (seg_hist[circuit][(start + index) % HIST] != cell_data[first + index]) match = 0;
      if (match) return start;
    end
    return -1;
  endfunction

  function automatic longint seg_find_bits(int line, cell_t cell_data);
    longint high;
    longint low;
    bit match;
    high = seg_nbits[line] - 376;
    low = (seg_nbits[line] > 8 * (HIST - 64)) ? seg_nbits[line] - 8 * (HIST - 64) : 0;
    /* verilator unroll_disable */
    for (longint start = high; start >= low; start--) begin
      match = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < 376 && match; index++)
        if (seg_bit(line, start + index) != cell_data[6 + index / 8][7 - index % 8]) match = 0;
      if (match) return start;
    end
    return -1;
  endfunction

  function automatic void rts_offsets_reset();
    rts_offsets = '1;
  endfunction

  function automatic int rts_count(real edge_time, int offset);
    longint cycles;
    cycles = longint'($floor((edge_time - release_late) / core_period_ns + 1.0e-6)) + 2 + offset;
    if (cycles < 0) cycles = 0;
    return int'((cycles / 48) % 16);
  endfunction

  function automatic bit [15:0] rts_offset_values(real edge_time);
    bit [15:0] values;
    int span;
    values = '0;
    span = int'($ceil((release_late - release_early) / core_period_ns)) + 3;
    /* verilator unroll_disable */
    for (int offset = 0; offset < RTS_OFFSETS; offset++)
      if (offset < span && rts_offsets[offset]) values[rts_count(edge_time, offset)] = 1;
    return values;
  endfunction

  // Residues that cycle `cycle` of an unstructured circuit may carry: the counter sampled
  // at the line's 3,008 x cycle-th received rising edge, counted from the circuit's first
  // bit, and seen two to three core cycles after the pin.
  function automatic bit [15:0] sb_rts_expected(int circuit, longint cycle);
    int line;
    longint index;
    real edge_time;
    line = circ_line[circuit];
    index = sb_first_bit[circuit] + 3008 * cycle - 1;
    if (sb_first_bit[circuit] < 0 || index >= seg_nbits[line] || index < seg_nbits[line] - HIST) return '0;
    edge_time = seg_rise[line][index % HIST];
    sb_rts_edge[circuit] = edge_time;
    if (!lines_on_core_edges) return rts_candidates(edge_time + 2.0 * core_period_ns, edge_time + 3.0 * core_period_ns);
    return rts_offset_values(edge_time);
  endfunction

  // A residue whose last bit has arrived leaves only the offsets that give one of its values.
  function automatic void rts_offsets_narrow(int circuit, bit [15:0] kept);
    bit [RTS_OFFSETS-1:0] left;
    left = '0;
    /* verilator unroll_disable */
    for (int offset = 0; offset < RTS_OFFSETS; offset++)
      if (rts_offsets[offset] && kept[rts_count(sb_rts_edge[circuit], offset)]) left[offset] = 1;
    check(left != 0, $sformatf("circuit %0d residue %s fits no counter start that the earlier residues allow", circuit,
                               value_list(kept)));
    if (left != 0) rts_offsets = left;
  endfunction

  // One odd cell of an unstructured circuit: its CSI bit against the residues still possible.
  function automatic void sb_check_csi(int circuit, longint m, int sc, bit csi);
    int position;
    bit [15:0] kept;
    bit [15:0] with_one;
    position = 3 - sc / 2;
    if (m < 8) begin
      check(csi == 0, $sformatf("circuit %0d SC %0d of the first cycle carries CSI 1, but no residue has been sampled yet",
                                circuit, sc));
      sb_rts_zeros[circuit]++;
      return;
    end
    if (sc == 1 || sb_rts_values[circuit] == 0) sb_rts_values[circuit] = sb_rts_expected(circuit, m / 8);
    if (sb_rts_values[circuit] == 0) return;
    kept = 0;
    with_one = 0;
    /* verilator unroll_disable */
    for (int value = 0; value < 16; value++) begin
      if (!sb_rts_values[circuit][value]) continue;
      if ((4'(value) >> position) % 2 == csi) kept[value] = 1;
      if ((4'(value) >> position) % 2 == 1) with_one[value] = 1;
    end
    check(kept != 0, $sformatf("circuit %0d cycle %0d SC %0d carries residue bit %0d = %0d; the residue can be only %s",
                               circuit, m / 8, sc, position, csi, value_list(sb_rts_values[circuit])));
    if (lines_on_core_edges && (with_one == 0 || with_one == sb_rts_values[circuit])) rts_pinned_bits[circuit][position]++;
    sb_rts_values[circuit] = (kept != 0) ? kept : 16'hFFFF;
    sb_rts_bits[circuit]++;
    if (sc == 7) begin
      sb_rts_checked[circuit]++;
      if (lines_on_core_edges && kept != 0) rts_offsets_narrow(circuit, kept);
    end
  endfunction

  // Where the last 16 payload bytes of a cell lie in the line history, for a failure message.
  function automatic string tail_place(int circuit, cell_t cell_data);
    longint low;
    bit match;
    if (circ_struct[circuit]) begin
      low = (seg_count[circuit] > HIST - 64) ? seg_count[circuit] - (HIST - 64) : 0;
      /* verilator unroll_disable */
      for (longint start = seg_count[circuit] - 16; start >= low; start--) begin
        match = 1;
        /* verilator unroll_disable */
        for (int index = 0; index < 16 && match; index++)
          if (seg_hist[circuit][(start + index) % HIST] != cell_data[37 + index]) match = 0;
        if (match) return $sformatf("its last 16 bytes are line bytes %0d to %0d of %0d received", start, start + 15,
                                    seg_count[circuit]);
      end
    end else begin
      low = (seg_nbits[circ_line[circuit]] > 8 * (HIST - 64)) ? seg_nbits[circ_line[circuit]] - 8 * (HIST - 64) : 0;
      /* verilator unroll_disable */
      for (longint start = seg_nbits[circ_line[circuit]] - 128; start >= low; start--) begin
        match = 1;
        /* verilator unroll_disable */
        for (int index = 0; index < 128 && match; index++)
          if (seg_bit(circ_line[circuit], start + index) != cell_data[37 + index / 8][7 - index % 8]) match = 0;
        if (match) return $sformatf("its last 16 bytes are line bits %0d on, of %0d received", start,
                                    seg_nbits[circ_line[circuit]]);
      end
    end
    return "its last 16 bytes match no line data either";
  endfunction

  // Returns the circuit of a correct cell, or -1.
  function automatic int sb_cell_out(cell_t cell_data);
    bit [7:0]  vpi;
    bit [15:0] vci;
    bit [7:0]  sar;
    int circuit;
    int sc;
    int skip;
    int n;
    int first;
    int count;
    int offset;
    bit csi;
    bit ok;
    longint found;
    longint m;

    vpi = cell_vpi(cell_data);
    vci = cell_vci(cell_data);
    circuit = vci[6:0];
    check(cell_data[0][7:4] == 0 && cell_data[3][3:0] == 0 && cell_data[4] == 0,
          $sformatf("cell-out header %02x %02x %02x %02x %02x: GFC, PTI, CLP and HEC must be 0",
                    cell_data[0], cell_data[1], cell_data[2], cell_data[3], cell_data[4]));
    if (!(circ_used[circuit] && circ_tx[circuit] && circ_vpi[circuit] == vpi && circ_vci[circuit] == vci)) begin
      check(0, $sformatf("cell-out VPI %02x VCI %04x belongs to no transmitting circuit", vpi, vci));
      return -1;
    end

    sar = cell_data[5];
    if (sb_trace) note($sformatf("cell-out circuit %0d SAR %02x pointer %02x", circuit, sar, cell_data[6]));
    check(^sar == 0, $sformatf("circuit %0d SAR header %02x has odd parity", circuit, sar));
    check(crc3(sar[7:4]) == sar[3:1], $sformatf("circuit %0d SAR header %02x has a wrong CRC-3", circuit, sar));
    sc = sar[6:4];
    csi = sar[7];
    n = circ_slots[circuit];

    // sequence count
    if (!sb_started[circuit]) begin
      if (sb_first_sc0)
        check(sc == 0, $sformatf("circuit %0d first cell has SC %0d, expected 0", circuit, sc));
      sb_sc[circuit] = sc;
    end else begin
      skip = (sc - sb_sc[circuit]) & 7;
      if (skip != 0) begin
        check(sb_skip_ok, $sformatf("circuit %0d SC %0d after SC %0d: cells missing on cell-out",
                                    circuit, sc, (sb_sc[circuit] - 1) & 7));
        sb_skips += skip;
        sb_circuit_skips[circuit] += skip;
        /* verilator unroll_disable */
        for (int index = 0; index < skip; index++) begin
          if (circ_struct[circuit]) sb_index[circuit] += (((sb_sc[circuit] + index) & 7) == 0) ? 46 : 47;
          else sb_index[circuit] += 376;
          sb_m[circuit]++;
        end
        sb_rts_values[circuit] = 0;
      end
    end

    // CSI
    if (circ_struct[circuit]) begin
      check(csi == (sc == 0), $sformatf("circuit %0d SC %0d carries CSI %0d", circuit, sc, csi));
    end else if (sc % 2 == 0) begin
      check(csi == 0, $sformatf("circuit %0d even SC %0d carries CSI 1", circuit, sc));
    end

    // payload
    first = 6;
    count = 47;
    if (circ_struct[circuit] && sc == 0) begin
      first = 7;
      count = 46;
      check(^cell_data[6] == 0, $sformatf("circuit %0d pointer %02x has odd parity", circuit, cell_data[6]));
    end
    if (!sb_started[circuit]) begin
      found = circ_struct[circuit] ? seg_find_bytes(circuit, cell_data, first, count)
                                   : seg_find_bits(circ_line[circuit], cell_data);
      if (found < 0) begin
        check(0, $sformatf("circuit %0d cell SC %0d: payload %02x %02x %02x %02x ... matches no received line data; %s",
                           circuit, sc, cell_data[first], cell_data[first + 1], cell_data[first + 2], cell_data[first + 3],
                           tail_place(circuit, cell_data)));
        return -1;
      end
      check(found >= sb_fresh[circuit],
            $sformatf("circuit %0d first cell after the release holds line data from %0d %s before it", circuit,
                      sb_fresh[circuit] - found, circ_struct[circuit] ? "bytes" : "bits"));
      sb_started[circuit] = 1;
      sb_index[circuit] = found;
      sb_m[circuit] = sc;
      sb_first_bit[circuit] = (!circ_struct[circuit] && sc == 0) ? found : -1;
    end
    if (sb_rebase_ok[circuit] && sb_rebase_left[circuit] == 0) sb_rebase_ok[circuit] = 0;
    if (sb_rebase_ok[circuit]) begin
      sb_rebase_left[circuit]--;
      found = circ_struct[circuit] ? seg_find_bytes(circuit, cell_data, first, count)
                                   : seg_find_bits(circ_line[circuit], cell_data);
      if (found >= 0 && found != sb_index[circuit]) begin
        sb_rebase_ok[circuit] = 0;
        check(0, $sformatf("circuit %0d SC %0d: the line data in cell-out jumps by %0d %s after the datapath reset",
                           circuit, sc, found - sb_index[circuit], circ_struct[circuit] ? "bytes" : "bits"));
        sb_index[circuit] = found;
      end
    end
    if (circ_struct[circuit]) begin
      if (sc == 0) begin
        offset = int'((n - sb_index[circuit] % n) % n);
        check(cell_data[6][6:0] == 7'(offset),
              $sformatf("circuit %0d (%0d slots) pointer %0d, expected %0d", circuit, n, cell_data[6][6:0], offset));
        sb_pointers[circuit]++;
      end
      ok = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < count && ok; index++)
        if (seg_hist[circuit][(sb_index[circuit] + index) % HIST] != cell_data[first + index]) begin
          ok = 0;
          found = seg_find_bytes(circuit, cell_data, first, count);
          check(0, $sformatf("circuit %0d SC %0d payload byte %0d is %02x, expected %02x (%s)", circuit, sc, index,
                             cell_data[first + index], seg_hist[circuit][(sb_index[circuit] + index) % HIST],
                             (found < 0) ? "the payload matches no line data" :
                             $sformatf("the payload is line data %0d bytes away from the expected place",
                                       found - sb_index[circuit])));
        end
      if (ok) check_count++;
      sb_index[circuit] += count;
    end else begin
      ok = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < 376 && ok; index++)
        if (seg_bit(circ_line[circuit], sb_index[circuit] + index) != cell_data[6 + index / 8][7 - index % 8]) begin
          ok = 0;
          found = seg_find_bits(circ_line[circuit], cell_data);
          check(0, $sformatf("circuit %0d SC %0d payload bit %0d differs from the line (%s)", circuit, sc, index,
                             (found < 0) ? "the payload matches no line data" :
                             $sformatf("the payload is line data %0d bits away from the expected place",
                                       found - sb_index[circuit])));
        end
      if (ok) check_count++;
      sb_index[circuit] += 376;
    end

    m = sb_m[circuit];
    if (!circ_struct[circuit] && sc % 2 == 1) sb_check_csi(circuit, m, sc, csi);
    sb_sc[circuit] = (sc + 1) & 7;
    sb_m[circuit]++;
    sb_cells[circuit]++;

    return circuit;
  endfunction

  // playout checkers: what each circuit plays against its receive reference

  localparam int WINDOW = 4;

  bit       pc_sync        [128];
  longint   pc_next        [128];
  int       pc_checked     [128];
  int       pc_syncs       [128];
  bit       pc_resync_ok   [128];
  bit       pc_underrun_ok [128];
  bit       pc_rank_free   [128];
  int       pc_misaligned  [128];
  int       pc_underruns   [128];
  bit [7:0] pc_win_value   [128][WINDOW];
  int       pc_win_rank    [128][WINDOW];
  real      pc_win_time    [128][WINDOW];
  int       pc_win_count   [128];
  bit       pc_delay_wait  [128];
  longint   pc_delay_m     [128];
  int       pc_delay_checked [128];
  real      pc_delay_seen  [128];
  longint   pc_found_at    [128];    // stream position and time at which a circuit was last found
  real      pc_found_time  [128];

  function automatic void clear_playout();
    /* verilator unroll_disable */
    foreach (pc_sync[c]) begin
      pc_sync[c] = 0;
      pc_next[c] = 0;
      pc_checked[c] = 0;
      pc_syncs[c] = 0;
      pc_resync_ok[c] = 0;
      pc_underrun_ok[c] = 0;
      pc_rank_free[c] = 0;
      pc_misaligned[c] = 0;
      pc_underruns[c] = 0;
      pc_win_count[c] = 0;
      pc_delay_wait[c] = 0;
      pc_delay_m[c] = -1;
      pc_delay_checked[c] = 0;
      pc_delay_seen[c] = 0.0;
    end
  endfunction

  // The first cell that reaches cell-in from now on starts the circuit afresh, and its
  // first byte must play LINE_DELAY after it arrived.
  function automatic void expect_restart(int circuit);
    pc_resync_ok[circuit] = 1;
    pc_delay_wait[circuit] = 1;
    pc_delay_m[circuit] = -1;
  endfunction

  function automatic void note_arrival(in_item_t item);
    rx_cell_sent(item);
    if (item.resync || item.restart) pc_resync_ok[item.circuit] = 1;
    if (item.restart) pc_delay_wait[item.circuit] = 1;
    if (item.kind != KIND_OTHER && pc_delay_wait[item.circuit]) begin
      pc_delay_wait[item.circuit] = 0;
      pc_delay_m[item.circuit] = item.m;
    end
  endfunction

  function automatic bit ref_is_data(int circuit, longint position);
    return position < rx_ref_len[circuit] && position >= 0 && (rx_ref[circuit][position % REF] & REF_DATA) != 0;
  endfunction

  // Position of the first byte of a window of played bytes, or -1.
  function automatic longint pc_search(int circuit, bit [7:0] values [WINDOW], int ranks [WINDOW]);
    longint high;
    longint low;
    bit match;
    high = rx_ref_len[circuit] - pc_window(circuit);
    low = (rx_ref_len[circuit] > 6000) ? rx_ref_len[circuit] - 6000 : 0;
    /* verilator unroll_disable */
    for (longint start = high; start >= low; start--) begin
      match = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < pc_window(circuit) && match; index++) begin
        if (!ref_is_data(circuit, start + index)) match = 0;
        else if (rx_ref[circuit][(start + index) % REF][7:0] != values[index]) match = 0;
        else if (circ_struct[circuit] && !pc_rank_free[circuit] && rx_rank(circuit, start + index) != ranks[index])
          match = 0;
      end
      if (match) return start;
    end
    return -1;
  endfunction

  // Stream position of a window without regard to slots, for a failure message.
  function automatic string window_place(int circuit, bit [7:0] values [WINDOW]);
    bit match;
    /* verilator unroll_disable */
    for (longint start = rx_ref_len[circuit] - pc_window(circuit); start >= 0 && start > rx_ref_len[circuit] - REF; start--) begin
      match = 1;
      /* verilator unroll_disable */
      for (int index = 0; index < pc_window(circuit) && match; index++)
        if (!ref_is_data(circuit, start + index) || rx_ref[circuit][(start + index) % REF][7:0] != values[index]) match = 0;
      if (match) return $sformatf("they are stream bytes %0d on (slot rank %0d there), of %0d known", start,
                                  rx_rank(circuit, start), rx_ref_len[circuit]);
    end
    return "they match no received byte";
  endfunction

  function automatic void pc_check_delay(int circuit, longint position, real played);
    longint first;
    real arrival;
    real unit;
    real expected;
    real early;
    real late;
    int n;
    longint skipped;
    longint frames;
    if (pc_delay_m[circuit] < 0) return;
    first = rx_pos(circuit, pc_delay_m[circuit]);
    arrival = rx_arrival[circuit][pc_delay_m[circuit] % 64];
    pc_delay_m[circuit] = -1;
    if (position < first || position >= first + 47) begin
      check(0, $sformatf("circuit %0d after its restart first played stream position %0d, expected the cell at %0d",
                         circuit, position, first));
      return;
    end
    if (circ_struct[circuit]) begin
      // a P-format HUNT cell drops the bytes before its first structure start; any other
      // HUNT cell starts on the lowest slot, in line with the structure or not
      n = circ_slots[circuit];
      unit = (line_e1[circ_line[circuit]] ? 256.0 : 193.0) * nco_period(circ_line[circuit]);
      skipped = (pc_delay_m[circuit] % 8 == 0) ? longint'((n - rx_rank(circuit, first)) % n) : 0;
      frames = (position - first - skipped > 0) ? (position - first - skipped) / longint'(n) : 0;
      expected = arrival + real'(longint'(line_delay[circ_line[circuit]]) + frames) * unit;
      early = expected - unit;
      late = expected + 2.0 * unit + 5000.0;
    end else begin
      unit = 8.0 * nco_period(circ_line[circuit]);
      expected = arrival + (line_delay[circ_line[circuit]] + position - first) * unit;
      early = expected - 2.0 * unit;
      late = expected + 10.0 * unit + 5000.0;
    end
    pc_delay_seen[circuit] = (played - arrival) / unit;
    note($sformatf("circuit %0d restart: first byte played %0.2f %s after its cell arrived (LINE_DELAY %0d)",
                   circuit, pc_delay_seen[circuit], circ_struct[circuit] ? "frames" : "bytes",
                   line_delay[circ_line[circuit]]));
    check(played >= early && played <= late,
          $sformatf("circuit %0d playout delay after restart is %0.2f %s, LINE_DELAY is %0d, expected %0.2f to %0.2f",
                    circuit, pc_delay_seen[circuit], circ_struct[circuit] ? "frames" : "bytes",
                    line_delay[circ_line[circuit]], (early - arrival) / unit, (late - arrival) / unit));
    pc_delay_checked[circuit]++;
  endfunction

  function automatic int pc_window(int circuit);
    return (circ_struct[circuit] && circ_slots[circuit] == 1) ? 2 : WINDOW;
  endfunction

  function automatic void pc_found(int circuit, longint position, real played, int rank);
    if (circ_struct[circuit] && rank != rx_rank(circuit, position)) pc_misaligned[circuit]++;
    pc_found_at[circuit] = position;
    pc_found_time[circuit] = played;
    pc_sync[circuit] = 1;
    pc_next[circuit] = position + pc_window(circuit);
    pc_syncs[circuit]++;
    pc_resync_ok[circuit] = 0;
    pc_checked[circuit] += pc_window(circuit);
    pc_check_delay(circuit, position, played);
  endfunction

  // One played byte of a circuit that is in step with its reference.
  function automatic void pc_in_step(int circuit, int rank, bit [7:0] value);
    longint position;
    bit [15:0] entry;
    bit [7:0] expected;
    position = pc_next[circuit];
    pc_next[circuit]++;
    entry = (position < rx_ref_len[circuit]) ? rx_ref[circuit][position % REF] : 16'h0000;
    if ((entry & (REF_DATA | REF_FILLER | REF_ANY)) == 0) begin
      // nothing was written here: the circuit has run dry
      pc_sync[circuit] = 0;
      pc_win_count[circuit] = 0;
      check(value == 8'hFF, $sformatf("circuit %0d played %02x beyond its data (position %0d)", circuit, value, position));
      check(pc_underrun_ok[circuit], $sformatf("circuit %0d ran dry at stream position %0d", circuit, position));
      pc_underruns[circuit]++;
      pc_resync_ok[circuit] = 1;
      return;
    end
    if (entry & REF_ANY) return;
    expected = entry[7:0];
    if (value == expected && (!circ_struct[circuit] || pc_rank_free[circuit] || rank == rx_rank(circuit, position))) begin
      pc_checked[circuit]++;
      if (pc_checked[circuit] % 47 == 0) check_count++;
      return;
    end
    if (pc_rank_free[circuit]) begin
      // a realignment moves the stream: from here on every byte must sit in its own slot
      pc_rank_free[circuit] = 0;
      pc_sync[circuit] = 0;
      pc_win_count[circuit] = 0;
      return;
    end
    if (pc_resync_ok[circuit]) begin
      pc_sync[circuit] = 0;
      pc_win_count[circuit] = 0;
      return;
    end
    check(0, $sformatf("circuit %0d played %02x in slot rank %0d at stream position %0d, expected %02x%s rank %0d",
                       circuit, value, rank, position, expected, (entry & REF_FILLER) ? " (filler)" : "",
                       rx_rank(circuit, position)));
  endfunction

  // One played byte of a structured circuit.
  function automatic void pc_byte(int circuit, int rank, bit [7:0] value, real played);
    longint found;
    bit [7:0] values [WINDOW];
    int ranks [WINDOW];
    if (!circ_play[circuit]) return;
    if (pc_sync[circuit]) begin
      pc_in_step(circuit, rank, value);
      return;
    end
    if (value == 8'hFF) begin
      if (pc_win_count[circuit] != 0)
        check(0, $sformatf("circuit %0d played %0d bytes that belong to no received cell", circuit, pc_win_count[circuit]));
      pc_win_count[circuit] = 0;
      return;
    end
    if (pc_win_count[circuit] == pc_window(circuit)) begin
      /* verilator unroll_disable */
      for (int index = 0; index < pc_window(circuit) - 1; index++) begin
        pc_win_value[circuit][index] = pc_win_value[circuit][index + 1];
        pc_win_rank[circuit][index] = pc_win_rank[circuit][index + 1];
        pc_win_time[circuit][index] = pc_win_time[circuit][index + 1];
      end
      pc_win_count[circuit]--;
    end
    pc_win_value[circuit][pc_win_count[circuit]] = value;
    pc_win_rank[circuit][pc_win_count[circuit]] = rank;
    pc_win_time[circuit][pc_win_count[circuit]] = played;
    pc_win_count[circuit]++;
    if (pc_win_count[circuit] < pc_window(circuit)) return;
    /* verilator unroll_disable */
    for (int index = 0; index < WINDOW; index++) begin
      values[index] = (index < pc_window(circuit)) ? pc_win_value[circuit][index] : 8'h00;
      ranks[index] = (index < pc_window(circuit)) ? pc_win_rank[circuit][index] : -1;
    end
    found = pc_search(circuit, values, ranks);
    if (found >= 0) begin
      pc_win_count[circuit] = 0;
      pc_found(circuit, found, pc_win_time[circuit][0], ranks[0]);
    end else begin
      check(0, $sformatf("circuit %0d played %02x %02x %02x %02x (ranks %0d..%0d), which belong to no received cell; %s",
                         circuit, values[0], values[1], values[2], values[3], ranks[0], ranks[pc_window(circuit) - 1],
                         window_place(circuit, values)));
      pc_win_count[circuit] = 0;
    end
  endfunction

  // unstructured playout: eight byte phases until one of them finds the stream

  bit [63:0] pu_shift   [8];
  longint    pu_nbits   [8];
  bit        pu_locked  [8];
  int        pu_phase   [8];
  bit [7:0]  pu_win     [8][8][WINDOW];
  real       pu_win_time [8][8][WINDOW];
  int        pu_win_count [8][8];
  int        pu_stray   [8];
  real       pu_bit_time [8][8];

  function automatic void clear_unstructured();
    /* verilator unroll_disable */
    foreach (pu_shift[k]) begin
      pu_shift[k] = 0;
      pu_nbits[k] = 0;
      pu_locked[k] = 0;
      pu_phase[k] = 0;
      pu_stray[k] = 0;
      /* verilator unroll_disable */
      for (int phase = 0; phase < 8; phase++) pu_win_count[k][phase] = 0;
    end
  endfunction

  function automatic void pu_bit(int line, bit data, real played);
    int circuit;
    int phase;
    bit [7:0] value;
    longint found;
    bit [7:0] values [WINDOW];
    int ranks [WINDOW];
    circuit = slot_circuit[line][0];
    pu_shift[line] = {pu_shift[line][62:0], data};
    phase = int'(pu_nbits[line] % 8);
    pu_bit_time[line][phase] = played;
    pu_nbits[line]++;
    value = pu_shift[line][7:0];
    if (circuit < 0) return;
    if (!circ_rx[circuit]) begin
      if (pu_nbits[line] % 8 == 0 && value != 8'hFF)
        check(0, $sformatf("line %0d without a receiving circuit sends %02x", line, value));
      return;
    end
    if (!circ_play[circuit]) return;
    if (pu_locked[line] && !pc_sync[circuit]) pu_locked[line] = 0;
    if (pu_locked[line]) begin
      if (phase == pu_phase[line]) pc_in_step(circuit, 0, value);
      if (!pc_sync[circuit]) begin
        pu_locked[line] = 0;
        /* verilator unroll_disable */
        for (int other = 0; other < 8; other++) pu_win_count[line][other] = 0;
      end
      return;
    end

    // hunting: phase is the byte alignment that completes with this bit
    if (value == 8'hFF) begin
      pu_win_count[line][phase] = 0;
      if (phase == 0) pu_stray[line] = 0;
      return;
    end
    if (phase == 0) begin
      pu_stray[line]++;
      if (pu_stray[line] == 40) check(0, $sformatf("line %0d plays bits that match no received cell", line));
    end
    if (pu_win_count[line][phase] == WINDOW) begin
      /* verilator unroll_disable */
      for (int index = 0; index < WINDOW - 1; index++) begin
        pu_win[line][phase][index] = pu_win[line][phase][index + 1];
        pu_win_time[line][phase][index] = pu_win_time[line][phase][index + 1];
      end
      pu_win_count[line][phase]--;
    end
    pu_win[line][phase][pu_win_count[line][phase]] = value;
    pu_win_time[line][phase][pu_win_count[line][phase]] = pu_bit_time[line][(phase + 1) % 8];
    pu_win_count[line][phase]++;
    if (pu_win_count[line][phase] < WINDOW) return;
    /* verilator unroll_disable */
    for (int index = 0; index < WINDOW; index++) begin
      values[index] = pu_win[line][phase][index];
      ranks[index] = 0;
    end
    found = pc_search(circuit, values, ranks);
    if (found >= 0) begin
      pu_locked[line] = 1;
      pu_phase[line] = phase;
      pu_stray[line] = 0;
      pc_found(circuit, found, pu_win_time[line][phase][0], 0);
    end
  endfunction

  // transmit framing and slot demultiplexing of structured lines

  bit     tx_ring     [8][PLAY];
  longint tx_nbits    [8];
  longint tx_first    [8];
  bit     tx_aligned  [8];
  longint tx_start    [8];
  longint tx_frames   [8];
  int     tx_phase    [8];
  int     tx_framing_checked [8];

  function automatic void clear_transmit();
    /* verilator unroll_disable */
    foreach (tx_nbits[k]) begin
      tx_nbits[k] = 0;
      tx_first[k] = -1;
      tx_aligned[k] = 0;
      tx_start[k] = 0;
      tx_frames[k] = 0;
      tx_phase[k] = 0;
      tx_framing_checked[k] = 0;
    end
  endfunction

  function automatic bit tx_at(int line, longint index);
    return tx_ring[line][index % PLAY];
  endfunction

  function automatic bit [7:0] tx_byte_at(int line, longint index);
    bit [7:0] value;
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 8; bit_index++) value[7 - bit_index] = tx_at(line, index + bit_index);
    return value;
  endfunction

  // Expected framing bit (DS1) or slot 0 byte (E1) of a frame, by its index after alignment.
  function automatic bit tx_framing_ok(int line, longint start, longint frame);
    if (line_e1[line]) return tx_byte_at(line, start) == ((frame % 2 == 0) ? 8'h9B : 8'hDF);
    return tx_at(line, start) == DS1_F_PATTERN[11 - ((tx_phase[line] + frame) % 12 + 12) % 12];
  endfunction

  // Looks for the framing in the last bits; once found, the frames still held in the ring
  // are checked too, so that no byte played before the alignment goes unchecked.
  function automatic void tx_try_align(int line, longint last, real sampled);
    bit match;
    int frame_bits;
    longint start;
    longint frames;
    longint oldest;
    frame_bits = line_e1[line] ? 256 : 193;
    start = -1;
    if (line_e1[line]) begin
      if (last >= 520 && tx_byte_at(line, last - 7) == 8'h9B && tx_byte_at(line, last - 263) == 8'hDF &&
          tx_byte_at(line, last - 519) == 8'h9B) begin
        start = last - 519;
        tx_phase[line] = 0;
      end
    end else if (last >= 193 * 24) begin
      /* verilator unroll_disable */
      for (int rotation = 0; rotation < 12 && start < 0; rotation++) begin
        match = 1;
        /* verilator unroll_disable */
        for (int frame = 0; frame < 24 && match; frame++)
          if (tx_at(line, last - 193 * (23 - frame)) != DS1_F_PATTERN[11 - (rotation + frame) % 12]) match = 0;
        if (match) begin
          start = last - 193 * 23;
          tx_phase[line] = rotation;
        end
      end
    end
    if (start < 0) return;

    // earlier frames of the same framing
    frames = 0;
    oldest = (last >= PLAY) ? last - PLAY + 1 : 0;
    while (start - frame_bits >= oldest && tx_framing_ok(line, start - frame_bits, frames - 1)) begin
      start -= frame_bits;
      frames--;
    end
    tx_phase[line] = int'(((tx_phase[line] + frames) % 12 + 12) % 12);
    tx_aligned[line] = 1;
    tx_start[line] = start;
    tx_frames[line] = (line_e1[line] && frames % 2 != 0) ? 1 : 0;
    while (tx_start[line] + frame_bits - 1 <= last) begin
      tx_frame_done(line, sampled - (last - (tx_start[line] + frame_bits - 1)) * nco_period(line));
      tx_start[line] += frame_bits;
      tx_frames[line]++;
    end
  endfunction

  // Slot bytes of structured lines as the far end saw them, by frame since the line's start.
  // A frame that has not arrived yet holds -1 in log_frame.
  localparam int LOG_FRAMES = 256;

  bit       log_on    [8];
  bit [7:0] log_byte  [8][LOG_FRAMES][32];
  longint   log_frame [8][LOG_FRAMES];

  function automatic void log_clear(int line);
    /* verilator unroll_disable */
    for (int frame = 0; frame < LOG_FRAMES; frame++) log_frame[line][frame] = -1;
  endfunction

  function automatic void tx_frame_done(int line, real done);
    int slots;
    int first;
    int circuit;
    bit [7:0] value;
    real bit_ns;
    longint start;
    start = tx_start[line];
    bit_ns = nco_period(line);
    if (line_e1[line]) begin
      value = tx_byte_at(line, start);
      check(value == ((tx_frames[line] % 2 == 0) ? 8'h9B : 8'hDF),
            $sformatf("line %0d slot 0 of frame %0d is %02x, expected %s", line, tx_frames[line], value,
                      (tx_frames[line] % 2 == 0) ? "FAS 9B" : "NFAS DF"));
      slots = 32;
      first = 0;
    end else begin
      check(tx_at(line, start) == DS1_F_PATTERN[11 - (tx_phase[line] + tx_frames[line]) % 12],
            $sformatf("line %0d F bit of frame %0d breaks the D4 pattern", line, tx_frames[line]));
      slots = 24;
      first = 1;
    end
    tx_framing_checked[line]++;
    if (log_on[line]) begin
      log_frame[line][tx_frames[line] % LOG_FRAMES] = tx_frames[line];
      /* verilator unroll_disable */
      for (int slot = 0; slot < slots; slot++)
        log_byte[line][tx_frames[line] % LOG_FRAMES][slot] = tx_byte_at(line, start + first + 8 * slot);
    end
    /* verilator unroll_disable */
    for (int slot = line_e1[line] ? 1 : 0; slot < slots; slot++) begin
      value = tx_byte_at(line, start + first + 8 * slot);
      circuit = slot_circuit[line][slot];
      if (circuit < 0 || !circ_rx[circuit]) begin
        if (value != 8'hFF) check(0, $sformatf("line %0d idle slot %0d sends %02x, expected FF", line, slot, value));
      end else begin
        pc_byte(circuit, slot_rank[line][slot], value,
                done - (line_e1[line] ? 255 - 8 * slot : 192 - first - 8 * slot) * bit_ns);
      end
    end
  endfunction

  // One bit sampled by the far end on a rising edge of line_tx_clk.
  function automatic void line_tx_bit(int line, bit data, real sampled);
    longint index;
    int frame_bits;
    index = tx_nbits[line];
    tx_ring[line][index % PLAY] = data;
    tx_nbits[line]++;
    if (!line_struct[line]) begin
      pu_bit(line, data, sampled);
      return;
    end
    if (!tx_aligned[line] && tx_first[line] >= 0) begin
      frame_bits = line_e1[line] ? 256 : 193;
      if (index == tx_first[line] + 2 * frame_bits - 1) tx_align_first(line, index, sampled);
      return;
    end
    if (!tx_aligned[line]) begin
      tx_try_align(line, index, sampled);
      return;
    end
    frame_bits = line_e1[line] ? 256 : 193;
    if (index - tx_start[line] == frame_bits - 1) begin
      tx_frame_done(line, sampled);
      tx_start[line] += frame_bits;
      tx_frames[line]++;
    end
  endfunction

  // After a release the far end sees the level held so far, the 0xFF filler byte, then
  // frame 0, so frame 0 starts nine bits after the first rise of line_tx_clk.
  function automatic void tx_align_first(int line, longint last, real sampled);
    int frame_bits;
    frame_bits = line_e1[line] ? 256 : 193;
    tx_phase[line] = 0;
    if (!(tx_framing_ok(line, tx_first[line], 0) && tx_framing_ok(line, tx_first[line] + frame_bits, 1))) begin
      check(0, $sformatf("line %0d frames 0 and 1 are not nine bits after the first line_tx_clk rise", line));
      tx_first[line] = -1;
      return;
    end
    tx_aligned[line] = 1;
    tx_start[line] = tx_first[line];
    tx_frames[line] = 0;
    while (tx_start[line] + frame_bits - 1 <= last) begin
      tx_frame_done(line, sampled - (last - (tx_start[line] + frame_bits - 1)) * nco_period(line));
      tx_start[line] += frame_bits;
      tx_frames[line]++;
    end
  endfunction

  // After a reset of the datapath the framing and every circuit start again.
  function automatic void line_restart(int line);
    tx_first[line] = line_struct[line] ? tx_nbits[line] + 9 : -1;
    tx_aligned[line] = 0;
    pu_locked[line] = 0;
    /* verilator unroll_disable */
    for (int phase = 0; phase < 8; phase++) pu_win_count[line][phase] = 0;
    /* verilator unroll_disable */
    foreach (circ_used[c]) if (circ_used[c] && circ_line[c] == line) begin
      pc_sync[c] = 0;
      pc_win_count[c] = 0;
    end
  endfunction

  function automatic void clear_all();
    clear_config();
    clear_generators();
    clear_reference();
    clear_scoreboard();
    clear_playout();
    clear_unstructured();
    clear_transmit();
    in_queue.delete();
  endfunction

endpackage
