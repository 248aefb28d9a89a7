-- Context read-modify-write in u_rxctx and u_ab[0] against SPI indirect access

const
  CIRCUIT_LAST : 1;
  CELLS_BACK_TO_BACK : 2;
  JOBS_BACK_TO_BACK : 2;
  SOFTWARE_WAIT_MAX : 14;

type
  circuit_t : 0 .. CIRCUIT_LAST;
  memory_t : enum { RXCTX, ASSEMBLY };
  word_t : enum { CONFIG, STATE, CONTEXT, PAYLOAD };
  agent_t : enum { REASSEMBLY, LINE_BYTE, CELL_BUILD, SWEEP, SOFTWARE };
  operation_t : enum { READ, WRITE };

  -- bit mask of a word 7 write
  mask_t : enum { WHOLE_WORD, RUNNING_STATE, READY_BIT, CELL_FIELDS };

  -- write data is abstracted to the fields that the checks use
  access_t : record
    valid : boolean;
    agent : agent_t;
    operation : operation_t;
    circuit : circuit_t;
    word : word_t;
    enabled : boolean;
    hunt : boolean;
    complete : boolean;
    mask : mask_t;
    before_reset : boolean;
    arrived_in_sweep : boolean;
  end;

  receive_phase_t : enum { RX_IDLE, RX_READ_STATE, RX_WAIT, RX_CONFIG, RX_STATE, RX_PROCESS,
                           RX_WRITE_BACK };
  line_phase_t : enum { LINE_IDLE, LINE_WAIT, LINE_WAIT_DATA, LINE_PAYLOAD, LINE_WRITE_BACK };
  build_phase_t : enum { BUILD_IDLE, BUILD_WAIT, BUILD_WAIT_DATA, BUILD_DECIDE, BUILD_PAYLOAD,
                         BUILD_WRITE_BACK };
  software_phase_t : enum { SW_IDLE, SW_WAIT, SW_BUSY };

  -- an open read-modify-write, seen at the macro
  window_t : record
    open : boolean;
    circuit : circuit_t;
    stale : boolean;
  end;

var
  checked_memory : memory_t;

  -- SRAM contents
  rx_enabled : array [circuit_t] of boolean;
  rx_hunt : array [circuit_t] of boolean;
  tx_enabled : array [circuit_t] of boolean;
  tx_complete : array [circuit_t] of boolean;

  -- The cell fields of word 7 may hold line bytes received before the last
  -- CORE_RESET. Set at the reset, carried by the byte job's write-back and
  -- cleared by a software write or the sweep.
  tx_before_reset : array [circuit_t] of boolean;

  -- flop tables
  restart : array [circuit_t] of boolean;
  ready : array [circuit_t] of boolean;

  -- request register at the stack, then the macro access
  request_stage : array [memory_t] of access_t;
  macro_stage : array [memory_t] of access_t;

  -- reassembly
  receive_phase : receive_phase_t;
  receive_circuit : circuit_t;
  receive_enabled : boolean;
  receive_hunt : boolean;
  receive_effective_hunt : boolean;
  receive_run : 0 .. CELLS_BACK_TO_BACK;

  -- segmentation
  line_phase : line_phase_t;
  line_circuit : circuit_t;
  line_enabled : boolean;
  line_complete : boolean;
  build_phase : build_phase_t;
  build_circuit : circuit_t;
  build_enabled : boolean;
  build_complete : boolean;
  assembly_run : 0 .. JOBS_BACK_TO_BACK;
  line_before_reset : boolean;
  build_before_reset : boolean;

  -- running-state sweep after CORE_RESET
  sweep_active : boolean;
  sweep_circuit : circuit_t;

  -- SPI indirect engine
  software_phase : software_phase_t;
  software_access : access_t;
  software_wait : 0 .. SOFTWARE_WAIT_MAX + 1;

  core_reset : boolean;

  -- observers
  receive_window : window_t;
  line_window : window_t;
  build_window : window_t;
  must_hunt : array [circuit_t] of boolean;
  software_enabled : array [circuit_t] of boolean;

function memory_of(word : word_t) : memory_t;
begin
  if word = CONFIG | word = STATE then
    return RXCTX;
  end;
  return ASSEMBLY;
end;

procedure clear_access(var access : access_t);
begin
  undefine access;
  access.valid := false;
