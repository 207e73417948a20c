// 512x64 SRAM wrapper
module sram_512x64 #(
  parameter GROUP = 0
) (
  input          clk,
  input          bist_clk,
  input          rst_n,
  input          scan_en,
  input          clk_en,

  // request from the decoder
  input          en,
  input          we,
  input  [8:0]   addr,
  input  [63:0]  wdata,
  input  [63:0]  bm,
  output [63:0]  rdata,

  // BIST
  input          bist_mode,
  input  [2:0]   bist_group,
  input          bist_clear,
  input  [14:0]  bist_op,
  input  [12:0]  bist_compare,
  output         bist_fail,
  output         bist_fail_on_func,
  output [8:0]   bist_fail_addr
);

  wire        bist_select = bist_mode & bist_group[GROUP];
  wire        gated_clk;
  wire [63:0] dout;

  // Open the clock for the decoder or for BIST
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en | bist_select),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wire        port_en;
  wire        port_men;
  wire        port_wen;
  wire        port_ren;
  wire [8:0]  port_addr;
  wire [63:0] port_din;
  wire [63:0] port_bm;
  wire        func_en;
  wire        func_we;
  wire [8:0]  func_addr;
  wire [63:0] func_wdata;
  wire [63:0] func_bm;

  bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_collar (
    .clk          (bist_clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .select       (bist_select),
    .clear        (bist_clear),
    .op           (bist_op),
    .compare      (bist_compare),
    .read_data    (rdata),
    .port_en      (port_en),
    .port_men     (port_men),
    .port_wen     (port_wen),
    .port_ren     (port_ren),
    .port_addr    (port_addr),
    .port_din     (port_din),
    .port_bm      (port_bm),
    .func_en      (func_en),
    .func_we      (func_we),
    .func_addr    (func_addr),
    .func_wdata   (func_wdata),
    .func_bm      (func_bm),
    .fail         (bist_fail),
    .fail_on_func (bist_fail_on_func),
    .fail_addr    (bist_fail_addr)
  );

  // Select the request source
  wire        request_en    = bist_select ? func_en    : en;
  wire        request_we    = bist_select ? func_we    : we;
  wire [8:0]  request_addr  = bist_select ? func_addr  : addr;
  wire [63:0] request_wdata = bist_select ? func_wdata : wdata;
  wire [63:0] request_bm    = bist_select ? func_bm    : bm;

  // Register the macro inputs
  reg         men_q;
  reg         we_q;
  reg  [8:0]  addr_q;
  reg  [63:0] din_q;
  reg  [63:0] bm_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      we_q   <= 1'b0;
      addr_q <= {9{1'b0}};
      din_q  <= {64{1'b0}};
      bm_q   <= {64{1'b0}};
    end else begin
      men_q  <= request_en;
      we_q   <= request_we;
      addr_q <= request_addr;
      din_q  <= request_wdata;
      bm_q   <= request_bm;
    end
  end

  // Capture the read data at the macro
  reg  [63:0] rdata_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= {64{1'b0}};
    end else begin
      rdata_q <= dout;
    end
  end

  assign rdata = rdata_q;

  // Copy BIST mode beside the macro, so that the BIST port's enables come from a flop near it and
  // not across the die from the controller
  reg mode_here;

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_here <= 1'b0;
    end else begin
      mode_here <= bist_mode;
    end
  end

  // Hold both enables off during scan shift, and the BIST port off outside BIST mode
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (gated_clk),
    .A_MEN       (men_q & ~scan_en),
    .A_WEN       (we_q),
    .A_REN       (~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (gated_clk),
    .A_BIST_EN   (port_en & mode_here),
    .A_BIST_MEN  (port_men & mode_here & ~scan_en),
    .A_BIST_WEN  (port_wen),
    .A_BIST_REN  (port_ren),
    .A_BIST_ADDR (port_addr),
    .A_BIST_DIN  (port_din),
    .A_BIST_BM   (port_bm)
  );

endmodule
