// elmali-fec request order testbench
`timescale 1ns / 1ps

module elmali_fec_order_tb;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_RESULT = 12'h004;
  localparam logic [11:0] ADDR_DROPPED = 12'h005;
  localparam logic [11:0] ADDR_RECEIVED = 12'h006;
  localparam logic [11:0] ADDR_PARAM = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h020;
  localparam logic [11:0] ADDR_V0 = 12'h100;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] RESULT_FIELDS = 32'h007F_000F;
  localparam int TRANSFER_LIMIT = 12;

  // STATUS bits
  localparam int TABLES_VALID = 0;
  localparam int SET_WAITING = 1;
  localparam int BLOCK_BUSY = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;

  localparam int CODE_DECODED = 1;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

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

  // sets of the small case: A is block 0, B is block 1
  localparam int SET_A = 0;
  localparam int SET_B = 1;

  localparam int OFFSETS = 30;
  localparam int BIST_LIMIT = 30000;

  localparam real CORE_PERIOD = 8.0;
  localparam real REG_PERIOD = 20.01;
  localparam real TCK_PERIOD = 50.02;
  localparam real DRIVE_DELAY = 1.0;

  // clocks and resets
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
    #1.7;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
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

  // TCK stops only at 0, after a whole period
  bit tck_running = 1'b1;

  initial begin
    #6.1;
    forever begin
      if (!tck_running) begin
        wait (tck_running);
      end
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // failures
  string test_name = "";
  int    error_count = 0;
  real   watchdog_ns = 4.0e6;

  function automatic void fail(input string reason);
    error_count++;
    $display("BENCH FAIL %s (test %s, at %0.3f ns)", reason, test_name, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // Report a broken rule and go on, so that the sweep can show every offset that breaks it
  function automatic void fail_later(input string reason);
    error_count++;
    $display("BENCH FAIL %s (test %s, at %0.3f ns)", reason, test_name, $realtime);
    $error("%s", reason);
  endfunction

  int unsigned source_state = 32'h510E_527F;

  function automatic int unsigned source_random();
    source_state = source_state ^ (source_state << 13);
    source_state = source_state ^ (source_state >> 17);
    source_state = source_state ^ (source_state << 5);
    return source_state;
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

  // Read a case file and index its blocks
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
      first_tables[i] = case_word[1 + i][31:0];
    end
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
      $display("bench:   block %0d: K=%0d N=%0d code %0d inactive %0d", block, header(block, FIELD_K),
               header(block, FIELD_N), header(block, FIELD_CODE), header(block, FIELD_INACTIVE));
    end
  endtask

  // Source symbol x of the systematic stream: set A's source below A's K, set B's above it. Any data sent as
  // IDs 0 to K-1 decodes to itself, so a stream of both sets shares its first symbols and is right for either
  // set that the block takes.
  function automatic logic [63:0] systematic_word(input int symbol, input int word);
    int block;
    block = symbol < header(SET_A, FIELD_K) ? SET_A : SET_B;
    return case_word[block_expected[block] + 4 * symbol + word];
  endfunction

  // core_clk edges and output capture

  longint core_cycle = 0;
  real    core_edge_time = 0.0;
  logic [63:0] out_words [$];
  int     out_ends = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (monitor_enable && core_rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_first !== (out_words.size() == 0)) begin
        fail($sformatf("out_first %b on output beat %0d", out_first, out_words.size()));
      end
      if (out_last === 1'b1 && out_words.size() % 4 != 3) begin
        fail($sformatf("out_last on output beat %0d, inside a symbol", out_words.size()));
      end
      out_words.push_back(out_data);
      out_ends += out_last === 1'b1;
    end
  end

  // Inputs change a little after the clock edge
  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_gap(input int cycles, input string why);
    $display("bench: idle %0d core cycles, %s", cycles, why);
    in_valid = 1'b0;
    repeat (cycles) core_edge();
  endtask

  // Hold the inputs quiet and require in_ready low throughout
  task automatic idle_not_ready(input int cycles, input string why);
    in_valid = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      @(posedge core_clk);
      if (in_ready !== 1'b0) begin
        fail_later($sformatf("in_ready %b %0d cycles into a wait with nothing armed, %s", in_ready, c, why));
        break;
      end
      #(DRIVE_DELAY);
    end
  endtask

  // register port host

  int transfers = 0;

  // Wait for a reg_clk edge between 1.2 and 3.6 ns after a core_clk edge. A reg_clk period is two core_clk
  // periods and 4.01 ns, so the next 19 reg_clk edges keep their places between the same core_clk edges, and
  // a transfer started there reaches the core after the same number of core_clk edges every time.
  task automatic aligned_reg_edge();
    real phase;
    forever begin
      @(posedge reg_clk);
      phase = $realtime - core_edge_time;
      if (phase > 1.2 && phase < 3.6) begin
        break;
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit aligned, output logic [31:0] read_data);
    int cycles;
    bit acknowledged;
    logic [31:0] sampled;
    if (aligned) begin
      aligned_reg_edge();
    end else begin
      @(posedge reg_clk);
    end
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
    reg_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, 1'b0, data);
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
    $display("bench: loading V0 and V1, then CONTROL.TABLES_VALID");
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

  // Offer one beat and hold it until it is taken; waited gives the cycles it was held
  task automatic put_beat(input logic [63:0] data, input logic [15:0] id, input bit first, input bit last,
                          input int limit, output int waited);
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
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        return;
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic put_or_fail(input logic [63:0] data, input logic [15:0] id, input bit first, input bit last,
                             input string what);
    int waited;
    put_beat(data, id, first, last, 100000, waited);
    if (waited > 100000) begin
      fail($sformatf("%s: input beat not taken", what));
    end
  endtask

  // Send beats of a systematic stream of the given count of symbols
  task automatic send_systematic(input int symbols, input int first_beat);
    for (int beat = first_beat; beat < 4 * symbols; beat++) begin
      put_or_fail(systematic_word(beat / 4, beat % 4), beat % 4 == 0 ? 16'(beat / 4) : 16'(source_random()),
                  beat == 0, beat == 4 * symbols - 1, "systematic stream");
    end
  endtask

  // Send beats of a case block's stream
  task automatic send_case_beats(input int block, input int first_beat);
    int base;
    for (int beat = first_beat; beat < block_beats(block); beat++) begin
      base = block_symbols[block] + 5 * (beat / 4);
      put_or_fail(case_word[base + 1 + beat % 4], beat % 4 == 0 ? case_word[base][15:0] : 16'(source_random()),
                  beat == 0, beat == block_beats(block) - 1, $sformatf("block %0d", block));
    end
  endtask

  // Poll STATUS until no block is in flight
  task automatic await_block_end(input int block, output logic [31:0] status);
    longint start;
    longint limit;
    start = core_cycle;
    limit = 2000 + 4 * header(block, FIELD_ESTIMATE);
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[BLOCK_BUSY] === 1'b0) begin
        break;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("block still busy %0d cycles after its input, STATUS %h", core_cycle - start, status));
      end
      repeat (100) core_edge();
    end
  endtask

  // The output compared with the first K symbols of the systematic stream
  function automatic bit output_is_systematic(input int symbols);
    if (out_words.size() != 4 * symbols || out_ends != 1) begin
      return 1'b0;
    end
    for (int i = 0; i < 4 * symbols; i++) begin
      if (out_words[i] !== systematic_word(i / 4, i % 4)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Name the set that the output shows decoded: A, B, or none when it matches neither
  function automatic int decoded_set();
    if (output_is_systematic(header(SET_A, FIELD_K))) begin
      return SET_A;
    end
    if (output_is_systematic(header(SET_B, FIELD_K))) begin
      return SET_B;
    end
    return -1;
  endfunction

  function automatic string set_name(input int set);
    if (set == SET_A) begin
      return $sformatf("A (K=%0d)", header(SET_A, FIELD_K));
    end
    if (set == SET_B) begin
      return $sformatf("B (K=%0d)", header(SET_B, FIELD_K));
    end
    return $sformatf("neither set (%0d output symbols)", out_words.size() / 4);
  endfunction

  // Hold RESULT, DROPPED and RECEIVED to a decoded block of the given K and symbol count
  task automatic check_decoded(input int k, input int symbols, input int inactive, input string what);
    logic [31:0] result;
    logic [31:0] dropped;
    logic [31:0] received;
    reg_read(ADDR_RESULT, result);
    reg_read(ADDR_DROPPED, dropped);
    reg_read(ADDR_RECEIVED, received);
    if ($isunknown(result & RESULT_FIELDS) || result[3:0] !== 4'(CODE_DECODED) ||
        (inactive >= 0 && result[22:16] !== 7'(inactive))) begin
      fail($sformatf("%s: RESULT %h, expected code 1%s", what, result,
                     inactive >= 0 ? $sformatf(" inactive %0d", inactive) : ""));
    end
    if (dropped[15:0] !== 16'd0 || received[15:0] !== 16'(symbols)) begin
      fail($sformatf("%s: DROPPED %0d RECEIVED %0d, expected 0 and %0d", what, dropped[15:0], received[15:0],
                     symbols));
    end
    $display("bench: %s: K=%0d decoded, RESULT %h, RECEIVED %0d", what, k, result, received[15:0]);
  endtask

  // Hold the output of the block that ended to the case's expected symbols
  task automatic check_case_output(input int block, input string what);
    if (out_words.size() != 4 * header(block, FIELD_K) || out_ends != 1) begin
      fail($sformatf("%s: %0d output beats, expected %0d", what, out_words.size(), 4 * header(block, FIELD_K)));
    end
    for (int i = 0; i < out_words.size(); i++) begin
      if (out_words[i] !== case_word[block_expected[block] + i]) begin
        fail($sformatf("%s: output beat %0d is %h, expected %h", what, i, out_words[i],
                       case_word[block_expected[block] + i]));
      end
    end
    check_decoded(header(block, FIELD_K), header(block, FIELD_N), header(block, FIELD_INACTIVE), what);
  endtask

  // Send a case block from a committed set and check its output and results
  task automatic run_case_block(input int block, input string what);
    logic [31:0] status;
    out_words.delete();
    out_ends = 0;
    send_case_beats(block, 0);
    await_block_end(block, status);
    repeat (20) core_edge();
    check_case_output(block, what);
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
    tap_move(1'b0);
  endtask

  // Hold core_rst_n low for a number of core_clk cycles
  task automatic core_reset(input int cycles);
    core_edge();
    $display("bench: core_rst_n low for %0d core cycles from cycle %0d", cycles, core_cycle);
    core_rst_n = 1'b0;
    repeat (cycles) core_edge();
    core_rst_n = 1'b1;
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

  // Shift a data register from Run-Test/Idle through Update-DR and return to Run-Test/Idle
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

  // Update MBIST_CTRL with 1 and stop TCK at 0 in Run-Test/Idle right after
  task automatic tap_start_then_stop(input string why);
    logic [255:0] unused;
    tap_data(1, 256'h1, unused);
    tck_running = 1'b0;
    #(TCK_PERIOD);
    $display("bench: MBIST_CTRL updated with 1 at %0.1f ns, TCK stopped at 0 in Run-Test/Idle, %s",
             $realtime - TCK_PERIOD, why);
  endtask

  task automatic resume_tck(input int cycles);
    $display("bench: TCK runs again, %0d cycles in Run-Test/Idle", cycles);
    tck_running = 1'b1;
    repeat (cycles) tap_move(1'b0);
  endtask

  // Poll STATUS until BIST has been seen busy and then done, and require a clean run
  task automatic await_bist(input string what);
    logic [31:0] status;
    longint start;
    bit busy_seen;
    busy_seen = 1'b0;
    start = core_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      busy_seen |= status[BIST_BUSY] === 1'b1;
      if (busy_seen && status[BIST_BUSY] === 1'b0) begin
        break;
      end
      if (!busy_seen && core_cycle - start > 200) begin
        fail($sformatf("%s: no BIST_BUSY within 200 core cycles of the start, STATUS %h", what, status));
      end
      if (core_cycle - start > BIST_LIMIT) begin
        fail($sformatf("%s: BIST does not finish", what));
      end
      repeat (200) core_edge();
    end
    $display("bench: %s: BIST done about %0d cycles after the start, STATUS %h", what, core_cycle - start,
             status[11:0]);
    status_expect(12'h010, {what, " after BIST"});
    reg_expect(ADDR_BIST_FAIL, 32'h007F_FFFF, 32'h0, {what, ": BIST_FAIL"});
  endtask

  // Reset the core and require that no BIST follows: STATUS 0 after 40 cycles and again much later
  task automatic reset_without_bist(input int quiet, input string what);
    core_reset(4);
    repeat (40) core_edge();
    status_expect(12'h000, $sformatf("40 core cycles after the core reset, %s", what));
    $display("bench: %s: STATUS 000 40 cycles after the reset", what);
    idle_not_ready(quiet, what);
    status_expect(12'h000, $sformatf("%0d core cycles after the core reset, %s", 40 + quiet, what));
  endtask

  // Start up as the integration notes say, and decode a block
  task automatic start_up(input int block, input string what);
    $display("bench: %s: start-up sequence and block %0d", what, block);
    load_tables();
    status_expect(12'h001, {what, " with the tables loaded"});
    commit_block(block);
    status_expect(12'h003, {what, " with a set waiting"});
    run_case_block(block, what);
    status_expect(12'h001, {what, " after the block"});
  endtask

  // runs

  // Run the sweep's block: set A waits, B's parameters are written, and B's COMMIT is presented at an aligned
  // reg_clk edge with the first beat offered offset core cycles after reg_req rises
  task automatic commit_against_first_beat(input int offset, output string order);
    logic [31:0] status;
    logic [31:0] result;
    int waited;
    int predicted;
    int decoded;
    int symbols;
    longint rise_cycle;
    longint taken_cycle;
    string what;
    what = $sformatf("offset %0d", offset);

    // Arm set A and write set B's parameters
    commit_block(SET_A);
    status_expect(12'h003, {what, ", set A waiting"});
    write_params(SET_B);
    out_words.delete();
    out_ends = 0;

    // Commit B with the first beat offered from the chosen cycle
    fork
      begin
        logic [31:0] unused;
        reg_access(1'b1, ADDR_COMMAND, COMMIT, 1'b1, unused);
      end
      begin
        @(posedge reg_req);
        rise_cycle = core_cycle;
        repeat (offset) core_edge();
        put_beat(systematic_word(0, 0), 16'd0, 1'b1, 1'b0, 2, waited);
        taken_cycle = core_cycle;
        if (waited != 0) begin
          fail($sformatf("%s: first beat held %0d cycles with set A waiting", what, waited));
        end
      end
    join

    // Read which order STATUS shows once both have happened
    repeat (4) core_edge();
    reg_read(ADDR_STATUS, status);
    if ($isunknown(status[7:0]) || (status[7:0] & 8'hFD) !== 8'h05) begin
      fail($sformatf("%s: STATUS %h with the block started, expected tables valid and a block busy", what,
                     status));
    end
    predicted = status[SET_WAITING] ? SET_A : SET_B;
    symbols = header(predicted, FIELD_K);

    // Finish the stream for the set that STATUS shows the block took
    send_systematic(symbols, 1);
    await_block_end(SET_B, status);
    repeat (20) core_edge();
    decoded = decoded_set();
    $display("bench: %s: first beat taken %0d cycles after reg_req rose, STATUS showed %s, block decoded %s, STATUS %h after it",
             what, taken_cycle - rise_cycle, status[SET_WAITING] ? "B waiting" : "nothing waiting",
             set_name(decoded), status[11:0]);

    // Block took A: B must wait, and the next block must run with B
    if (predicted == SET_A) begin
      if (decoded != SET_A) begin
        fail_later($sformatf("%s: STATUS showed set B waiting, but the block decoded %s", what, set_name(decoded)));
        order = "broken";
        return;
      end
      check_decoded(header(SET_A, FIELD_K), symbols, -1, {what, ", block with set A"});
      if ((status[11:0] & 12'hFFF) !== 12'h003) begin
        fail_later($sformatf("%s: STATUS %h after the block with set A, expected 003 with set B waiting", what,
                             status[11:0]));
        order = "lost";
        return;
      end
      out_words.delete();
      out_ends = 0;
      put_beat(case_word[block_symbols[SET_B] + 1], case_word[block_symbols[SET_B]][15:0], 1'b1, 1'b0, 2000, waited);
      if (waited > 2000) begin
        fail_later($sformatf("%s: the next block was never taken with set B waiting", what));
        order = "lost";
        return;
      end
      send_case_beats(SET_B, 1);
      await_block_end(SET_B, status);
      repeat (20) core_edge();
      if (out_words.size() != 4 * header(SET_B, FIELD_K)) begin
        fail_later($sformatf("%s: the next block decoded %0d symbols, expected set B's %0d", what,
                             out_words.size() / 4, header(SET_B, FIELD_K)));
        order = "broken";
        return;
      end
      check_case_output(SET_B, {what, ", next block with set B"});
      status_expect(12'h001, {what, " after the next block"});
      order = "A then B";
      return;
    end

    // Block took B: nothing may wait
    if (decoded != SET_B) begin
      reg_read(ADDR_RESULT, result);
      fail_later($sformatf("%s: set B lost: its COMMIT was acknowledged and STATUS showed no set waiting once the block started, but the block decoded %s, RESULT %h",
                           what, set_name(decoded), result));
      order = "lost";

      // Offer the next block, which nothing armed can take
      put_beat(case_word[block_symbols[SET_B] + 1], case_word[block_symbols[SET_B]][15:0], 1'b1, 1'b0, 500, waited);
      if (waited <= 500) begin
        $display("bench: %s: next block taken after the lost set", what);
        send_case_beats(SET_B, 1);
        await_block_end(SET_B, status);
      end else begin
        fail_later($sformatf("%s: in_ready stayed low and the next block was not taken in 500 cycles", what));
      end
      return;
    end
    check_decoded(header(SET_B, FIELD_K), symbols, -1, {what, ", block with set B"});
    if ((status[11:0] & 12'hFFF) !== 12'h001) begin
      fail_later($sformatf("%s: STATUS %h after the block with set B, expected 001", what, status[11:0]));
    end
    idle_not_ready(50, {what, ", nothing waiting after set B's block"});
    order = "B";
  endtask

  task automatic test_commit_at_start();
    string order [OFFSETS];
    string took_a;
    string took_b;
    string broken;
    int last_a;
    int first_b;
    watchdog_ns = 6.0e6;
    load_case("small");
    power_on_reset();
    load_tables();

    // Sweep the first beat across the COMMIT's way into the core
    for (int offset = 0; offset < OFFSETS; offset++) begin
      commit_against_first_beat(offset, order[offset]);
      $display("bench: offset %0d: %s", offset, order[offset]);
    end

    // Summarize the orders
    took_a = "";
    took_b = "";
    broken = "";
    last_a = -1;
    first_b = OFFSETS;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (order[offset] == "A then B") begin
        took_a = {took_a, $sformatf(" %0d", offset)};
        last_a = offset;
      end else if (order[offset] == "B") begin
        took_b = {took_b, $sformatf(" %0d", offset)};
        first_b = offset < first_b ? offset : first_b;
      end else begin
        broken = {broken, $sformatf(" %0d", offset)};
      end
    end
    $display("bench: block took A, B waited, next block B at offsets:%s", took_a);
    $display("bench: block took B, nothing waited at offsets:%s", took_b);
    $display("bench: set lost or order broken at offsets:%s", broken == "" ? " none" : broken);
    if (last_a < 0 || first_b >= OFFSETS) begin
      fail("the sweep did not cross the COMMIT: only one order was seen");
    end
    if (last_a > first_b) begin
      $display("bench: note: the orders interleave between offsets %0d and %0d", first_b, last_a);
    end else if (broken == "") begin
      $display("bench: the order changes between offsets %0d and %0d", last_a, first_b);
    end
    if (broken != "") begin
      fail($sformatf("the order of a COMMIT and a block start broke at offsets%s", broken));
    end
  endtask

  task automatic test_tap_start_reset();
    logic [31:0] status;
    watchdog_ns = 4.0e6;
    load_case("small");
    power_on_reset();
    load_tables();
    tap_load_ir(IR_MBIST_CTRL);

    // Case a: a TAP start runs BIST to its end with TCK stopped
    $display("bench: tap_start_reset (a): TAP start with TCK stopped, BIST runs to its end");
    tap_start_then_stop("tables loaded, no block");
    await_bist("case a");
    idle_gap(1500, "after BIST with TCK stopped");
    reset_without_bist(200, "case a");
    start_up(SET_A, "case a after the core reset");

    // Case b: a TAP start refused by a decoding block, with TCK stopped
    $display("bench: tap_start_reset (b): TAP start refused by a decoding block, TCK stopped");
    resume_tck(4);
    commit_block(SET_B);
    out_words.delete();
    out_ends = 0;
    send_case_beats(SET_B, 0);
    tap_start_then_stop("block decoding");
    reg_expect(ADDR_STATUS, 32'h0000_00FF, 32'h45, "STATUS after a TAP start during a block");
    $display("bench: case b: start refused, block still decoding");
    await_block_end(SET_B, status);
    repeat (20) core_edge();
    check_case_output(SET_B, "case b, block that refused the start");
    status_expect(12'h041, "case b, block done, start refused");
    idle_gap(5000, "after the refused start with TCK stopped");
    reset_without_bist(200, "case b");
    start_up(SET_A, "case b after the core reset");

    // A second core reset with TCK still stopped
    $display("bench: tap_start_reset: second core reset with TCK still stopped");
    idle_gap(1000, "before the second reset");
    reset_without_bist(1000, "second reset");

    // TCK runs again: the held request starts nothing, a new update does
    $display("bench: tap_start_reset: TCK runs again, then a new update with 1");
    resume_tck(20);
    idle_gap(100, "after TCK resumed");
    status_expect(12'h000, "after TCK ran again with the old request");
    tap_start_then_stop("new update after TCK ran");
    await_bist("new TAP start after TCK ran");
    resume_tck(4);

    // Case c: a TAP start made while core_rst_n is low is ignored
    $display("bench: tap_start_reset (c): TAP start while core_rst_n is low");
    core_edge();
    core_rst_n = 1'b0;
    tap_start_then_stop("core_rst_n low");
    repeat (20) core_edge();
    core_rst_n = 1'b1;
    $display("bench: core_rst_n released at cycle %0d", core_cycle);
    repeat (40) core_edge();
    status_expect(12'h000, "40 core cycles after a reset with a TAP start made during it");
    idle_not_ready(1000, "case c, TCK stopped");
    status_expect(12'h000, "1000 core cycles after a reset with a TAP start made during it");
    resume_tck(20);
    idle_gap(100, "after TCK resumed");
    status_expect(12'h000, "after TCK ran again with the request made during reset");
    tap_start_then_stop("update after the request made during reset");
    await_bist("TAP start after the request made during reset");
    resume_tck(4);
    tap_load_ir(IR_IDCODE);
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "commit_at_start";
    end
    $display("bench: test %s", test_name);
    case (test_name)
      "commit_at_start": test_commit_at_start();
      "tap_start_reset": test_tap_start_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) core_edge();
    if (error_count != 0) begin
      fail("errors were reported");
    end
    $display("bench: %0d transfers, %0d core cycles", transfers, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