end;

function access(agent : agent_t; operation : operation_t; circuit : circuit_t;
                word : word_t) : access_t;
var result : access_t;
begin
  undefine result;
  result.valid := true;
  result.agent := agent;
  result.operation := operation;
  result.circuit := circuit;
  result.word := word;
  return result;
end;

procedure close_window(var window : window_t);
begin
  undefine window;
  window.open := false;
end;

procedure open_window(var window : window_t; circuit : circuit_t);
begin
  window.open := true;
  window.circuit := circuit;
  window.stale := false;
end;

function inside(window : window_t; owner : agent_t; memory : memory_t; a : access_t) : boolean;
begin
  return window.open & a.agent != owner & memory_of(a.word) = memory & a.word != PAYLOAD
    & a.circuit = window.circuit;
end;

procedure mark_stale(var window : window_t; owner : agent_t; memory : memory_t; a : access_t);
begin
  if inside(window, owner, memory, a) & a.operation = WRITE then
    window.stale := true;
  end;
end;

-- macro access: write commits, read data goes to the capture flops
procedure execute(memory : memory_t);
var a : access_t;
begin
  a := macro_stage[memory];
  if !a.valid then
    return;
  end;

  -- order: software never sees or changes a word that a job has read and not yet released
  if a.agent = SOFTWARE & (a.operation = READ | a.word = CONFIG) then
    assert !inside(receive_window, REASSEMBLY, RXCTX, a)
      "SPI access inside reassembly's read-modify-write";
    assert !inside(line_window, LINE_BYTE, ASSEMBLY, a)
      "SPI access inside a line byte's read-modify-write";
    assert !inside(build_window, CELL_BUILD, ASSEMBLY, a)
      "SPI access inside a cell build's read-modify-write";
  end;

  -- data: a write inside a window is lost if the window ends in a write-back
  mark_stale(receive_window, REASSEMBLY, RXCTX, a);
  mark_stale(line_window, LINE_BYTE, ASSEMBLY, a);
  mark_stale(build_window, CELL_BUILD, ASSEMBLY, a);

  switch a.agent
  case REASSEMBLY:
    if a.word = CONFIG then
      if receive_phase != RX_IDLE then
        assert !receive_window.open "two reassembly read-modify-writes overlap";
        open_window(receive_window, a.circuit);
        receive_enabled := rx_enabled[a.circuit];
      end;
    elsif a.operation = READ then
      if receive_phase != RX_IDLE then
        receive_hunt := rx_hunt[a.circuit];
      end;
    else
      assert !receive_window.stale "reassembly write-back overwrites an SPI write of word 1";
      close_window(receive_window);
    end;
  case LINE_BYTE:
    if a.word = CONTEXT & a.operation = READ then
      if line_phase != LINE_IDLE then
        assert !(build_window.open & build_window.circuit = a.circuit)
          "line byte and cell build overlap on one word 7";
        open_window(line_window, a.circuit);
        line_enabled := tx_enabled[a.circuit];
        line_complete := tx_complete[a.circuit];
        line_before_reset := tx_before_reset[a.circuit];
      end;
    elsif a.word = CONTEXT then
      assert !line_window.stale "line-byte write-back overwrites another write of word 7";
      close_window(line_window);
    end;
  case CELL_BUILD:
    if a.word = CONTEXT & a.operation = READ then
      if build_phase != BUILD_IDLE then
        assert !(line_window.open & line_window.circuit = a.circuit)
          "line byte and cell build overlap on one word 7";
        open_window(build_window, a.circuit);
        build_enabled := tx_enabled[a.circuit];
        build_complete := tx_complete[a.circuit];
        build_before_reset := tx_before_reset[a.circuit];
      end;
    elsif a.word = CONTEXT then
      assert !build_window.stale "cell-build write-back overwrites another write of word 7";
      close_window(build_window);
    end;
  case SWEEP:
  case SOFTWARE:
    assert !(a.arrived_in_sweep
             & (sweep_active
                | (request_stage[ASSEMBLY].valid & request_stage[ASSEMBLY].agent = SWEEP)))
      "SPI access that arrived in the sweep served before the sweep's last write";
    if a.operation = WRITE & a.word = CONTEXT then
      software_enabled[a.circuit] := a.enabled;
    end;
    software_phase := SW_IDLE;
    clear_access(software_access);
  else
    error "access from an unknown agent";
  end;

  if a.operation = WRITE then
    switch a.word
    case CONFIG:
      rx_enabled[a.circuit] := a.enabled;
    case STATE:
      rx_hunt[a.circuit] := a.hunt;
    case CONTEXT:
      if a.mask = WHOLE_WORD then
        tx_enabled[a.circuit] := a.enabled;
      end;
      if a.mask != READY_BIT then
        tx_before_reset[a.circuit] := a.before_reset;
      end;
      tx_complete[a.circuit] := a.complete;
    case PAYLOAD:
    else
      error "write to an unknown word";
    end;
  end;
