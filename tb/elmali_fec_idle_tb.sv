// elmali-fec idle-period testbench
`timescale 1ns / 1ps

module elmali_fec_idle_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_RESULT = 12'h004;
  localparam logic [11:0] ADDR_DROPPED = 12'h005;
  localparam logic [11:0] ADDR_RECEIVED = 12'h006;
  localparam logic [11:0] ADDR_CYCLES = 12'h007;
  localparam logic [11:0] ADDR_PARAM = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h020;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h040;
  localparam logic [11:0] ADDR_V0 = 12'h100;
  localparam logic [11:0] ADDR_V1 = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4543_0100;
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] BIST_START = 32'h2;
  localparam logic [31:0] RESULT_FIELDS = 32'h007F_000F;
  localparam logic [31:0] COUNT_FIELD = 32'h0000_FFFF;
  localparam logic [31:0] BIST_RESULT_FIELDS = 32'hC000_01FF;
  localparam int TRANSFER_LIMIT = 12;

  // STATUS bits
  localparam int TABLES_VALID = 0;
  localparam int SET_WAITING = 1;
  localparam int BLOCK_BUSY = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_FAILED = 5;
  localparam int BIST_REFUSED = 6;
  localparam int PARAM_ERROR = 7;

  // result codes
  localparam int CODE_DECODED = 1;
  localparam int CODE_TOO_MANY_INACTIVE = 2;
  localparam int CODE_RANK_DEFICIENT = 3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // BIST macros and groups
  localparam int MACROS = 23;
  localparam int GROUP_CYCLES = 7184;
  localparam int WINDOW_CYCLES = 8;
  localparam int WINDOW_OFFSET = 150;
  localparam logic [22:0] GROUP0_MACROS = 23'h10_C307;
  localparam logic [22:0] GROUP2_MACROS = 23'h4C_30C0;

  // case header fields
  localparam int FIELD_K = 0;
  localparam int FIELD_S = 1;
  localparam int FIELD_H = 2;
  localparam int FIELD_L = 3;
  localparam int FIELD_LP = 4;
  localparam int FIELD_J = 5;
  localparam int FIELD_N = 6;
  localparam int FIELD_CODE = 7;
  localparam int FIELD_INACTIVE = 8;
  localparam int FIELD_DROPPED = 9;
  localparam int FIELD_RECEIVED = 10;
  localparam int FIELD_ESTIMATE = 11;

  localparam int CASE_WORDS = 32768;
  localparam int MAX_BLOCKS = 8;

  // CYCLES against the pins. The interface counts a block from its first beat to its last output beat, or to
  // its failure, and leaves open which end cycles count. It was measured once on the RTL and is held exactly
  // from then on: a decoded block reads the number of core_clk edges after the edge that takes its first beat,
  // up to and including the edge that takes its last output beat. A failed block shows its end at the pins
  // only by in_ready rising again when a set waits, and it reads two less than the edges from its first beat
  // to the first edge that samples in_ready high again.
  localparam int DECODED_CYCLES_OFFSET = 0;
  localparam int FAILED_CYCLES_OFFSET = -2;

  localparam real REG_PERIOD = 20.01;
  localparam real TCK_PERIOD = 50.02;
  localparam real DRIVE_DELAY = 1.0;

  // clocks and resets
  real  core_period = 8.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  // symbol input
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic [15:0] in_id = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;

  // symbol output
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // TAP and scan
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  elmali_fec dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_id      (in_id),
    .in_first   (in_first),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic monitor_enable = 1'b0;

  elmali_fec_monitor monitor (
    .enable     (monitor_enable),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Start the clocks at unrelated offsets, with periods detuned so that their phases drift
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("bench: core_clk period %0.3f ns", core_period);
    end
    #1.7;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #6.1;
    forever begin
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // failures and random numbers
  string test_name = "";
  int    error_count = 0;
  real   watchdog_ns = 3.0e6;

  function automatic void fail(input string reason);
    error_count++;
    $display("BENCH FAIL %s (test %s, at %0.3f ns)", reason, test_name, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  int unsigned source_state = 32'h6A09_E667;
  int unsigned sink_state = 32'hBB67_AE85;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned source_random();
    return next_random(source_state);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end
    end
  end

  // cases

  logic [63:0] case_word [0:CASE_WORDS-1];
  logic [31:0] first_tables [0:511];
  bit          tables_known = 1'b0;
  int          block_count = 0;
  int          block_header [0:MAX_BLOCKS-1];
  int          block_symbols [0:MAX_BLOCKS-1];
  int          block_expected [0:MAX_BLOCKS-1];

  function automatic int header(input int block, input int field);
    return int'(case_word[block_header[block] + field]);
  endfunction

  function automatic int block_beats(input int block);
    return 4 * header(block, FIELD_N);
  endfunction

  // Read a case file and index its blocks; every case must carry the same V0 and V1
  task automatic load_case(input string name);
    int position;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_word[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_word);
    if ($isunknown(case_word[0]) || case_word[0] == 0 || case_word[0] > MAX_BLOCKS) begin
      fail($sformatf("case %s is missing or has a bad block count", name));
    end
    block_count = int'(case_word[0]);
    for (int i = 0; i < 512; i++) begin
      if (tables_known && case_word[1 + i][31:0] !== first_tables[i]) begin
        fail($sformatf("case %s: tuple table word %0d differs from the tables loaded first", name, i));
      end
      first_tables[i] = case_word[1 + i][31:0];
    end
    tables_known = 1'b1;
    position = 513;
    for (int block = 0; block < block_count; block++) begin
      block_header[block] = position;
      block_symbols[block] = position + 16;
      position = position + 16 + 5 * header(block, FIELD_N);
      block_expected[block] = position;
      if (header(block, FIELD_CODE) == CODE_DECODED) begin
        position = position + 4 * header(block, FIELD_K);
      end
      if (position > CASE_WORDS) begin
        fail($sformatf("case %s: block %0d runs past the end of the file", name, block));
      end
    end
    if (case_word[position - 1] == '1 || case_word[position] != '1) begin
      fail($sformatf("case %s: file length does not match its headers", name));
    end
    $display("bench: case %s, %0d blocks", name, block_count);
    for (int block = 0; block < block_count; block++) begin
      $display("bench:   block %0d: K=%0d N=%0d code %0d inactive %0d dropped %0d received %0d", block,
               header(block, FIELD_K), header(block, FIELD_N), header(block, FIELD_CODE),
               header(block, FIELD_INACTIVE), header(block, FIELD_DROPPED), header(block, FIELD_RECEIVED));
    end
  endtask

  // pin tracker

  // block at the pins: 0 none in flight, 1 intake, 2 after its last input beat
  longint core_cycle = 0;
  int     block_state = 0;
  bit     failure_due = 1'b0;
  longint first_in_cycle = 0;
  longint last_in_cycle = 0;
  longint last_out_cycle = 0;
  longint failure_seen_cycle = 0;
  int     beats_taken = 0;
  int     junk_taken = 0;
  int     symbols_taken = 0;
  int     block_beats_taken = 0;
  int     held_cycles = 0;
  int     held_in_block = 0;
  bit     tracking = 1'b0;

  // expected output
  int     expected_blocks [$];
  int     out_beat = 0;
  int     blocks_out = 0;
  int     beats_out = 0;
  int     blocks_failed = 0;

  // in_ready expectations for idle gaps: -1 none
  int     ready_expected = -1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (tracking && core_rst_n === 1'b1) begin
      if (ready_expected >= 0 && in_ready !== 1'(ready_expected)) begin
        fail($sformatf("in_ready %b in an idle gap, expected %0d", in_ready, ready_expected));
      end

      // A decoding block holds in_ready low until its end, which a failed block shows by in_ready rising
      if (block_state == 2 && core_cycle > last_in_cycle + 1 && in_ready === 1'b1) begin
        if (!failure_due) begin
          fail($sformatf("in_ready high %0d cycles after the last input beat of a block still decoding",
                         core_cycle - last_in_cycle));
        end
        failure_due = 1'b0;
        failure_seen_cycle = core_cycle;
        blocks_failed++;
        block_state = 0;
      end

      if (in_valid === 1'b1 && in_ready !== 1'b1) begin
        held_cycles++;
        held_in_block += block_state == 1;
      end
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        take_beat();
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_output_beat();
      end
    end
  end

  function automatic void take_beat();
    beats_taken++;
    if (block_state == 0) begin
      if (in_first !== 1'b1) begin
        junk_taken++;
        return;
      end
      block_state = 1;
      first_in_cycle = core_cycle;
      block_beats_taken = 0;
      symbols_taken = 0;
    end else if (block_state == 2) begin
      fail("input beat taken while a block decodes");
      return;
    end
    if (block_beats_taken % 4 == 0) begin
      symbols_taken++;
    end
    block_beats_taken++;
    if (in_last === 1'b1) begin
      block_state = 2;
      last_in_cycle = core_cycle;
    end
  endfunction

  function automatic void check_output_beat();
    int block;
    int total;
    logic [63:0] expected;
    beats_out++;
    if (expected_blocks.size() == 0) begin
      fail($sformatf("output beat %h with no decoded block due", out_data));
      return;
    end
    block = expected_blocks[0];
    total = 4 * header(block, FIELD_K);
    expected = case_word[block_expected[block] + out_beat];
    if (out_data !== expected) begin
      fail($sformatf("block %0d output beat %0d (symbol %0d word %0d): got %h, expected %h", block, out_beat,
                     out_beat / 4, out_beat % 4, out_data, expected));
    end
    if (out_first !== (out_beat == 0) || out_last !== (out_beat == total - 1)) begin
      fail($sformatf("block %0d output beat %0d: out_first %b out_last %b", block, out_beat, out_first, out_last));
    end
    out_beat++;
    if (out_beat == total) begin
      void'(expected_blocks.pop_front());
      out_beat = 0;
      blocks_out++;
      last_out_cycle = core_cycle;
      if (block_state != 2) begin
        fail($sformatf("block %0d output ended before its last input beat was taken", block));
      end
      block_state = 0;
    end
  endfunction

  // output sink, ready in the given percentage of cycles
  int out_ready_percent = 100;

  always @(negedge core_clk) begin
    out_ready = out_ready_percent >= 100 || (next_random(sink_state) % 100) < out_ready_percent;
  end

  // core_clk helpers; inputs change a little after the edge

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // Hold the input and the register port quiet for a number of core cycles
  task automatic idle_gap(input int cycles, input string why);
    $display("bench: idle %0d core cycles, %s", cycles, why);
    in_valid = 1'b0;
    repeat (cycles) core_edge();
  endtask

  // Hold the inputs quiet and require a fixed in_ready level throughout
  task automatic idle_ready(input int cycles, input bit level, input string why);
    $display("bench: idle %0d core cycles with in_ready %0d, %s", cycles, level, why);
    in_valid = 1'b0;
    repeat (3) core_edge();
    ready_expected = level;
    repeat (cycles) core_edge();
    ready_expected = -1;
  endtask

  // register port host

  int transfers = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    bit acknowledged;
    logic [31:0] sampled;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      acknowledged = reg_ack === 1'b1;
      sampled = reg_rdata;
      #(DRIVE_DELAY);
      cycles++;
      if (acknowledged) begin
        break;
      end
      if (cycles > TRANSFER_LIMIT) begin
        fail($sformatf("%s of 0x%03h not acknowledged within %0d reg_clk cycles", write ? "write" : "read",
                       address, TRANSFER_LIMIT));
      end
    end
    reg_req = 1'b0;
    read_data = sampled;
    transfers++;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ($isunknown(data & mask) || (data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic status_expect(input logic [11:0] value, input string what);
    reg_expect(ADDR_STATUS, 32'h0000_0FFF, {20'd0, value}, {"STATUS ", what});
  endtask

  task automatic load_tables();
    $display("bench: loading V0 and V1");
    for (int x = 0; x < 512; x++) begin
      reg_write(ADDR_V0 + 12'(x), first_tables[x]);
    end
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic write_params(input int block);
    reg_write(ADDR_PARAM + 0, header(block, FIELD_K));
    reg_write(ADDR_PARAM + 1, header(block, FIELD_S));
    reg_write(ADDR_PARAM + 2, header(block, FIELD_H));
    reg_write(ADDR_PARAM + 3, header(block, FIELD_L));
    reg_write(ADDR_PARAM + 4, header(block, FIELD_LP));
    reg_write(ADDR_PARAM + 5, header(block, FIELD_J));
  endtask

  task automatic commit_block(input int block);
    write_params(block);
    reg_write(ADDR_COMMAND, COMMIT);
  endtask

  // symbol source

  // gap shape inside a block: 0 none, 1 bursts with gaps of 1 to 3 cycles and some long idle stretches
  int gap_shape = 0;
  int gap_counts [0:4];
  bit stray_first = 1'b0;

  // Offer one beat and hold it until it is taken
  task automatic put_beat(input logic [63:0] data, input logic [15:0] id, input bit first, input bit last,
                          input int limit);
    int waited;
    bit taken;
    in_valid = 1'b1;
    in_data = data;
    in_id = id;
    in_first = first;
    in_last = last;
    waited = 0;
    forever begin
      @(posedge core_clk);
      taken = in_ready === 1'b1;
      #(DRIVE_DELAY);
      if (taken) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("input beat not taken after %0d cycles", limit));
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic put_block_beat(input int block, input int beat, input int limit);
    int base;
    bit first;
    base = block_symbols[block] + 5 * (beat / 4);
    first = beat == 0 || (stray_first && beat % 4 == 0 && source_random() % 9 == 0);
    put_beat(case_word[base + 1 + beat % 4], beat % 4 == 0 ? case_word[base][15:0] : 16'(source_random()), first,
             beat == block_beats(block) - 1, limit);
  endtask

  // Idle before a beat as the gap shape says
  task automatic source_gap();
    int draw;
    int cycles;
    if (gap_shape == 0) begin
      return;
    end
    draw = source_random() % 100;
    if (draw < 45) begin
      cycles = 0;
    end else if (draw < 63) begin
      cycles = 1;
    end else if (draw < 81) begin
      cycles = 2;
    end else if (draw < 98) begin
      cycles = 3;
    end else begin
      cycles = 100 + source_random() % 200;
    end
    gap_counts[cycles > 3 ? 4 : cycles]++;
    repeat (cycles) core_edge();
  endtask

  task automatic send_beats(input int block, input int first_beat, input int last_beat);
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      if (beat > first_beat) begin
        source_gap();
      end
      put_block_beat(block, beat, 100000);
    end
  endtask

  task automatic send_block(input int block);
    send_beats(block, 0, block_beats(block) - 1);
  endtask

  // Expect a block: decoded blocks go on the output queue, failed ones end through in_ready
  task automatic expect_block(input int block);
    if (header(block, FIELD_CODE) == CODE_DECODED) begin
      expected_blocks.push_back(block);
    end else begin
      failure_due = 1'b1;
    end
  endtask

  // Wait for the block to end, allowing four times the model's cycle estimate
  task automatic await_block_end(input int block);
    longint start;
    longint limit;
    start = core_cycle;
    limit = 1000 + 4 * header(block, FIELD_ESTIMATE);
    while (block_state != 0 || (header(block, FIELD_CODE) == CODE_DECODED ? expected_blocks.size() != 0 : failure_due)) begin
      core_edge();
      if (core_cycle - start > limit) begin
        fail($sformatf("block %0d (K=%0d, code %0d expected) has not ended %0d cycles after its last input beat", block,
                       header(block, FIELD_K), header(block, FIELD_CODE), limit));
      end
    end
  endtask

  // The count CYCLES must read for the block that ended last
  function automatic longint expected_cycles(input int block);
    if (header(block, FIELD_CODE) == CODE_DECODED) begin
      return last_out_cycle - first_in_cycle + DECODED_CYCLES_OFFSET;
    end
    return failure_seen_cycle - first_in_cycle + FAILED_CYCLES_OFFSET;
  endfunction

  // Read RESULT, DROPPED, RECEIVED and CYCLES once each and hold them to the block
  task automatic check_results(input int block, input string what);
    logic [31:0] result;
    logic [31:0] dropped;
    logic [31:0] received;
    logic [31:0] cycles;
    longint expected;
    reg_read(ADDR_RESULT, result);
    reg_read(ADDR_DROPPED, dropped);
    reg_read(ADDR_RECEIVED, received);
    reg_read(ADDR_CYCLES, cycles);
    expected = expected_cycles(block);
    $display("bench: %s: RESULT %h DROPPED %0d RECEIVED %0d CYCLES %0d, pins give %0d", what, result,
             dropped[15:0], received[15:0], cycles, expected);
    if ($isunknown(result & RESULT_FIELDS) || result[3:0] !== 4'(header(block, FIELD_CODE)) ||
        result[22:16] !== 7'(header(block, FIELD_INACTIVE))) begin
      fail($sformatf("%s: RESULT code %0d inactive %0d, expected code %0d inactive %0d", what, result[3:0],
                     result[22:16], header(block, FIELD_CODE), header(block, FIELD_INACTIVE)));
    end
    if ($isunknown(dropped[15:0]) || dropped[15:0] !== 16'(header(block, FIELD_DROPPED))) begin
      fail($sformatf("%s: DROPPED %0d, expected %0d", what, dropped[15:0], header(block, FIELD_DROPPED)));
    end
    if ($isunknown(received[15:0]) || received[15:0] !== 16'(header(block, FIELD_RECEIVED))) begin
      fail($sformatf("%s: RECEIVED %0d, expected %0d", what, received[15:0], header(block, FIELD_RECEIVED)));
    end
    if (int'(dropped[15:0]) + int'(received[15:0]) != symbols_taken) begin
      fail($sformatf("%s: DROPPED %0d and RECEIVED %0d do not add up to the %0d symbols sent", what, dropped[15:0],
                     received[15:0], symbols_taken));
    end
    if ($isunknown(cycles) || longint'(cycles) != expected) begin
      fail($sformatf("%s: CYCLES %0d, expected exactly %0d from the pins", what, cycles, expected));
    end
  endtask

  // resets and TAP

  // Run the clocks with the resets high first, so that the synchronizers see a falling edge, then reset all
  task automatic power_on_reset();
    #(5.0 * REG_PERIOD + 0.5);
    monitor_enable = 1'b1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #(10.0 * REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(2.0 * TCK_PERIOD);
    tap_trst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    tracking = 1'b1;
    tap_move(1'b0);
  endtask

  // Drive TMS and TDI after the falling edge and sample TDO at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input bit tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    logic tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("TAP IR capture %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic tap_data(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    logic tdo;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // BIST

  logic [31:0] bist_results [0:MACROS-1];
  logic [31:0] bist_fail = '0;

  // Start BIST from the register port or the TAP with in_ready high, and raise scan_en for a few cycles at
  // the given offset after in_ready falls; that holds the macros' enables off and fails the group running then
  task automatic bist_with_window(input bit through_tap, input int window_at, output longint fall_cycle);
    logic [255:0] unused;
    longint start;
    string path;
    path = through_tap ? "TAP" : "register port";
    if (in_ready !== 1'b1) begin
      fail("in_ready low before a BIST start that needs it high");
    end
    fall_cycle = -1;
    start = core_cycle;
    fork
      if (through_tap) begin
        tap_data(1, 256'h1, unused);
      end else begin
        reg_write(ADDR_COMMAND, BIST_START);
      end
      begin
        while (in_ready === 1'b1) begin
          core_edge();
          if (core_cycle - start > 400) begin
            fail("in_ready still high after a BIST start");
          end
        end
        fall_cycle = core_cycle;
        if (window_at >= 0) begin
          repeat (window_at) core_edge();
          scan_en = 1'b1;
          repeat (WINDOW_CYCLES) core_edge();
          scan_en = 1'b0;
        end
      end
    join
    $display("bench: BIST started from the %s, in_ready low from cycle %0d, scan_en window %0d cycles later",
             path, fall_cycle, window_at);
  endtask

  // Poll STATUS until a run that was seen busy is done, checking that in_ready stays low
  task automatic await_bist(output logic [31:0] status);
    longint start;
    bit busy_seen;
    busy_seen = 1'b0;
    start = core_cycle;
    ready_expected = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      busy_seen |= status[BIST_BUSY];
      if (busy_seen && !status[BIST_BUSY] && status[BIST_DONE]) begin
        break;
      end
      if (core_cycle - start > 4 * GROUP_CYCLES) begin
        fail("BIST does not finish");
      end
    end
    ready_expected = -1;
    $display("bench: BIST done after %0d cycles, STATUS %h", core_cycle - start, status[11:0]);
  endtask

  // Read every macro's result, BIST_FAIL and MBIST_STATUS, and hold them to the failing groups: each failing
  // macro reports a March failure at the address that its group's other macros report too
  task automatic read_bist(input logic [22:0] failing, input string what, output int address);
    logic [31:0] data;
    logic [255:0] shifted;
    address = -1;
    reg_read(ADDR_BIST_FAIL, bist_fail);
    if (bist_fail !== {9'd0, failing}) begin
      fail($sformatf("%s: BIST_FAIL %h, expected %h", what, bist_fail, {9'd0, failing}));
    end
    for (int m = 0; m < MACROS; m++) begin
      reg_read(ADDR_BIST_RESULT + 12'(m), data);
      bist_results[m] = data;
      if ($isunknown(data & BIST_RESULT_FIELDS)) begin
        fail($sformatf("%s: BIST_RESULT[%0d] %h has unknown bits", what, m, data));
      end
      if (!failing[m] && (data & BIST_RESULT_FIELDS) !== 32'h0) begin
        fail($sformatf("%s: BIST_RESULT[%0d] %h for a macro that should pass", what, m, data));
      end
      if (failing[m]) begin
        if (data[31:30] !== 2'b10) begin
          fail($sformatf("%s: BIST_RESULT[%0d] %h, expected a March failure", what, m, data));
        end
        if (address < 0) begin
          address = int'(data[8:0]);
        end else if (int'(data[8:0]) != address) begin
          fail($sformatf("%s: BIST_RESULT[%0d] first failing address %0d, its group's first macro gave %0d", what,
                         m, data[8:0], address));
        end
      end
    end
    tap_load_ir(IR_MBIST_STATUS);
    tap_data(256, '0, shifted);
    tap_load_ir(IR_IDCODE);
    if (shifted[3:0] !== {1'b0, failing != 0, 2'b10} || shifted[7:4] !== 4'h0 || shifted[255:8 + 10 * MACROS] !== '0) begin
      fail($sformatf("%s: MBIST_STATUS flags %b", what, shifted[7:0]));
    end
    for (int m = 0; m < MACROS; m++) begin
      if (shifted[8 + 10 * m] !== bist_results[m][31] || shifted[8 + 10 * m + 1 +: 9] !== bist_results[m][8:0]) begin
        fail($sformatf("%s: MBIST_STATUS macro %0d field %b disagrees with BIST_RESULT %h", what, m,
                       shifted[8 + 10 * m +: 10], bist_results[m]));
      end
    end
    $display("bench: %s: BIST_FAIL %h, first failing address %0d", what, bist_fail, address);
  endtask

  // Read the results again and require exactly what was read before
  task automatic recheck_bist(input string what);
    logic [31:0] data;
    reg_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, bist_fail, {what, ": BIST_FAIL"});
    for (int m = 0; m < MACROS; m++) begin
      reg_read(ADDR_BIST_RESULT + 12'(m), data);
      if ((data & BIST_RESULT_FIELDS) !== (bist_results[m] & BIST_RESULT_FIELDS)) begin
        fail($sformatf("%s: BIST_RESULT[%0d] %h, was %h", what, m, data, bist_results[m]));
      end
    end
    $display("bench: %s: all %0d BIST results unchanged", what, MACROS);
  endtask

  // Decode one block from a committed set with no gaps, and check it
  task automatic run_block(input int block, input string what);
    expect_block(block);
    send_block(block);
    await_block_end(block);
    idle_gap(20, "before reading the results");
    check_results(block, what);
  endtask

  // runs

  // CYCLES exactly against the pins, after an idle gap, back to back and after BIST
  task automatic test_cycles_exact();
    logic [31:0] status;
    load_case("small");
    power_on_reset();
    load_tables();

    // Start a block after a long gap with no traffic at all
    $display("bench: cycles_exact (a): first beat after a long idle gap");
    commit_block(0);
    idle_gap(700, "after the COMMIT");
    run_block(0, "block 0 after an idle gap");

    // Offer block 1 in the cycle after block 0's last output beat, with a stalling sink
    $display("bench: cycles_exact (b): first beat in the cycle after the last output beat");
    idle_gap(400, "before the back-to-back pair");
    commit_block(0);
    expect_block(0);
    out_ready_percent = 60;
    fork
      send_block(0);
      begin
        wait (block_state == 2);
        commit_block(1);
        if (block_state != 2) begin
          fail("block 0 ended before block 1 was committed");
        end
      end
    join
    forever begin
      @(posedge core_clk);
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    expect_block(1);
    put_block_beat(1, 0, 1000);
    $display("bench: block 1 first beat taken %0d cycles after block 0's last output beat",
             first_in_cycle - last_out_cycle);
    send_beats(1, 1, block_beats(1) - 1);
    await_block_end(1);
    out_ready_percent = 100;
    idle_gap(20, "before reading the results");
    check_results(1, "block 1 back to back");

    // Once more with the sink always ready, the small block second
    commit_block(1);
    expect_block(1);
    fork
      send_block(1);
      begin
        wait (block_state == 2);
        commit_block(0);
        if (block_state != 2) begin
          fail("block 1 ended before block 0 was committed");
        end
      end
    join
    forever begin
      @(posedge core_clk);
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    expect_block(0);
    send_block(0);
    await_block_end(0);
    check_results(0, "block 0 back to back, read at once");

    // Run BIST, reload the tables and start a block straight away
    $display("bench: cycles_exact (c): first beat after a BIST run");
    idle_gap(300, "before BIST");
    reg_write(ADDR_COMMAND, BIST_START);
    await_bist(status);
    load_tables();
    commit_block(0);
    run_block(0, "block 0 after BIST");
    idle_gap(500, "before a last read");
    check_results(0, "block 0 after BIST, read again after an idle gap");
  endtask

  // Results read once, after a long quiet spell, for decoded and failed blocks
  task automatic test_results_quiet();
    int decoded;
    int deficient;
    int inactive;
    int failing [2];
    int codes [2];
    load_case("fail");
    power_on_reset();
    load_tables();
    decoded = -1;
    deficient = -1;
    inactive = -1;
    for (int block = 0; block < block_count; block++) begin
      case (header(block, FIELD_CODE))
        CODE_DECODED: decoded = block;
        CODE_RANK_DEFICIENT: deficient = block;
        CODE_TOO_MANY_INACTIVE: inactive = block;
        default: ;
      endcase
    end
    if (decoded < 0) begin
      fail("case fail has no decoded block");
    end

    // Decode, then leave the block alone for 500 cycles before one read of each result
    $display("bench: results_quiet: decoded block %0d", decoded);
    commit_block(decoded);
    run_quiet(decoded, -1);

    // Failed blocks: commit the next set during the decode, so that in_ready shows the failure
    failing = '{deficient, inactive};
    codes = '{CODE_RANK_DEFICIENT, CODE_TOO_MANY_INACTIVE};
    for (int i = 0; i < 2; i++) begin
      if (failing[i] < 0) begin
        $display("bench: results_quiet: the case has no block with code %0d, part skipped", codes[i]);
        continue;
      end
      $display("bench: results_quiet: failing block %0d, code %0d", failing[i], codes[i]);
      idle_gap(300, "before the failing block");
      commit_block(failing[i]);
      run_quiet(failing[i], decoded);
      idle_gap(300, "with the next set waiting");
      run_quiet(decoded, -1);
    end

    // A decoded block with symbols dropped for the admission limits
    load_case("overflow");
    $display("bench: results_quiet: decoded block with dropped symbols");
    idle_gap(300, "before the block");
    commit_block(0);
    run_quiet(0, -1);
  endtask

  // Send a committed block; when next >= 0 commit it during the decode; then read the results once after 500
  // quiet cycles
  task automatic run_quiet(input int block, input int next);
    expect_block(block);
    fork
      send_block(block);
      if (next >= 0) begin
        wait (block_state == 2);
        commit_block(next);
        if (block_state != 2) begin
          fail($sformatf("block %0d ended before the next set was committed", block));
        end
      end
    join
    await_block_end(block);
    idle_gap(500, "with no STATUS poll after the block ended");
    check_results(block, $sformatf("block %0d after 500 quiet cycles", block));
  endtask

  // Register traffic in idle, with long gaps between accesses
  task automatic test_idle_registers();
    logic [31:0] masks [6] = '{32'h3FF, 32'h3FF, 32'hF, 32'h3FF, 32'h3FF, 32'hFFFF};
    logic [31:0] values [6];
    logic [11:0] read_only [9] = '{ADDR_ID, ADDR_STATUS, ADDR_RESULT, ADDR_DROPPED, ADDR_RECEIVED, ADDR_CYCLES,
                                   ADDR_BIST_FAIL, ADDR_BIST_RESULT, ADDR_BIST_RESULT + 12'd22};
    load_case("small");
    power_on_reset();

    // Read every readable register at its reset value, each after a gap
    $display("bench: idle_registers: reset values");
    idle_gap(300, "after reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    idle_gap(250, "between reads");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    status_expect(12'h000, "after reset");
    reg_expect(ADDR_RESULT, RESULT_FIELDS, 32'h0, "RESULT after reset");
    idle_gap(250, "between reads");
    reg_expect(ADDR_DROPPED, COUNT_FIELD, 32'h0, "DROPPED after reset");
    reg_expect(ADDR_RECEIVED, COUNT_FIELD, 32'h0, "RECEIVED after reset");
    reg_expect(ADDR_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES after reset");
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_PARAM + 12'(i), 32'hFFFF_FFFF, 32'h0, "PARAM after reset");
    end
    idle_gap(250, "between reads");
    reg_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after reset");
    for (int m = 0; m < MACROS; m++) begin
      reg_expect(ADDR_BIST_RESULT + 12'(m), BIST_RESULT_FIELDS, 32'h0, "BIST_RESULT after reset");
    end

    // Write each parameter, leave a gap, read it back
    $display("bench: idle_registers: PARAM_* with gaps");
    for (int i = 0; i < 6; i++) begin
      values[i] = source_random();
      reg_write(ADDR_PARAM + 12'(i), values[i]);
      idle_gap(150 + 40 * i, "after a PARAM write");
    end
    for (int i = 5; i >= 0; i--) begin
      reg_expect(ADDR_PARAM + 12'(i), 32'hFFFF_FFFF, values[i] & masks[i], "PARAM read back after a gap");
      idle_gap(120, "between reads");
    end

    // Writes to read-only registers change nothing; write-only and unlisted addresses read 0
    $display("bench: idle_registers: read-only, write-only and unlisted addresses");
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
    end
    idle_gap(400, "after writes to read-only registers");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    status_expect(12'h000, "after a write");
    reg_expect(ADDR_RESULT, RESULT_FIELDS, 32'h0, "RESULT after a write");
    reg_expect(ADDR_DROPPED, COUNT_FIELD, 32'h0, "DROPPED after a write");
    reg_expect(ADDR_RECEIVED, COUNT_FIELD, 32'h0, "RECEIVED after a write");
    reg_expect(ADDR_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES after a write");
    reg_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");
    reg_expect(ADDR_BIST_RESULT, BIST_RESULT_FIELDS, 32'h0, "BIST_RESULT[0] after a write");
    reg_expect(ADDR_BIST_RESULT + 12'd22, BIST_RESULT_FIELDS, 32'h0, "BIST_RESULT[22] after a write");
    reg_expect(ADDR_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND read");
    reg_expect(ADDR_V0 + 12'd17, 32'hFFFF_FFFF, 32'h0, "V0[17] read");
    reg_expect(ADDR_V1 + 12'd255, 32'hFFFF_FFFF, 32'h0, "V1[255] read");
    reg_expect(12'h008, 32'hFFFF_FFFF, 32'h0, "unlisted 0x008");
    reg_expect(12'h057, 32'hFFFF_FFFF, 32'h0, "unlisted 0x057");

    // Load the tables; with no set waiting in_ready stays low
    load_tables();
    idle_ready(400, 1'b0, "tables valid, no set waiting");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after the load");
    status_expect(12'h001, "with the tables valid");

    // A refused COMMIT arms nothing
    $display("bench: idle_registers: refused COMMIT in idle");
    write_params(0);
    reg_write(ADDR_PARAM + 3, header(0, FIELD_L) + 1);
    reg_write(ADDR_COMMAND, COMMIT);
    idle_ready(300, 1'b0, "after a refused COMMIT");
    status_expect(12'h081, "after a refused COMMIT");

    // Commit block 1's set, overwrite the parameters, and decode it after a long gap
    $display("bench: idle_registers: set committed in idle, used after a gap");
    commit_block(1);
    write_params(0);
    reg_write(ADDR_PARAM + 5, 32'h0000_FFFF);
    idle_ready(600, 1'b1, "set waiting");
    status_expect(12'h003, "with a set waiting");
    reg_expect(ADDR_PARAM + 0, 32'hFFFF_FFFF, header(0, FIELD_K), "PARAM_K after the overwrite");
    reg_expect(ADDR_PARAM + 5, 32'hFFFF_FFFF, 32'h0000_FFFF, "PARAM_J after the overwrite");
    idle_gap(300, "before the block");
    run_block(1, "block 1 from the set committed in idle");
    idle_gap(400, "after the block");
    status_expect(12'h001, "after the block");
    check_results(1, "block 1 results after a gap");

    // A second COMMIT replaces the waiting set
    $display("bench: idle_registers: a COMMIT replaces the waiting set");
    commit_block(1);
    idle_gap(300, "with block 1's set waiting");
    commit_block(0);
    idle_ready(300, 1'b1, "block 0's set waiting");
    run_block(0, "block 0 from the replacing set");

    // Clear and set TABLES_VALID with a set waiting; table writes while valid are ignored
    $display("bench: idle_registers: TABLES_VALID cleared and set in idle");
    commit_block(1);
    idle_gap(200, "with a set waiting");
    reg_write(ADDR_CONTROL, 32'h0);
    idle_ready(500, 1'b0, "TABLES_VALID clear, set waiting");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after clearing");
    status_expect(12'h002, "with TABLES_VALID clear");
    reg_write(ADDR_CONTROL, 32'h1);
    idle_ready(500, 1'b1, "TABLES_VALID set again");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after setting");
    status_expect(12'h003, "with TABLES_VALID set again");
    for (int x = 0; x < 16; x++) begin
      reg_write((x % 2 ? ADDR_V1 : ADDR_V0) + 12'(source_random() % 256), source_random());
      if (x % 4 == 3) begin
        idle_gap(100, "between ignored table writes");
      end
    end
    idle_gap(300, "before the block");
    run_block(1, "block 1 after TABLES_VALID was cleared and set");

    // Read every readable register once more after a long gap
    idle_gap(800, "before the final reads");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at the end");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL at the end");
    status_expect(12'h001, "at the end");
    check_results(1, "block 1 results at the end");
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_PARAM + 12'(i), 32'hFFFF_FFFF, header(1, FIELD_K + i), "PARAM at the end");
    end
    reg_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL at the end");
    for (int m = 0; m < MACROS; m++) begin
      reg_expect(ADDR_BIST_RESULT + 12'(m), BIST_RESULT_FIELDS, 32'h0, "BIST_RESULT at the end");
    end
    $display("bench: idle_registers: %0d transfers", transfers);
  endtask

  // BIST from idle through both paths, results held across gaps, a refused start
  task automatic test_idle_bist();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] counts [3];
    longint fall;
    int register_address;
    int tap_address;
    load_case("small");
    power_on_reset();
    load_tables();

    // Decode a block first, so that its results are there to keep
    commit_block(0);
    run_block(0, "block 0 before BIST");
    reg_read(ADDR_RESULT, result);
    reg_read(ADDR_DROPPED, counts[0]);
    reg_read(ADDR_RECEIVED, counts[1]);
    reg_read(ADDR_CYCLES, counts[2]);

    // Register start after a long gap, failing group 0
    $display("bench: idle_bist: BIST from the register port after an idle gap");
    commit_block(1);
    idle_ready(800, 1'b1, "before BIST");
    bist_with_window(1'b0, WINDOW_OFFSET, fall);
    await_bist(status);
    status_expect(12'h032, "after the register-port BIST run");
    read_bist(GROUP0_MACROS, "register-port run", register_address);
    idle_gap(1000, "after BIST");
    recheck_bist("register-port run after an idle gap");
    status_expect(12'h032, "after an idle gap");
    reg_expect(ADDR_RESULT, 32'hFFFF_FFFF, result, "RESULT across BIST");
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, counts[0], "DROPPED across BIST");
    reg_expect(ADDR_RECEIVED, 32'hFFFF_FFFF, counts[1], "RECEIVED across BIST");
    reg_expect(ADDR_CYCLES, 32'hFFFF_FFFF, counts[2], "CYCLES across BIST");

    // TAP start after another gap, failing group 2; the new start clears group 0's failures
    $display("bench: idle_bist: BIST from the TAP after an idle gap");
    load_tables();
    tap_load_ir(IR_MBIST_CTRL);
    idle_ready(800, 1'b1, "before BIST");
    bist_with_window(1'b1, 2 * GROUP_CYCLES + WINDOW_OFFSET, fall);
    tap_load_ir(IR_IDCODE);
    await_bist(status);
    status_expect(12'h032, "after the TAP BIST run");
    read_bist(GROUP2_MACROS, "TAP run", tap_address);

    // Both windows sit at the same offset into their group's March pass, so they fail the same address
    if (tap_address != register_address) begin
      fail($sformatf("TAP run failed group 2 at address %0d, the register-port run group 0 at %0d", tap_address,
                     register_address));
    end
    idle_gap(1500, "after BIST");
    recheck_bist("TAP run after an idle gap");

    // Offer a first beat just after a register start is presented, so that the beat is still on its way into
    // the intake when the start crosses; the start is refused and the block waits for the rest
    $display("bench: idle_bist: BIST starts with a block's first beat pending");
    load_tables();
    idle_gap(500, "before the block");
    expect_block(1);
    fork
      reg_write(ADDR_COMMAND, BIST_START);
      begin
        repeat (2) core_edge();
        put_block_beat(1, 0, 1000);
      end
    join
    reg_expect(ADDR_STATUS, 32'h0000_00FF, 32'h75, "STATUS after a register start met the first beat");

    // A TAP start with only the first beat taken is refused as well
    idle_gap(40, "with only the first beat taken");
    tap_load_ir(IR_MBIST_CTRL);
    begin
      logic [255:0] unused;
      tap_data(1, 256'h1, unused);
    end
    tap_load_ir(IR_IDCODE);
    reg_expect(ADDR_STATUS, 32'h0000_00FF, 32'h75, "STATUS after a TAP start with the first beat taken");
    recheck_bist("after the refused starts");
    idle_gap(300, "with the block waiting for its second beat");
    send_beats(1, 1, block_beats(1) - 1);
    await_block_end(1);
    idle_gap(600, "after the block");
    check_results(1, "block 1 after the refused starts");
    status_expect(12'h071, "after the block");
    recheck_bist("after the block");
  endtask

  // Irregular input beats from idle, with the output checked exactly
  task automatic test_skid_bursts();
    int held;
    load_case("small");
    power_on_reset();
    load_tables();
    source_state = source_state ^ 32'h0000_5A17;

    // First beat offered while in_ready is low, taken when a COMMIT arrives after a long gap
    $display("bench: skid_bursts: first beat held before the COMMIT");
    write_params(1);
    idle_gap(500, "before the first beat");
    gap_shape = 1;
    stray_first = 1'b1;
    out_ready_percent = 65;
    expect_block(1);
    held = held_cycles;
    fork
      send_block(1);
      begin
        repeat (300) core_edge();
        if (block_state != 0) begin
          fail("first beat taken with no set committed");
        end
        reg_write(ADDR_COMMAND, COMMIT);
      end
    join
    await_block_end(1);
    check_results(1, "block 1 with bursts and gaps");
    $display("bench: in_valid held with in_ready low for %0d cycles", held_cycles - held);

    // Junk beats after a long gap, then the block
    $display("bench: skid_bursts: junk beats and a block after a long gap");
    commit_block(0);
    idle_gap(700, "before the junk beats");
    for (int j = 0; j < 6; j++) begin
      put_beat({source_random(), source_random()}, 16'(source_random()), 1'b0, 1'b0, 100);
      repeat (j % 3) core_edge();
    end
    if (junk_taken != 6 || block_state != 0) begin
      fail($sformatf("%0d junk beats counted, block state %0d", junk_taken, block_state));
    end
    idle_gap(200, "after the junk beats");
    expect_block(0);
    send_block(0);
    await_block_end(0);
    check_results(0, "block 0 after junk beats");

    // Bursts of exact lengths separated by 1, 2 and 3 idle cycles, with the sink always ready
    $display("bench: skid_bursts: fixed bursts and gaps");
    gap_shape = 0;
    stray_first = 1'b0;
    out_ready_percent = 100;
    commit_block(1);
    idle_gap(400, "before the block");
    expect_block(1);
    begin
      int beat;
      int burst;
      beat = 0;
      burst = 0;
      while (beat < block_beats(1)) begin
        for (int i = 0; i <= burst % 7 && beat < block_beats(1); i++) begin
          put_block_beat(1, beat, 100000);
          beat++;
        end
        repeat (1 + burst % 3) core_edge();
        gap_counts[1 + burst % 3]++;
        if (burst % 23 == 22) begin
          repeat (150) core_edge();
          gap_counts[4]++;
        end
        burst++;
      end
    end
    await_block_end(1);
    check_results(1, "block 1 with fixed bursts");

    $display("bench: skid_bursts: %0d gaps of 0, %0d of 1, %0d of 2, %0d of 3 and %0d long; in_valid held with in_ready low for %0d cycles, %0d of them inside a block",
             gap_counts[0], gap_counts[1], gap_counts[2], gap_counts[3], gap_counts[4], held_cycles, held_in_block);
    if (gap_counts[1] == 0 || gap_counts[2] == 0 || gap_counts[3] == 0 || gap_counts[4] == 0 || held_cycles < 100 ||
        held_in_block < 10) begin
      fail("the source did not produce every gap shape and enough held cycles");
    end
  endtask

  // run selection

  initial begin
    foreach (gap_counts[i]) begin
      gap_counts[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "cycles_exact";
    end
    $display("bench: test %s", test_name);
    case (test_name)
      "cycles_exact": test_cycles_exact();
      "results_quiet": test_results_quiet();
      "idle_registers": test_idle_registers();
      "idle_bist": test_idle_bist();
      "skid_bursts": test_skid_bursts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) core_edge();
    if (expected_blocks.size() != 0 || out_beat != 0 || block_state != 0 || failure_due) begin
      fail("a block is still due at the end of the run");
    end
    if (error_count != 0) begin
      fail("errors were reported");
    end
    $display("bench: %0d blocks decoded, %0d failed, %0d output beats checked, %0d transfers", blocks_out,
             blocks_failed, beats_out, transfers);
    $display("BENCH PASS");
    $finish;
  end

endmodule
