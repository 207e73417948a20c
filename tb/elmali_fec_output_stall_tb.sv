// elmali-fec output stall testbench
`timescale 1ns / 1ps

module elmali_fec_output_stall_tb;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_RESULT = 12'h004;
  localparam logic [11:0] ADDR_CYCLES = 12'h007;
  localparam logic [11:0] ADDR_PARAM = 12'h010;
  localparam logic [11:0] ADDR_TABLES = 12'h100;

  localparam logic [31:0] COMMIT = 32'h1;

  // STATUS bits
  localparam int SET_WAITING = 1;
  localparam int BLOCK_BUSY = 2;
  localparam int PARAM_ERROR = 7;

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

  localparam int CASE_WORDS = 32768;
  localparam int MAX_BLOCKS = 8;

  // The output unit holds four whole symbols, so a sink that has stalled long enough takes the next
  // 16 beats on consecutive edges. 300 cycles is several times what four symbols of the small case take.
  localparam int BUFFERED_SYMBOLS = 4;
  localparam int STALL_CYCLES = 300;

  localparam real REG_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  BEAT_LIMIT = 10000;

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
  logic        out_ready = 1'b0;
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

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("bench: core_clk period %0.3f ns", core_period);
    end
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #7.7;
    forever begin
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_edge();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  // failure and watchdog
  string test_name = "stall_bursts";
  real   watchdog_ns = 1.0e6;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, at %0.3f ns)", reason, test_name, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end
    end
  end

  int unsigned random_state = 32'h5D17_C0A3;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // case files

  logic [63:0] case_word [0:CASE_WORDS-1];
  int    block_count = 0;
  int    block_header [0:MAX_BLOCKS-1];
  int    block_symbols [0:MAX_BLOCKS-1];
  int    block_expected [0:MAX_BLOCKS-1];

  function automatic int header(input int block, input int field);
    return int'(case_word[block_header[block] + field]);
  endfunction

  function automatic int block_beats(input int block);
    return 4 * header(block, FIELD_N);
  endfunction

  // Read a case file and locate its blocks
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
    position = 513;
    for (int block = 0; block < block_count; block++) begin
      block_header[block] = position;
      block_symbols[block] = position + 16;
      position = position + 16 + 5 * header(block, FIELD_N);
      block_expected[block] = position;
      if (header(block, FIELD_CODE) == 1) begin
        position = position + 4 * header(block, FIELD_K);
      end
      if (position >= CASE_WORDS) begin
        fail($sformatf("case %s: block %0d runs past the end of the file", name, block));
      end
    end
    $display("bench: case %s, %0d blocks", name, block_count);
  endtask

  // register port host

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int cycles;
    reg_edge();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      read_data = reg_rdata;
      if (reg_ack === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for the transfer to 0x%03h", address));
      end
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, '0, data);
  endtask

  task automatic load_tables();
    for (int x = 0; x < 512; x++) begin
      reg_write(ADDR_TABLES + 12'(x), case_word[1 + x][31:0]);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    $display("bench: tables loaded and valid");
  endtask

  task automatic commit_block(input int block);
    logic [31:0] status;
    reg_write(ADDR_PARAM + 0, header(block, FIELD_K));
    reg_write(ADDR_PARAM + 1, header(block, FIELD_S));
    reg_write(ADDR_PARAM + 2, header(block, FIELD_H));
    reg_write(ADDR_PARAM + 3, header(block, FIELD_L));
    reg_write(ADDR_PARAM + 4, header(block, FIELD_LP));
    reg_write(ADDR_PARAM + 5, header(block, FIELD_J));
    reg_write(ADDR_COMMAND, COMMIT);
    reg_read(ADDR_STATUS, status);
    if (!status[SET_WAITING] || status[PARAM_ERROR]) begin
      fail($sformatf("STATUS %h after the COMMIT of block %0d", status, block));
    end
  endtask

  // symbol source, no gaps

  task automatic send_block(input int block);
    int waited;
    int base;
    for (int beat = 0; beat < block_beats(block); beat++) begin
      base = block_symbols[block] + 5 * (beat / 4);
      in_valid = 1'b1;
      in_data = case_word[base + 1 + beat % 4];
      in_id = beat % 4 == 0 ? case_word[base][15:0] : 16'(random_word());
      in_first = beat == 0;
      in_last = beat == block_beats(block) - 1;
      waited = 0;
      forever begin
        @(posedge core_clk);
        if (in_ready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > BEAT_LIMIT) begin
          fail($sformatf("block %0d beat %0d not taken after %0d cycles", block, beat, BEAT_LIMIT));
        end
      end
      #(DRIVE_DELAY);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
  endtask

  // output checker

  int     expected_block = -1;
  int     out_beat = 0;
  int     blocks_out = 0;
  longint first_in_cycle = 0;
  longint last_out_cycle = 0;

  always @(posedge core_clk) begin
    if (monitor_enable && core_rst_n === 1'b1) begin
      if (in_valid === 1'b1 && in_ready === 1'b1 && in_first === 1'b1) begin
        first_in_cycle = core_cycle;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_output_beat();
      end
    end
  end

  function automatic void check_output_beat();
    int total;
    logic [63:0] expected;
    if (expected_block < 0) begin
      fail($sformatf("output beat %h with no decoded block due", out_data));
      return;
    end
    total = 4 * header(expected_block, FIELD_K);
    expected = case_word[block_expected[expected_block] + out_beat];
    if (out_data !== expected) begin
      fail($sformatf("block %0d output beat %0d: got %h, expected %h", expected_block, out_beat, out_data, expected));
    end
    if (out_first !== (out_beat == 0) || out_last !== (out_beat == total - 1)) begin
      fail($sformatf("block %0d output beat %0d: out_first %b out_last %b", expected_block, out_beat, out_first,
                     out_last));
    end
    out_beat++;
    if (out_beat == total) begin
      expected_block = -1;
      out_beat = 0;
      blocks_out++;
      last_out_cycle = core_cycle;
    end
  endfunction

  // Stalling sink: low for STALL_CYCLES once a beat waits at a stall point, then high. Every beat taken on
  // an edge straight after one that took a beat extends the burst.
  int  stall_every = 0;
  int  stalls = 0;
  int  burst = 0;
  int  burst_wanted = 0;
  int  shortest_burst = 1 << 30;
  bit  counting = 1'b0;
  bit  took_before = 1'b0;

  task automatic run_sink(input int block);
    int total;
    int next_stall;
    total = 4 * header(block, FIELD_K);
    next_stall = 0;
    while (blocks_out == 0 || expected_block >= 0) begin
      @(negedge core_clk);
      if (expected_block >= 0 && out_beat == next_stall && out_valid === 1'b1) begin
        out_ready = 1'b0;
        repeat (STALL_CYCLES) @(negedge core_clk);
        stalls++;
        burst_wanted = total - out_beat < 4 * BUFFERED_SYMBOLS ? total - out_beat : 4 * BUFFERED_SYMBOLS;
        burst = 0;
        counting = 1'b1;
        next_stall = next_stall + stall_every;
      end
      out_ready = 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    if (counting) begin
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        burst++;
      end else if (burst > 0 || out_ready === 1'b1) begin
        counting = 1'b0;
      end
      if (!counting || burst == burst_wanted) begin
        counting = 1'b0;
        if (burst < burst_wanted) begin
          fail($sformatf("stall %0d: %0d beats on consecutive edges after the stall, %0d expected", stalls, burst,
                         burst_wanted));
        end
        if (burst < shortest_burst) begin
          shortest_burst = burst;
        end
      end
    end
  end

  // block results

  task automatic check_result(input int block);
    logic [31:0] data;
    longint measured;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (!data[BLOCK_BUSY]) begin
        break;
      end
    end
    reg_read(ADDR_RESULT, data);
    if (data[3:0] !== 4'(header(block, FIELD_CODE)) || data[22:16] !== 7'(header(block, FIELD_INACTIVE))) begin
      fail($sformatf("block %0d: RESULT %h, expected code %0d inactive %0d", block, data, header(block, FIELD_CODE),
                     header(block, FIELD_INACTIVE)));
    end
    reg_read(ADDR_CYCLES, data);
    measured = last_out_cycle - first_in_cycle;
    if ($isunknown(data) || longint'(data) != measured) begin
      fail($sformatf("block %0d: CYCLES %0d, pins give %0d", block, data, measured));
    end
    $display("bench: block %0d (K=%0d) decoded, CYCLES %0d", block, header(block, FIELD_K), data);
  endtask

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
  endtask

  // runs

  // Stall the sink at the first beat and every 40 beats after, K=100
  task automatic test_stall_bursts();
    load_case("small");
    if (header(1, FIELD_CODE) != 1) begin
      fail("case small block 1 does not decode");
    end
    power_on_reset();
    load_tables();
    commit_block(1);
    expected_block = 1;
    stall_every = 40;
    $display("bench: block 1, sink stalled for %0d cycles every %0d beats", STALL_CYCLES, stall_every);
    fork
      send_block(1);
      run_sink(1);
    join
    check_result(1);
    $display("bench: %0d stalls, each followed by its buffered beats on consecutive edges (shortest burst %0d)",
             stalls, shortest_burst);
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stall_bursts";
    end
    $display("bench: test %s", test_name);
    case (test_name)
      "stall_bursts": test_stall_bursts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    $display("bench: %0d blocks out", blocks_out);
    $display("BENCH PASS");
    $finish;
  end

endmodule