end;

-- The two memories share nothing but the SPI engine, which serves one access
-- at a time, so each is checked from its own start state.
ruleset memory : memory_t do
startstate
begin
  checked_memory := memory;
  for c : circuit_t do
    rx_enabled[c] := true;
    rx_hunt[c] := true;
    tx_enabled[c] := true;
    tx_complete[c] := false;
    tx_before_reset[c] := false;
    software_enabled[c] := true;
    restart[c] := false;
    ready[c] := false;
    must_hunt[c] := false;
  end;
  for m : memory_t do
    clear_access(request_stage[m]);
    clear_access(macro_stage[m]);
  end;

  receive_phase := RX_IDLE;
  undefine receive_circuit;
  undefine receive_enabled;
  undefine receive_hunt;
  undefine receive_effective_hunt;
  receive_run := 0;

  line_phase := LINE_IDLE;
  undefine line_circuit;
  undefine line_enabled;
  undefine line_complete;
  build_phase := BUILD_IDLE;
  undefine build_circuit;
  undefine build_enabled;
  undefine build_complete;
  assembly_run := 0;
  undefine line_before_reset;
  undefine build_before_reset;
  sweep_active := false;
  undefine sweep_circuit;

  software_phase := SW_IDLE;
  clear_access(software_access);
  undefine software_wait;

  core_reset := false;
  close_window(receive_window);
  close_window(line_window);
  close_window(build_window);
end;
end;

-- software_choice 1 to 8 on u_rxctx: read word 1, write word 0 with
-- RX_ENABLE 0, with RX_ENABLE 1, write word 1 to 0; 1 to 6 on u_ab: read word
-- 7, write it with TX_ENABLE 0, with TX_ENABLE 1 (running state 0)
function software_request(choice : 1 .. 8) : access_t;
var
  result : access_t;
  circuit : circuit_t;
begin
  circuit := (choice - 1) % 2;
  if checked_memory = RXCTX then
    switch (choice - 1) / 2
    case 0:
      result := access(SOFTWARE, READ, circuit, STATE);
    case 1, 2:
      result := access(SOFTWARE, WRITE, circuit, CONFIG);
      result.enabled := choice >= 5;
    case 3:
      result := access(SOFTWARE, WRITE, circuit, STATE);
      result.hunt := true;
    else
      error "unknown software access";
    end;
  else
    switch (choice - 1) / 2
    case 0:
      result := access(SOFTWARE, READ, circuit, CONTEXT);
    case 1, 2:
      result := access(SOFTWARE, WRITE, circuit, CONTEXT);
      result.mask := WHOLE_WORD;
      result.enabled := choice >= 5;
      result.complete := false;
      result.before_reset := false;
    else
      error "unknown software access";
    end;
  end;
  return result;
end;

-- One core cycle. Each choice is an input of the cycle and is 0 unless the
-- state can use it.
--   receive_choice: RX_IDLE 1+c starts a cell of circuit c, RX_STATE 1 adds a
--     processing cycle, RX_WRITE_BACK 0 writes the cell, 1 discards it, 2
--     discards the second misinserted cell in a row
--   line_choice: LINE_IDLE 1+c takes a line byte of circuit c,
--     LINE_WRITE_BACK 1 completes a cell, 2 overruns the unsent one
--   build_choice: BUILD_IDLE 1+c builds ready circuit c, BUILD_DECIDE 1 reads
--     a second payload word
--   reset: CTRL.CORE_RESET is set in this cycle
procedure core_cycle(receive_choice : 0 .. 2; line_choice : 0 .. 2; build_choice : 0 .. 2;
                     software_choice : 0 .. 8; restart_event : 0 .. 2; reset : boolean);
