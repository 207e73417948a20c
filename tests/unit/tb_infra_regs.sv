// Register port, bridge and reset tests
`timescale 1ns/1ps
module tb_infra_regs;

`include "tb_infra_common.sv"

  localparam real REG_PERIOD = 20.0;

  logic [31:0] value;

  // Time of the last rising edge of reg_ack
  realtime ack_rise = 0;

  always @(posedge reg_ack) begin
    ack_rise = $realtime;
  end

  // BIST and a block never run together
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      check(!(dut.bist_mode === 1'b1 && dut.block_busy === 1'b1), "BIST and a block in flight together");
      if (dut.bist_start === 1'b1) begin
        check(dut.block_busy === 1'b0 && dut.set_taken === 1'b0, "BIST taken with a block starting");
      end
    end
  end

  // Send one block through the stand-in decoder
  task automatic send_block(input int symbols);
    for (int s = 0; s < symbols; s++) begin
      for (int w = 0; w < 4; w++) begin
        in_valid = 1'b1;
        in_first = (s == 0) && (w == 0);
        in_last  = (s == symbols - 1) && (w == 3);
        in_id    = s;
        in_data  = {s[31:0], w[31:0]};
        do begin
          @(posedge core_clk);
        end while (!in_ready);
        #1;
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;
  endtask

  // Commit a valid parameter set: K 10, S 7, H 4, L 21, L' 23, J 5
  task automatic write_good_params();
    write_params(10, 7, 4, 21, 23, 5);
  endtask

  initial begin
    reset_all();

    // ID and the parameter registers
    $display("regs: identification and parameters");
    reg_expect(A_ID, 32'h4543_0100, "ID");
    reg_write(A_ID, 32'hFFFF_FFFF);
    reg_expect(A_ID, 32'h4543_0100, "ID after a write");
    write_params(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_expect(A_PARAM_K, 32'h3FF, "PARAM_K width");
    reg_expect(A_PARAM_S, 32'h3FF, "PARAM_S width");
    reg_expect(A_PARAM_H, 32'hF, "PARAM_H width");
    reg_expect(A_PARAM_L, 32'h3FF, "PARAM_L width");
    reg_expect(A_PARAM_LP, 32'h3FF, "PARAM_LP width");
    reg_expect(A_PARAM_J, 32'hFFFF, "PARAM_J width");
    write_params(640, 47, 12, 699, 701, 1234);
    reg_expect(A_PARAM_K, 640, "PARAM_K");
    reg_expect(A_PARAM_J, 1234, "PARAM_J");

    // Unlisted and write-only addresses
    $display("regs: unlisted and write-only addresses");
    reg_expect(12'h008, 0, "unlisted");
    reg_expect(12'h016, 0, "unlisted");
    reg_expect(12'h057, 0, "unlisted");
    reg_expect(12'h3FF, 0, "unlisted");
    reg_expect(12'hFFF, 0, "unlisted");
    reg_expect(A_COMMAND, 0, "COMMAND reads 0");
    reg_expect(A_V0 + 5, 0, "V0 reads 0");

    // Control and status
    $display("regs: control, status and commit");
    reg_expect(A_STATUS, 0, "STATUS after reset");
    reg_write(A_CONTROL, 1);
    reg_expect(A_CONTROL, 1, "TABLES_VALID set");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 1, "STATUS after a write");
    reg_write(A_CONTROL, 0);
    reg_expect(A_CONTROL, 0, "TABLES_VALID clear");

    // Refuse an invalid set, then take a valid one
    write_params(10, 7, 0, 17, 23, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h80, "H = 0 refused");
    write_params(10, 7, 4, 22, 23, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h80, "L != K + S + H refused");
    write_params(10, 7, 4, 21, 20, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h80, "L' < L refused");
    write_params(641, 7, 4, 652, 700, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h80, "K = 641 refused");

    // K <= 42 S, at its edge for S = 2, 3 and 15, with and without a set waiting
    $display("regs: K against 42 S");
    write_params(86, 2, 8, 96, 97, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h80, "K = 86, S = 2 refused");
    write_params(85, 2, 8, 95, 97, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h80, "K = 85, S = 2 refused");
    write_params(84, 2, 8, 94, 97, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h02, "K = 84, S = 2 accepted");
    write_params(127, 3, 8, 138, 139, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h82, "K = 127, S = 3 refused with a set waiting");
    check(dut.u_core_regs.set_k == 84, "waiting K after K = 127, S = 3 was refused");
    write_params(126, 3, 8, 137, 139, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h02, "K = 126, S = 3 accepted");
    write_params(631, 15, 1, 647, 647, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h82, "K = 631, S = 15 refused with a set waiting");
    write_params(630, 15, 1, 646, 647, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h02, "K = 630, S = 15 accepted");
    check(dut.u_core_regs.set_k == 630 && dut.u_core_regs.set_s == 15, "waiting set after K = 630, S = 15");

    write_good_params();
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h02, "valid set waits");
    check(dut.u_core_regs.set_k == 10 && dut.u_core_regs.set_l == 21 && dut.u_core_regs.set_lp == 23 &&
          dut.u_core_regs.set_j == 5 && dut.u_core_regs.set_h == 4 && dut.u_core_regs.set_s == 7, "waiting set contents");
    write_params(3, 7, 4, 14, 23, 5);
    reg_write(A_COMMAND, 1);
    reg_expect(A_STATUS, 32'h82, "refused commit leaves the waiting set");
    check(dut.u_core_regs.set_k == 10, "waiting K after a refused commit");

    // Tuple tables
    $display("regs: tuple tables");
    reg_write(A_V0 + 3, 32'hDEAD_BEEF);
    reg_write(A_V1 + 250, 32'h1234_5678);
    reg_write(A_V0 + 255, 32'h0BAD_F00D);
    repeat (4) @(posedge core_clk);
    check(dut.u_tup0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3] === 32'hDEAD_BEEF, "V0[3] written");
    check(dut.u_tup0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255] === 32'h0BAD_F00D, "V0[255] written");
    check(dut.u_tup1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[250] === 32'h1234_5678, "V1[250] written");
    reg_write(A_CONTROL, 1);
    reg_write(A_V0 + 3, 32'h0000_0000);
    repeat (4) @(posedge core_clk);
    check(dut.u_tup0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3] === 32'hDEAD_BEEF, "V0 write ignored with TABLES_VALID set");

    // One block through the stand-in decoder
    $display("regs: block, results and a refused BIST start");
    write_good_params();
    reg_write(A_COMMAND, 1);
    fork
      send_block(6);
      begin
        wait (dut.block_busy === 1'b1);
        reg_expect(A_STATUS, 32'h0000_0105, "STATUS while a block is in intake");
        reg_write(A_COMMAND, 2);
        reg_read(A_STATUS, value);
        check(value[S_BIST_REFUSED] && !value[S_BIST_BUSY] && value[S_TABLES_VALID], "BIST start refused during a block");
        reg_write(A_CONTROL, 0);
        reg_write(A_V0 + 3, 32'h0);
        check(dut.block_busy === 1'b1, "block still in flight after the V0 write");
        reg_write(A_CONTROL, 1);
      end
    join
    wait (dut.block_busy === 1'b0);
    check(dut.u_tup0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3] === 32'hDEAD_BEEF, "V0 write ignored during a block");
    reg_expect(A_RESULT, 32'h0005_0001, "RESULT");
    reg_expect(A_DROPPED, 2, "DROPPED");
    reg_expect(A_RECEIVED, 6, "RECEIVED");
    reg_read(A_CYCLES, value);
    check(value > 24, "CYCLES counted");
    reg_read(A_STATUS, value);
    check(value[S_TABLES_VALID] && !value[S_SET_WAITING] && !value[S_BLOCK_BUSY], "STATUS after the block");

    // Back-to-back transfers
    $display("regs: back-to-back transfers");
    reg_access(1'b1, A_PARAM_K, 33, value, 1'b1);
    reg_access(1'b0, A_PARAM_K, 0, value, 1'b1);
    check(value == 33, "back-to-back local read");
    reg_access(1'b1, A_CONTROL, 0, value, 1'b1);
    reg_access(1'b0, A_CONTROL, 0, value, 1'b1);
    check(value == 0, "back-to-back core read after write");
    reg_access(1'b1, A_CONTROL, 1, value, 1'b1);
    reg_access(1'b0, A_CONTROL, 0, value, 1'b1);
    check(value == 1, "back-to-back core read after write");
    reg_access(1'b0, A_ID, 0, value, 1'b1);
    reg_access(1'b0, A_STATUS, 0, value);
    check(value[S_TABLES_VALID], "back-to-back STATUS");

    // BIST start swept across a block's first beat: exactly one of them wins
    $display("regs: BIST start against a starting block");
    begin
      int bist_won;
      int block_won;
      bist_won = 0;
      block_won = 0;
      for (int offset = 0; offset < 240; offset += 2) begin
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        reg_write(A_CONTROL, 1);
        write_good_params();
        reg_write(A_COMMAND, 1);
        fork
          begin
            #(offset);
            @(posedge core_clk);
            #1;
            in_valid = 1'b1;
            in_first = 1'b1;
            repeat (40) @(posedge core_clk);
            #1;
            in_valid = 1'b0;
            in_first = 1'b0;
          end
          reg_write(A_COMMAND, 2);
        join
        repeat (10) @(posedge core_clk);
        if (dut.bist_mode === 1'b1) begin
          bist_won++;
          check(dut.block_busy === 1'b0, "block started beside BIST");
        end else begin
          block_won++;
          check(dut.block_busy === 1'b1 && dut.u_core_regs.bist_refused === 1'b1, "neither BIST nor a block");
        end
      end
      $display("regs: BIST taken %0d times, refused %0d times", bist_won, block_won);
      check(bist_won > 0 && block_won > 0, "sweep covers both outcomes");
    end

    // Register reset during a commit, swept over the transfer: the commit either happens or not
    $display("regs: reg_rst_n alone during a commit");
    begin
      int taken;
      int not_taken;
      taken = 0;
      not_taken = 0;
      for (int offset = 0; offset < 300; offset += 3) begin
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        write_good_params();
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = A_COMMAND;
        reg_wdata = 1;
        #(offset);
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (4) @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b1;
        reg_read(A_STATUS, value);
        check(!value[S_PARAM_ERROR], $sformatf("commit cut by reg reset at %0d ns raised PARAM_ERROR", offset));
        if (value[S_SET_WAITING]) begin
          taken++;
        end else begin
          not_taken++;
        end
        reg_expect(A_PARAM_K, 0, "PARAM_K cleared by reg reset");
      end
      $display("regs: commit taken %0d times, dropped %0d times", taken, not_taken);
      check(taken > 0 && not_taken > 0, "sweep covers both outcomes");
    end

    // Core reset during a write, swept with minimum and long resets. A write acknowledged before the fall or within
    // three reg_clk cycles of it was carried out before the reset, which clears it. Any later acknowledge must come
    // after the reset, with the write carried out then.
    $display("regs: core_rst_n alone during a transfer");
    write_good_params();
    begin
      int count_before;
      int count_within;
      int count_after;
      count_before = 0;
      count_within = 0;
      count_after = 0;
      for (int long_reset = 0; long_reset < 2; long_reset++) begin
        for (int offset = 0; offset < 300; offset += 3) begin
          realtime fall;
          realtime rise;
          realtime acknowledge;
          realtime delay;
          string length;
          int waited;
          length = long_reset ? "long" : "minimum";
          reg_write(A_CONTROL, 0);
          reg_req   = 1'b1;
          reg_we    = 1'b1;
          reg_addr  = A_CONTROL;
          reg_wdata = 1;
          fork
            begin
              #(offset);
              core_rst_n = 1'b0;
              fall = $realtime;
              repeat (long_reset ? 40 : 4) @(posedge core_clk);
              #1;
              core_rst_n = 1'b1;
              rise = $realtime;
            end
            begin
              waited = 0;
              do begin
                @(posedge reg_clk);
                #1;
                waited++;
              end while (!reg_ack && waited < 400);
              check(reg_ack === 1'b1, $sformatf("no acknowledge for a write cut by a %s core reset at %0d ns", length, offset));
              @(posedge reg_clk);
              #1;
              reg_req = 1'b0;
            end
          join
          acknowledge = ack_rise;
          delay = acknowledge - fall;
          reg_read(A_CONTROL, value);

          // Sort by the acknowledge
          if (acknowledge < fall) begin
            count_before++;
            check(value == 0, $sformatf("write completed before a %s core reset at %0d ns survived it", length, offset));
          end else if (delay <= 3 * REG_PERIOD) begin
            count_within++;
            check(value == 0, $sformatf("write acknowledged %0.1f ns after a %s core reset fell at %0d ns took effect after the reset",
                                        delay, length, offset));
          end else if (acknowledge < rise) begin
            check(0, $sformatf("write acknowledged during a %s core reset, %0.1f ns after it fell at %0d ns", length, delay,
                             offset));
          end else begin
            count_after++;
            check(value == 1, $sformatf("write acknowledged %0.1f ns after a %s core reset fell at %0d ns was not carried out after it",
                                        delay, length, offset));
          end
          reg_expect(A_PARAM_K, 10, "PARAM_K kept over a core reset");
        end
      end
      $display("regs: writes cut by a core reset: %0d acknowledged before it, %0d within three cycles of it, %0d after it",
               count_before, count_within, count_after);
    end

    // A transfer waits while the core is in reset
    core_rst_n = 1'b0;
    latency_exempt = 1'b1;
    fork
      begin
        reg_read(A_CONTROL, value);
      end
      begin
        repeat (8) @(posedge reg_clk);
        check(reg_ack === 1'b0 && reg_req === 1'b1, "transfer waits during core reset");
        core_rst_n = 1'b1;
      end
    join
    latency_exempt = 1'b0;
    check(value == 0, "core reset cleared TABLES_VALID");

    // Access in the first cycle after each reset
    $display("regs: accesses right after reset");
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    reg_expect(A_ID, 32'h4543_0100, "ID right after reg reset");
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    reg_expect(A_STATUS, 0, "STATUS right after core reset");

    $display("regs: longest transfer %0d reg_clk cycles", max_latency);
    finish_test("tb_infra_regs");
  end

endmodule
