// TAP state walk

// The including bench provides the block's TAP ports, core_cycle, walk_note(text) and
// walk_mismatch(text), and keeps core_rst_n high while the walk runs.

localparam logic [3:0] WALK_IR_IDCODE = 4'h1;
localparam logic [3:0] WALK_IR_MBIST_CTRL = 4'h3;
localparam logic [3:0] WALK_IR_MBIST_STATUS = 4'h4;
localparam logic [3:0] WALK_IR_CAPTURE = 4'b0101;
localparam logic [31:0] WALK_IDCODE = 32'h1EFC_0001;
localparam int WALK_SHIFT_BITS = 40;
localparam longint WALK_BIST_LIMIT = 60000;

// Controller states, in the order of the standard's diagram
localparam int TEST_LOGIC_RESET = 0;
localparam int RUN_TEST_IDLE = 1;
localparam int SELECT_DR_SCAN = 2;
localparam int CAPTURE_DR = 3;
localparam int SHIFT_DR = 4;
localparam int EXIT1_DR = 5;
localparam int PAUSE_DR = 6;
localparam int EXIT2_DR = 7;
localparam int UPDATE_DR = 8;
localparam int SELECT_IR_SCAN = 9;
localparam int CAPTURE_IR = 10;
localparam int SHIFT_IR = 11;
localparam int EXIT1_IR = 12;
localparam int PAUSE_IR = 13;
localparam int EXIT2_IR = 14;
localparam int UPDATE_IR = 15;
localparam int WALK_STATES = 16;

// IEEE 1149.1, the TAP controller state diagram
function automatic int walk_next(input int state, input bit tms);
  case (state)
    TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
    RUN_TEST_IDLE:    return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    SELECT_DR_SCAN:   return tms ? SELECT_IR_SCAN : CAPTURE_DR;
    CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
    SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
    EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
    PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
    EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
    UPDATE_DR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    SELECT_IR_SCAN:   return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
    CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
    SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
    EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
    PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
    EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
    default:          return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
  endcase
endfunction

function automatic string walk_name(input int state);
  case (state)
    TEST_LOGIC_RESET: return "Test-Logic-Reset";
    RUN_TEST_IDLE:    return "Run-Test/Idle";
    SELECT_DR_SCAN:   return "Select-DR-Scan";
    CAPTURE_DR:       return "Capture-DR";
    SHIFT_DR:         return "Shift-DR";
    EXIT1_DR:         return "Exit1-DR";
    PAUSE_DR:         return "Pause-DR";
    EXIT2_DR:         return "Exit2-DR";
    UPDATE_DR:        return "Update-DR";
    SELECT_IR_SCAN:   return "Select-IR-Scan";
    CAPTURE_IR:       return "Capture-IR";
    SHIFT_IR:         return "Shift-IR";
    EXIT1_IR:         return "Exit1-IR";
    PAUSE_IR:         return "Pause-IR";
    EXIT2_IR:         return "Exit2-IR";
    default:          return "Update-IR";
  endcase
endfunction

// Model of the controller and of the IDCODE and one-bit registers
int          model_state = TEST_LOGIC_RESET;
logic [3:0]  model_ir = WALK_IR_IDCODE;
logic [3:0]  model_ir_shift = 'x;
logic [31:0] model_dr = 'x;
bit          model_dr_known = 1'b0;
bit          model_mbist_allowed = 1'b0;
string       walk_step_label = "";
int          walk_bits_compared = 0;
int unsigned walk_random = 32'h6D2B_79F5;

function automatic bit walk_tdi_bit();
  walk_random = walk_random ^ (walk_random << 13);
  walk_random = walk_random ^ (walk_random >> 17);
  walk_random = walk_random ^ (walk_random << 5);
  return walk_random[0];
endfunction