var
  receive_request : access_t;
  line_request : access_t;
  build_request : access_t;
  sweep_request : access_t;
  restart_clear : boolean;
  restart_set : boolean;
  receive_active : boolean;
  assembly_active : boolean;
begin
  -- macro accesses of this cycle
  execute(RXCTX);
  execute(ASSEMBLY);
  for m : memory_t do
    macro_stage[m] := request_stage[m];
    clear_access(request_stage[m]);
  end;

  clear_access(receive_request);
  clear_access(line_request);
  clear_access(build_request);
  clear_access(sweep_request);
  restart_clear := false;
  restart_set := false;

  -- a datapath reset abandons every job without its write-back
  if reset then
    if receive_phase != RX_IDLE then
      close_window(receive_window);
    end;
    if line_phase != LINE_IDLE then
      close_window(line_window);
    end;
    if build_phase != BUILD_IDLE then
      close_window(build_window);
    end;
    receive_phase := RX_IDLE;
    line_phase := LINE_IDLE;
    build_phase := BUILD_IDLE;
    for c : circuit_t do
      restart[c] := true;
      must_hunt[c] := true;
      ready[c] := false;
    end;

    -- Mark every word 7 as holding old line bytes, and also a byte-job
    -- write-back in the macro stage, because that one still lands.
    if checked_memory = ASSEMBLY then
      for c : circuit_t do
        tx_before_reset[c] := true;
      end;
      if macro_stage[ASSEMBLY].valid & macro_stage[ASSEMBLY].agent = LINE_BYTE
         & macro_stage[ASSEMBLY].operation = WRITE
         & macro_stage[ASSEMBLY].word = CONTEXT then
        macro_stage[ASSEMBLY].before_reset := true;
      end;
      sweep_active := true;
      sweep_circuit := 0;
    end;

    -- a waiting SPI access is served in this cycle, so it waits for no sweep
    if software_phase = SW_WAIT then
      software_access.arrived_in_sweep := false;
    end;
    for m : memory_t do
      if macro_stage[m].valid & macro_stage[m].agent = SOFTWARE then
        macro_stage[m].arrived_in_sweep := false;
      end;
    end;
  end;

  -- reassembly
  receive_active := receive_phase != RX_IDLE;
  switch receive_phase
  case RX_IDLE:
    if receive_choice != 0 then
      receive_circuit := receive_choice - 1;
      receive_request := access(REASSEMBLY, READ, receive_circuit, CONFIG);
      receive_phase := RX_READ_STATE;
      receive_run := receive_run + 1;
      receive_active := true;
    end;
  case RX_READ_STATE:
    receive_request := access(REASSEMBLY, READ, receive_circuit, STATE);
    receive_phase := RX_WAIT;
  case RX_WAIT:
    receive_phase := RX_CONFIG;
  case RX_CONFIG:
    if receive_enabled then
      receive_phase := RX_STATE;
    else
      -- misinserted: released without a write-back
      close_window(receive_window);
      receive_phase := RX_IDLE;
    end;
  case RX_STATE:
    assert must_hunt[receive_circuit] -> (restart[receive_circuit] | receive_hunt)
      "restart lost: cell handled in sync after a restart";
    receive_effective_hunt := restart[receive_circuit] | receive_hunt;
    if receive_choice = 1 then
      receive_phase := RX_PROCESS;
    else
      receive_phase := RX_WRITE_BACK;
    end;
  case RX_PROCESS:
    receive_phase := RX_WRITE_BACK;
  case RX_WRITE_BACK:
    -- A written HUNT cell clears the restart flag. A restart that came after
    -- the flag was read in RX_STATE is dropped then, because the HUNT cell has
    -- just placed the circuit afresh, but it survives a SYNC cell.
    receive_request := access(REASSEMBLY, WRITE, receive_circuit, STATE);
    receive_request.hunt := receive_hunt;
    switch receive_choice
    case 0:
      receive_request.hunt := false;
      if receive_effective_hunt then
        restart_clear := true;
        must_hunt[receive_circuit] := false;
      end;
    case 1:
    case 2:
      restart_set := true;
      must_hunt[receive_circuit] := true;
    else
      error "unknown cell outcome";
    end;
    receive_phase := RX_IDLE;
    undefine receive_enabled;
    undefine receive_hunt;
    undefine receive_effective_hunt;
  else
    error "reassembly in an unknown phase";
  end;

  if !receive_active then
    receive_run := 0;
  end;
  if receive_phase = RX_IDLE then
    undefine receive_circuit;
  end;

  -- running-state sweep, one word a cycle from the release on
  if sweep_active & !reset then
    sweep_request := access(SWEEP, WRITE, sweep_circuit, CONTEXT);
    sweep_request.mask := CELL_FIELDS;
    sweep_request.complete := false;
    sweep_request.before_reset := false;
    if sweep_circuit = CIRCUIT_LAST then
      sweep_active := false;
      undefine sweep_circuit;
    else
      sweep_circuit := sweep_circuit + 1;
    end;
  end;

  -- segmentation, one transmit context of the buffer at a time
  assembly_active := line_phase != LINE_IDLE | build_phase != BUILD_IDLE;
  switch line_phase
  case LINE_IDLE:
    if line_choice != 0 then
      line_circuit := line_choice - 1;
      line_request := access(LINE_BYTE, READ, line_circuit, CONTEXT);
      line_phase := LINE_WAIT;
      assembly_run := assembly_run + 1;
      assembly_active := true;
    end;
  case LINE_WAIT:
    line_phase := LINE_WAIT_DATA;
  case LINE_WAIT_DATA:
    line_phase := LINE_PAYLOAD;
  case LINE_PAYLOAD:
    if line_enabled then
      line_request := access(LINE_BYTE, WRITE, line_circuit, PAYLOAD);
      line_phase := LINE_WRITE_BACK;
    else
      -- TX_ENABLE = 0: the byte is dropped
      close_window(line_window);
      line_phase := LINE_IDLE;
    end;
  case LINE_WRITE_BACK:
    line_request := access(LINE_BYTE, WRITE, line_circuit, CONTEXT);
    line_request.mask := RUNNING_STATE;
    line_request.before_reset := line_before_reset;
    switch line_choice
    case 0:
      line_request.complete := line_complete;
    case 1:
      line_request.complete := true;
      ready[line_circuit] := true;
    case 2:
      -- the unsent cell is overwritten and its sequence count spent
      assert !line_before_reset "TX_OVERRUN counted for a cell from before the reset";
      line_request.complete := false;
    else
      error "unknown line-byte outcome";
    end;
    line_phase := LINE_IDLE;
  else
    error "line-byte writer in an unknown phase";
  end;
  if line_phase = LINE_IDLE then
    undefine line_circuit;
    undefine line_enabled;
    undefine line_complete;
    undefine line_before_reset;
  end;

  switch build_phase
  case BUILD_IDLE:
    if build_choice != 0 then
      build_circuit := build_choice - 1;
      ready[build_circuit] := false;
      build_request := access(CELL_BUILD, READ, build_circuit, CONTEXT);
      build_phase := BUILD_WAIT;
      assembly_run := assembly_run + 1;
      assembly_active := true;
    end;
  case BUILD_WAIT:
    build_phase := BUILD_WAIT_DATA;
  case BUILD_WAIT_DATA:
    build_phase := BUILD_DECIDE;
  case BUILD_DECIDE:
    -- The ready flag is only a hint: the build sends a cell only when word 7
    -- still holds a completed cell of an enabled circuit.
    if build_enabled & build_complete then
      assert tx_enabled[build_circuit] & tx_complete[build_circuit]
        "cell built from a context that holds no completed cell";
      assert !build_before_reset "cell sent with line bytes from before the reset";
      build_request := access(CELL_BUILD, READ, build_circuit, PAYLOAD);
      if build_choice = 1 then
        build_phase := BUILD_PAYLOAD;
      else
        build_phase := BUILD_WRITE_BACK;
      end;
    else
      close_window(build_window);
      build_phase := BUILD_IDLE;
    end;
  case BUILD_PAYLOAD:
    build_request := access(CELL_BUILD, READ, build_circuit, PAYLOAD);
    build_phase := BUILD_WRITE_BACK;
  case BUILD_WRITE_BACK:
    build_request := access(CELL_BUILD, WRITE, build_circuit, CONTEXT);
    build_request.mask := READY_BIT;
    build_request.complete := false;
    build_phase := BUILD_IDLE;
  else
    error "cell build in an unknown phase";
  end;
  if build_phase = BUILD_IDLE then
    undefine build_circuit;
    undefine build_enabled;
    undefine build_complete;
    undefine build_before_reset;
  end;

  if !assembly_active then
    assembly_run := 0;
  end;

  -- SPI indirect engine
  if software_choice != 0 then
    software_access := software_request(software_choice);
    software_access.arrived_in_sweep := sweep_request.valid;
    software_phase := SW_WAIT;
    software_wait := 0;
  end;

  -- arbiters: the datapath (the sweep too) always wins, SPI only while no
  -- context is held, and a datapath reset leaves every engine idle, so SPI is
  -- served at once
  request_stage[RXCTX] := receive_request;
  if !receive_request.valid & software_phase = SW_WAIT
     & memory_of(software_access.word) = RXCTX
     & receive_phase = RX_IDLE then
    request_stage[RXCTX] := software_access;
  end;

  if sweep_request.valid then
    request_stage[ASSEMBLY] := sweep_request;
  elsif line_request.valid then
    request_stage[ASSEMBLY] := line_request;
  elsif build_request.valid then
    request_stage[ASSEMBLY] := build_request;
  elsif software_phase = SW_WAIT & memory_of(software_access.word) = ASSEMBLY
        & line_phase = LINE_IDLE & build_phase = BUILD_IDLE then
    request_stage[ASSEMBLY] := software_access;
  end;

  if software_phase = SW_WAIT then
    if request_stage[memory_of(software_access.word)].valid
       & request_stage[memory_of(software_access.word)].agent = SOFTWARE then
      software_phase := SW_BUSY;
      undefine software_wait;
    else
      software_wait := software_wait + 1;
      assert software_wait <= SOFTWARE_WAIT_MAX "SPI indirect access starved";
    end;
  end;

  -- flop tables: a restart from playout or the datapath reset wins over the clear
  if restart_clear then
    restart[receive_request.circuit] := false;
  end;
  if restart_set then
    restart[receive_request.circuit] := true;
  end;
  if restart_event != 0 then
    if (receive_phase = RX_PROCESS | receive_phase = RX_WRITE_BACK)
       & receive_circuit = restart_event - 1 then
      cover "restart arrives after the flag was read" true;
    end;
    restart[restart_event - 1] := true;
    must_hunt[restart_event - 1] := true;
  end;
  if reset then
    for c : circuit_t do
      restart[c] := true;
    end;
  end;
  core_reset := reset;
