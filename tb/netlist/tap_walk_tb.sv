// TAP state walk on the netlist
`timescale 1ns / 1ps

module tap_walk_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real REG_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam int REPORT_LIMIT = 20;

  `include "dut_ports.svh"

  // failure
  int failures = 0;

  function automatic void fail(input string reason);
    $display("tap-walk: FAIL %s (at %0.1f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void walk_note(input string text);
    $display("tap-walk: %s", text);
  endfunction

  function automatic void walk_mismatch(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("tap-walk: MISMATCH %s", text);
    end
  endfunction

  // clocks
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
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
    #7.3;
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

  `include "tap_walk.svh"

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
  end

  initial begin
    // Hold every reset for ten register cycles from the start
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #(10.0 * REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    walk_transitions();
    $display("tap-walk: 32 transitions walked, %0d TDO bits compared", walk_bits_compared);
    walk_updates();

    if (failures == 0) begin
      $display("tap-walk: PASS, every transition of the TAP state diagram and Update-DR as specified");
      $finish;
    end
    fail($sformatf("%0d mismatches", failures));
  end

endmodule
