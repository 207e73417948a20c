// Decoder core stand-in for infrastructure tests
module fec_core #(
  parameter ELIM_COLS = 64
) (
  input          core_clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  output reg     in_ready,
  input  [63:0]  in_data,
  input  [15:0]  in_id,
  input          in_first,
  input          in_last,
  output         out_valid,
  input          out_ready,
  output [63:0]  out_data,
  output         out_first,
  output         out_last,
  input          tables_valid,
  input          set_waiting,
  input  [9:0]   set_k,
  input  [9:0]   set_s,
  input  [3:0]   set_h,
  input  [9:0]   set_l,
  input  [9:0]   set_lp,
  input  [15:0]  set_j,
  output         set_take,
  output reg     set_taken,
  input          bist_lock,
  output         block_pending,
  output reg     block_busy,
  output [3:0]   phase,
  output reg     result_valid,
  output [3:0]   result_code,
  output [6:0]   result_inactive,
  output [15:0]  result_dropped,
  output [15:0]  result_received,
  output [31:0]  result_cycles,
  output         pay_clk_en,
  output [7:0]   pay_en,
  output [7:0]   pay_we,
  output [71:0]  pay_addr,
  output [511:0] pay_wdata,
  output [511:0] pay_bm,
  input  [511:0] pay_rdata,
  output         lst_clk_en,
  output [3:0]   lst_en,
  output [3:0]   lst_we,
  output [35:0]  lst_addr,
  output [255:0] lst_wdata,
  output [255:0] lst_bm,
  input  [255:0] lst_rdata,
  output         log_clk_en,
  output [1:0]   log_en,
  output [1:0]   log_we,
  output [17:0]  log_addr,
  output [127:0] log_wdata,
  output [127:0] log_bm,
  input  [127:0] log_rdata,
  output         deg_clk_en,
  output [3:0]   deg_en,
  output [3:0]   deg_we,
  output [31:0]  deg_addr,
  output [127:0] deg_wdata,
  output [127:0] deg_bm,
  input  [127:0] deg_rdata,
  output         col_clk_en,
  output [1:0]   col_en,
  output [1:0]   col_we,
  output [15:0]  col_addr,
  output [63:0]  col_wdata,
  output [63:0]  col_bm,
  input  [63:0]  col_rdata,
  output         rip_clk_en,
  output [0:0]   rip_en,
  output [0:0]   rip_we,
  output [7:0]   rip_addr,
  output [31:0]  rip_wdata,
  output [31:0]  rip_bm,
  input  [31:0]  rip_rdata,
  output         tup_clk_en,
  output [1:0]   tup_en,
  output [15:0]  tup_addr,
  input  [63:0]  tup_rdata
);

  // Memory bundles idle
  assign {pay_clk_en, pay_en, pay_we, pay_addr, pay_wdata, pay_bm} = '0;
  assign {lst_clk_en, lst_en, lst_we, lst_addr, lst_wdata, lst_bm} = '0;
  assign {log_clk_en, log_en, log_we, log_addr, log_wdata, log_bm} = '0;
  assign {deg_clk_en, deg_en, deg_we, deg_addr, deg_wdata, deg_bm} = '0;
  assign {col_clk_en, col_en, col_we, col_addr, col_wdata, col_bm} = '0;
  assign {rip_clk_en, rip_en, rip_we, rip_addr, rip_wdata, rip_bm} = '0;
  assign {tup_clk_en, tup_en, tup_addr} = '0;
  assign {out_valid, out_data, out_first, out_last} = '0;

  // Block: intake until in_last, then a fixed decode time. Like the decoder, a first beat taken in the cycle that
  // bist_lock rises still starts its block and shows as block_pending, so that the BIST start is refused.
  reg        intake;
  reg [15:0] beats;
  reg [7:0]  countdown;
  reg [31:0] cycles;
  reg [9:0]  block_k;

  wire accept = in_valid & in_ready;

  assign block_pending = accept & in_first & ~block_busy;
  assign set_take      = accept & in_first & ~block_busy;

  assign phase           = intake ? 4'd1 : (block_busy ? 4'd7 : 4'd0);
  assign result_code     = 4'd1;
  assign result_inactive = 7'd5;
  assign result_dropped  = 16'd2;
  assign result_received = beats >> 2;
  assign result_cycles   = cycles;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready     <= 1'b0;
      intake       <= 1'b0;
      block_busy   <= 1'b0;
      set_taken    <= 1'b0;
      result_valid <= 1'b0;
      beats        <= 16'd0;
      countdown    <= 8'd0;
      cycles       <= 32'd0;
      block_k      <= 10'd0;
    end else begin
      set_taken    <= 1'b0;
      result_valid <= 1'b0;
      in_ready     <= tables_valid & ~bist_lock & (block_busy ? intake : set_waiting);
      if (block_busy) begin
        cycles <= cycles + 32'd1;
      end
      if (accept & ~block_busy & in_first) begin
        block_busy <= 1'b1;
        intake     <= 1'b1;
        set_taken  <= 1'b1;
        block_k    <= set_k;
        beats      <= 16'd1;
        cycles     <= 32'd1;
        in_ready   <= 1'b0;
      end else if (accept & intake) begin
        beats <= beats + 16'd1;
        if (in_last) begin
          intake    <= 1'b0;
          countdown <= 8'd250;
          in_ready  <= 1'b0;
        end
      end
      if (block_busy & ~intake & (countdown != 8'd0)) begin
        countdown <= countdown - 8'd1;
        if (countdown == 8'd1) begin
          block_busy   <= 1'b0;
          result_valid <= 1'b1;
        end
      end
    end
  end

endmodule