end;

function receive_choice_valid(choice : 0 .. 2; reset : boolean) : boolean;
begin
  return choice = 0
    | (receive_phase = RX_IDLE & !reset & receive_run < CELLS_BACK_TO_BACK)
    | (receive_phase = RX_STATE & !reset & choice = 1)
    | (receive_phase = RX_WRITE_BACK & !reset & (choice != 2 | !receive_effective_hunt));
end;

function line_choice_valid(choice : 0 .. 2; reset : boolean) : boolean;
begin
  return choice = 0
    | (line_phase = LINE_IDLE & build_phase = BUILD_IDLE & !reset & !sweep_active
       & assembly_run < JOBS_BACK_TO_BACK)
    | (line_phase = LINE_WRITE_BACK & !reset
       & ((choice = 1 & !line_complete) | (choice = 2 & line_complete)));
end;

-- a line byte and a build never start together, the line byte goes first
function build_choice_valid(choice : 0 .. 2; line_choice : 0 .. 2; reset : boolean) : boolean;
begin
  return choice = 0
    | (build_phase = BUILD_IDLE & line_phase = LINE_IDLE & line_choice = 0 & !reset
       & !sweep_active & assembly_run < JOBS_BACK_TO_BACK & ready[choice - 1])
    | (build_phase = BUILD_DECIDE & !reset & choice = 1);