// One TCK cycle: drive TMS and TDI after the falling edge, sample TDO at the rising edge, and
// compare it with the model wherever the model is in a shift state
task automatic walk_step(input bit tms, input bit tdi, output logic tdo);
  bit   expect_known;
  logic expect_bit;

  expect_known = 1'b0;
  expect_bit = 1'b0;
  if (model_state == SHIFT_DR && model_dr_known) begin
    expect_known = 1'b1;
    expect_bit = model_dr[0];
  end else if (model_state == SHIFT_IR) begin
    expect_known = 1'b1;
    expect_bit = model_ir_shift[0];
  end

  @(negedge tap_tck);
  tap_tms <= tms;
  tap_tdi <= tdi;
  @(posedge tap_tck);
  tdo = tap_tdo;

  if (expect_known) begin
    walk_bits_compared++;
    if (tdo !== expect_bit) begin
      walk_mismatch($sformatf("%s: TDO %b in %s, expected %b", walk_step_label, tdo,
                              walk_name(model_state), expect_bit));
    end
  end

  // Actions on the falling edge of this state, then on the rising edge that leaves it
  if (model_state == TEST_LOGIC_RESET) begin
    model_ir = WALK_IR_IDCODE;
  end else if (model_state == UPDATE_IR) begin
    model_ir = model_ir_shift;
    if (!model_mbist_allowed && (model_ir == WALK_IR_MBIST_CTRL || model_ir == WALK_IR_MBIST_STATUS)) begin
      walk_mismatch($sformatf("%s: the walk loaded instruction %h, which it must not", walk_step_label, model_ir));
    end
  end
  case (model_state)
    CAPTURE_DR: begin
      model_dr_known = 1'b1;
      if (model_ir == WALK_IR_IDCODE) begin
        model_dr = WALK_IDCODE;
      end else if (model_ir == WALK_IR_MBIST_STATUS) begin
        model_dr_known = 1'b0;
      end else begin
        model_dr = '0;
      end
    end
    SHIFT_DR: begin
      if (model_ir == WALK_IR_IDCODE) begin
        model_dr = {tdi, model_dr[31:1]};
      end else begin
        model_dr[0] = tdi;
      end
    end
    CAPTURE_IR: model_ir_shift = WALK_IR_CAPTURE;
    SHIFT_IR:   model_ir_shift = {tdi, model_ir_shift[3:1]};
    default: ;
  endcase
  model_state = walk_next(model_state, tms);
endtask