end;

ruleset receive_choice : 0 .. 2; software_choice : 0 .. 8; event : 0 .. 3 do
  rule "receive cycle"
    checked_memory = RXCTX
    & receive_choice_valid(receive_choice, event = 3)
    & (software_choice = 0 | software_phase = SW_IDLE)
  ==>
  begin
    core_cycle(receive_choice, 0, 0, software_choice, event % 3, event = 3);
  end;
end;

ruleset line_choice : 0 .. 2; build_choice : 0 .. 2; software_choice : 0 .. 6;
        reset : boolean do
  rule "assembly cycle"
    checked_memory = ASSEMBLY
    & line_choice_valid(line_choice, reset)
    & build_choice_valid(build_choice, line_choice, reset)
    & (software_choice = 0 | software_phase = SW_IDLE)
  ==>
  begin
    core_cycle(0, line_choice, build_choice, software_choice, 0, reset);
  end;
end;

cover "back-to-back cells of one circuit"
  receive_phase = RX_READ_STATE & macro_stage[RXCTX].valid
  & macro_stage[RXCTX].agent = REASSEMBLY & macro_stage[RXCTX].operation = WRITE
  & macro_stage[RXCTX].circuit = receive_circuit;

cover "software waits for a reassembly hold"
  software_phase = SW_WAIT & memory_of(software_access.word) = RXCTX & receive_phase = RX_PROCESS;

cover "software write lands right behind a reassembly write-back"
  macro_stage[RXCTX].valid & macro_stage[RXCTX].agent = REASSEMBLY
  & macro_stage[RXCTX].operation = WRITE
  & request_stage[RXCTX].valid & request_stage[RXCTX].agent = SOFTWARE
  & request_stage[RXCTX].operation = WRITE
  & request_stage[RXCTX].circuit = macro_stage[RXCTX].circuit;

cover "software write lands right behind a word 7 write-back"
  macro_stage[ASSEMBLY].valid & macro_stage[ASSEMBLY].agent != SOFTWARE
  & macro_stage[ASSEMBLY].operation = WRITE & macro_stage[ASSEMBLY].word = CONTEXT
  & request_stage[ASSEMBLY].valid & request_stage[ASSEMBLY].agent = SOFTWARE
  & request_stage[ASSEMBLY].operation = WRITE
  & request_stage[ASSEMBLY].circuit = macro_stage[ASSEMBLY].circuit;

cover "build finds a ready circuit without a completed cell"
  build_phase = BUILD_DECIDE & !build_complete;

cover "software served during core reset"
  core_reset & request_stage[RXCTX].valid & request_stage[RXCTX].agent = SOFTWARE;

cover "software waits the longest"
  software_phase = SW_WAIT & software_wait = SOFTWARE_WAIT_MAX;

cover "byte-job write-back lands after the reset"
  macro_stage[ASSEMBLY].valid & macro_stage[ASSEMBLY].agent = LINE_BYTE
  & macro_stage[ASSEMBLY].operation = WRITE & macro_stage[ASSEMBLY].word = CONTEXT
  & macro_stage[ASSEMBLY].before_reset;

cover "sweep clears a completed cell"
  macro_stage[ASSEMBLY].valid & macro_stage[ASSEMBLY].agent = SWEEP
  & tx_complete[macro_stage[ASSEMBLY].circuit];

cover "software write of word 7 lands just before the sweep's write"
  macro_stage[ASSEMBLY].valid & macro_stage[ASSEMBLY].agent = SOFTWARE
  & macro_stage[ASSEMBLY].operation = WRITE
  & request_stage[ASSEMBLY].valid & request_stage[ASSEMBLY].agent = SWEEP
  & request_stage[ASSEMBLY].circuit = macro_stage[ASSEMBLY].circuit;

cover "software changes TX_ENABLE during the sweep"
  software_phase = SW_WAIT & software_access.arrived_in_sweep
  & software_access.operation = WRITE
  & software_access.enabled != tx_enabled[software_access.circuit];

cover "software waits for the sweep, a byte job and a cell job"
  software_phase = SW_WAIT & software_access.arrived_in_sweep
  & build_phase = BUILD_WRITE_BACK;

cover "completed cell left without its ready flag by a reset"
  core_reset & exists c : circuit_t do tx_complete[c] & !ready[c] end;

invariant "SPI write of TX_ENABLE lost"
  forall c : circuit_t do tx_enabled[c] = software_enabled[c] end;

ruleset c : circuit_t do
  liveness "every transmit circuit can always send"
    checked_memory = RXCTX
    | (build_phase = BUILD_DECIDE & build_circuit = c & build_enabled & build_complete);

  liveness "every receive circuit can always accept a cell in sync"
    checked_memory = ASSEMBLY
    | (receive_phase = RX_WRITE_BACK & receive_circuit = c & !receive_effective_hunt);
end;