// Instruction shifts take 1 on TDI, so that every instruction the walk loads is a BYPASS code
task automatic walk_move(input bit tms);
  logic tdo;
  walk_step(tms, (model_state == SHIFT_IR) ? 1'b1 : walk_tdi_bit(), tdo);
endtask

// Reset by tap_trst_n with TMS high, which leaves the controller in Test-Logic-Reset
task automatic walk_reset();
  @(negedge tap_tck);
  tap_tms <= 1'b1;
  tap_trst_n <= 1'b0;
  @(negedge tap_tck);
  tap_trst_n <= 1'b1;
  model_state = TEST_LOGIC_RESET;
  model_ir = WALK_IR_IDCODE;
  model_ir_shift = 'x;
  model_dr = 'x;
  model_dr_known = 1'b0;
endtask

// Shortest TMS sequence between two states of the diagram, found breadth first
task automatic walk_path(input int from, input int to, output bit [15:0] moves, output int length);
  int  previous [WALK_STATES];
  bit  taken [WALK_STATES];
  bit  seen [WALK_STATES];
  int  queue [WALK_STATES];
  int  head;
  int  tail;
  int  state;
  int  next;

  moves = '0;
  length = 0;
  if (from == to) begin
    return;
  end
  foreach (seen[i]) begin
    seen[i] = 1'b0;
  end
  seen[from] = 1'b1;
  queue[0] = from;
  head = 0;
  tail = 1;
  while (head < tail && !seen[to]) begin
    state = queue[head];
    head++;
    for (int tms = 0; tms < 2; tms++) begin
      next = walk_next(state, tms[0]);
      if (!seen[next]) begin
        seen[next] = 1'b1;
        previous[next] = state;
        taken[next] = tms[0];
        queue[tail] = next;
        tail++;
      end
    end
  end

  // Walk back from the target, so that bit 0 holds the first move
  state = to;
  while (state != from) begin
    moves = {moves[14:0], taken[state]};
    length++;
    state = previous[state];
  end
endtask

task automatic walk_go(input int to);
  bit [15:0] moves;
  int length;
  walk_path(model_state, to, moves, length);
  for (int i = 0; i < length; i++) begin
    walk_move(moves[i]);
  end
  if (model_state != to) begin
    walk_mismatch($sformatf("%s: the walk reached %s, not %s", walk_step_label, walk_name(model_state),
                            walk_name(to)));
  end
endtask

// Observe the state the model expects: from it, reach a shift state, shift, and leave. The three
// probes between them tell every pair of states apart, except Run-Test/Idle, Update-DR and
// Update-IR, which differ only in what they update.
localparam int PROBE_SHIFT_DR = 0;
localparam int PROBE_SHIFT_IR = 1;
localparam int PROBE_ONE_THEN_SHIFT_DR = 2;
localparam int PROBES = 3;

task automatic walk_probe(input int probe);
  if (probe == PROBE_ONE_THEN_SHIFT_DR) begin
    walk_move(1'b1);
  end
  walk_go((probe == PROBE_SHIFT_IR) ? SHIFT_IR : SHIFT_DR);
  repeat (WALK_SHIFT_BITS) begin
    walk_move(1'b0);
  end
  walk_move(1'b1);
endtask

// Every transition of the diagram, each followed by every probe, from a reset each time
task automatic walk_transitions();
  int expected;
  for (int state = 0; state < WALK_STATES; state++) begin
    for (int tms = 0; tms < 2; tms++) begin
      expected = walk_next(state, tms[0]);
      for (int probe = 0; probe < PROBES; probe++) begin
        walk_reset();
        walk_step_label = $sformatf("%s, TMS %0d, to %s, probe %0d", walk_name(state), tms, walk_name(expected),
                                    probe);
        walk_go(state);
        walk_move(tms[0]);
        walk_probe(probe);
      end
      walk_note($sformatf("%s with TMS %0d goes to %s", walk_name(state), tms, walk_name(expected)));
    end
  end
endtask

// Load an instruction from Run-Test/Idle and return there
task automatic walk_load_ir(input logic [3:0] instruction);
  logic tdo;
  walk_go(SHIFT_IR);
  for (int i = 0; i < 4; i++) begin
    walk_step(i == 3, instruction[i], tdo);
  end
  walk_go(RUN_TEST_IDLE);
endtask

// BIST flags from MBIST_STATUS, bit 0 busy and bit 1 done
task automatic walk_bist_flags(output logic [1:0] flags);
  logic tdo;
  walk_load_ir(WALK_IR_MBIST_STATUS);
  walk_go(SHIFT_DR);
  for (int i = 0; i < 2; i++) begin
    walk_step(i == 1, 1'b0, tdo);
    flags[i] = tdo;
  end
  walk_go(RUN_TEST_IDLE);
endtask

// Shift one bit into MBIST_CTRL and leave Shift-DR by the given TMS sequence, which ends in
// Run-Test/Idle. Only an Update-DR on the way may start BIST.
task automatic walk_mbist_ctrl(input bit value, input bit [7:0] moves, input int length);
  logic tdo;
  walk_load_ir(WALK_IR_MBIST_CTRL);
  walk_go(SHIFT_DR);
  walk_step(1'b1, value, tdo);
  for (int i = length - 1; i >= 0; i--) begin
    walk_step(moves[i], 1'b0, tdo);
  end
  if (model_state != RUN_TEST_IDLE) begin
    walk_mismatch($sformatf("%s: the leaving sequence ends in %s", walk_step_label, walk_name(model_state)));
  end
endtask

// Update-DR is the only state that updates MBIST_CTRL, so BIST starts after it and after no
// other way out of the column
task automatic walk_update_dr(input string route, input bit value, input bit [7:0] moves, input int length,
                              input bit starts);
  logic [1:0] flags;
  longint start;
  bit busy_seen;

  walk_reset();
  walk_step_label = $sformatf("MBIST_CTRL %0d, %s", value, route);
  model_mbist_allowed = 1'b1;
  walk_go(RUN_TEST_IDLE);
  walk_mbist_ctrl(value, moves, length);

  // Follow the flags until BIST ends, or for a while if it should not start
  start = core_cycle;
  busy_seen = 1'b0;
  forever begin
    walk_bist_flags(flags);
    if ($isunknown(flags)) begin
      walk_mismatch($sformatf("%s: MBIST_STATUS flags %b", walk_step_label, flags));
      break;
    end
    if (flags[0]) begin
      busy_seen = 1'b1;
    end
    if (!starts && core_cycle - start > 400) begin
      break;
    end
    if (starts && busy_seen && !flags[0] && flags[1]) begin
      break;
    end
    if (starts && !busy_seen && core_cycle - start > 400) begin
      break;
    end
    if (core_cycle - start > WALK_BIST_LIMIT) begin
      walk_mismatch($sformatf("%s: BIST does not finish", walk_step_label));
      break;
    end
  end
  model_mbist_allowed = 1'b0;

  if (busy_seen && !starts) begin
    walk_mismatch($sformatf("%s: BIST started, expected it not to", walk_step_label));
  end else if (!busy_seen && starts) begin
    walk_mismatch($sformatf("%s: BIST did not start", walk_step_label));
  end else if (starts) begin
    walk_note($sformatf("%s: BIST started and ended", walk_step_label));
  end else begin
    walk_note($sformatf("%s: BIST not started", walk_step_label));
  end
endtask

task automatic walk_updates();
  walk_update_dr("Exit1-DR to Update-DR", 1'b0, 8'b10, 2, 1'b0);
  walk_update_dr("Exit1-DR to Update-DR", 1'b1, 8'b10, 2, 1'b1);
  walk_update_dr("Pause-DR, Exit2-DR to Update-DR", 1'b1, 8'b0110, 4, 1'b1);
endtask
