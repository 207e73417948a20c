// elmali-fec top level
module elmali_fec #(
  parameter ELIM_COLS = 40
) (
  // decoder clock and reset
  input         core_clk,
  input         core_rst_n,

  // symbol input
  input         in_valid,
  output        in_ready,
  input  [63:0] in_data,
  input  [15:0] in_id,
  input         in_first,
  input         in_last,

  // symbol output
  output        out_valid,
  input         out_ready,
  output [63:0] out_data,
  output        out_first,
  output        out_last,

  // register port
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  // TAP
  input         tap_tck,
  input         tap_trst_n,
  input         tap_tms,
  input         tap_tdi,
  output        tap_tdo,

  // scan, stitched at layout
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  localparam MACROS = 23;

  assign scan_out = 16'd0;

  // Test mode from the TAP
  wire tap_test_mode;
  wire test_mode;

  test_mode_cell u_test_mode (
    .mode_in  (tap_test_mode),
    .mode_out (test_mode)
  );

  // Synchronize the resets
  wire core_rst_sync_n;
  wire reg_rst_sync_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (reg_rst_sync_n)
  );

  // Register port and parameters
  wire [9:0]  param_k;
  wire [9:0]  param_s;
  wire [3:0]  param_h;
  wire [9:0]  param_l;
  wire [9:0]  param_lp;
  wire [15:0] param_j;
  wire        bridge_start;
  wire [11:0] bridge_addr;
  wire        bridge_we;
  wire [31:0] bridge_wdata;
  wire        bridge_done;
  wire [31:0] bridge_rdata;

  reg_file u_reg_file (
    .clk        (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .param_k    (param_k),
    .param_s    (param_s),
    .param_h    (param_h),
    .param_l    (param_l),
    .param_lp   (param_lp),
    .param_j    (param_j),
    .core_start (bridge_start),
    .core_addr  (bridge_addr),
    .core_we    (bridge_we),
    .core_wdata (bridge_wdata),
    .core_done  (bridge_done),
    .core_rdata (bridge_rdata)
  );

  // Cross to the core clock
  wire        regs_clk;
  wire        bus_request;
  wire        bus_valid;
  wire [11:0] bus_addr;
  wire        bus_we;
  wire [31:0] bus_wdata;
  wire [59:0] bus_params;
  wire        bus_rvalid;
  wire [31:0] bus_rdata;

  reg_bridge u_reg_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_sync_n),
    .start         (bridge_start),
    .addr          (bridge_addr),
    .we            (bridge_we),
    .wdata         (bridge_wdata),
    .params        ({param_j, param_lp, param_l, param_h, param_s, param_k}),
    .done          (bridge_done),
    .rdata         (bridge_rdata),
    .core_clk      (core_clk),
    .core_hold_clk (regs_clk),
    .core_rst_n    (core_rst_sync_n),
    .bus_request   (bus_request),
    .bus_valid     (bus_valid),
    .bus_addr      (bus_addr),
    .bus_we        (bus_we),
    .bus_wdata     (bus_wdata),
    .bus_params    (bus_params),
    .bus_rvalid    (bus_rvalid),
    .bus_rdata     (bus_rdata)
  );

  // Core registers
  wire               tables_valid;
  wire               set_waiting;
  wire [9:0]         set_k;
  wire [9:0]         set_s;
  wire [3:0]         set_h;
  wire [9:0]         set_l;
  wire [9:0]         set_lp;
  wire [15:0]        set_j;
  wire               set_take;
  wire               set_taken;
  wire               bist_lock;
  wire               block_pending;
  wire               block_busy;
  wire [3:0]         phase;
  wire               result_valid;
  wire [3:0]         result_code;
  wire [6:0]         result_inactive;
  wire [15:0]        result_dropped;
  wire [15:0]        result_received;
  wire [31:0]        result_cycles;
  wire               bist_start;
  wire               bist_mode;
  wire               bist_finished;
  wire [MACROS-1:0]  bist_fail;
  wire [MACROS-1:0]  bist_fail_on_func;
  wire [MACROS*9-1:0] bist_fail_addr;
  wire               bist_done;
  wire               bist_failed;
  wire               bist_refused;
  wire               tap_bist_request;
  wire               tap_bist_ack;
  wire [1:0]         table_en;
  wire [7:0]         table_addr;
  wire [31:0]        table_wdata;
  wire               table_clk_en;
  wire               regs_clk_en;

  core_regs #(
    .MACROS (MACROS)
  ) u_core_regs (
    .clk               (core_clk),
    .data_clk          (regs_clk),
    .rst_n             (core_rst_sync_n),
    .bus_request       (bus_request),
    .bus_valid         (bus_valid),
    .bus_addr          (bus_addr),
    .bus_we            (bus_we),
    .bus_wdata         (bus_wdata),
    .bus_params        (bus_params),
    .bus_rvalid        (bus_rvalid),
    .bus_rdata         (bus_rdata),
    .test_mode         (test_mode),
    .tap_bist_request  (tap_bist_request),
    .tap_bist_ack      (tap_bist_ack),
    .tables_valid      (tables_valid),
    .set_waiting       (set_waiting),
    .set_k             (set_k),
    .set_s             (set_s),
    .set_h             (set_h),
    .set_l             (set_l),
    .set_lp            (set_lp),
    .set_j             (set_j),
    .set_take          (set_take),
    .set_taken         (set_taken),
    .bist_lock         (bist_lock),
    .block_pending     (block_pending),
    .block_busy        (block_busy),
    .phase             (phase),
    .result_valid      (result_valid),
    .result_code       (result_code),
    .result_inactive   (result_inactive),
    .result_dropped    (result_dropped),
    .result_received   (result_received),
    .result_cycles     (result_cycles),
    .bist_start        (bist_start),
    .bist_busy         (bist_mode),
    .bist_finished     (bist_finished),
    .bist_fail         (bist_fail),
    .bist_fail_on_func (bist_fail_on_func),
    .bist_fail_addr    (bist_fail_addr),
    .bist_done         (bist_done),
    .bist_failed       (bist_failed),
    .bist_refused      (bist_refused),
    .table_en          (table_en),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_clk_en      (table_clk_en),
    .regs_clk_en       (regs_clk_en)
  );

  // Clock the core registers' data only while they can change
  clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      (regs_clk_en),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // TAP
  tap_ctrl #(
    .MACROS (MACROS)
  ) u_tap_ctrl (
    .tck            (tap_tck),
    .trst_n         (tap_trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .test_mode      (tap_test_mode),
    .bist_request   (tap_bist_request),
    .bist_ack       (tap_bist_ack),
    .bist_busy      (bist_mode),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // BIST controller and collar results, clocked while BIST holds the lock
  wire        bist_clk;
  wire [2:0]  bist_group;
  wire        bist_clear;
  wire [14:0] bist_op;
  wire [12:0] bist_compare;

  clock_gate u_bist_gate (
    .clk         (core_clk),
    .enable      (bist_lock),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  bist_ctrl u_bist_ctrl (
    .clk      (bist_clk),
    .rst_n    (core_rst_sync_n),
    .start    (bist_start),
    .busy     (bist_mode),
    .done     (bist_finished),
    .group_on (bist_group),
    .clear    (bist_clear),
    .op       (bist_op),
    .compare  (bist_compare)
  );

  // Decoder core
  wire         pay_clk_en;
  wire [7:0]   pay_en;
  wire [7:0]   pay_we;
  wire [71:0]  pay_addr;
  wire [511:0] pay_wdata;
  wire [511:0] pay_bm;
  wire [511:0] pay_rdata;
  wire         lst_clk_en;
  wire [3:0]   lst_en;
  wire [3:0]   lst_we;
  wire [35:0]  lst_addr;
  wire [255:0] lst_wdata;
  wire [255:0] lst_bm;
  wire [255:0] lst_rdata;
  wire         log_clk_en;
  wire [1:0]   log_en;
  wire [1:0]   log_we;
  wire [17:0]  log_addr;
  wire [127:0] log_wdata;
  wire [127:0] log_bm;
  wire [127:0] log_rdata;
  wire         deg_clk_en;
  wire [3:0]   deg_en;
  wire [3:0]   deg_we;
  wire [31:0]  deg_addr;
  wire [127:0] deg_wdata;
  wire [127:0] deg_bm;
  wire [127:0] deg_rdata;
  wire         col_clk_en;
  wire [1:0]   col_en;
  wire [1:0]   col_we;
  wire [15:0]  col_addr;
  wire [63:0]  col_wdata;
  wire [63:0]  col_bm;
  wire [63:0]  col_rdata;
  wire         rip_clk_en;
  wire [0:0]   rip_en;
  wire [0:0]   rip_we;
  wire [7:0]   rip_addr;
  wire [31:0]  rip_wdata;
  wire [31:0]  rip_bm;
  wire [31:0]  rip_rdata;
  wire         tup_clk_en;
  wire [1:0]   tup_en;
  wire [15:0]  tup_addr;
  wire [63:0]  tup_rdata;

  fec_core #(
    .ELIM_COLS (ELIM_COLS)
  ) u_fec_core (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_id           (in_id),
    .in_first        (in_first),
    .in_last         (in_last),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_first       (out_first),
    .out_last        (out_last),
    .tables_valid    (tables_valid),
    .set_waiting     (set_waiting),
    .set_k           (set_k),
    .set_s           (set_s),
    .set_h           (set_h),
    .set_l           (set_l),
    .set_lp          (set_lp),
    .set_j           (set_j),
    .set_take        (set_take),
    .set_taken       (set_taken),
    .bist_lock       (bist_lock),
    .block_pending   (block_pending),
    .block_busy      (block_busy),
    .phase           (phase),
    .result_valid    (result_valid),
    .result_code     (result_code),
    .result_inactive (result_inactive),
    .result_dropped  (result_dropped),
    .result_received (result_received),
    .result_cycles   (result_cycles),
    .pay_clk_en      (pay_clk_en),
    .pay_en          (pay_en),
    .pay_we          (pay_we),
    .pay_addr        (pay_addr),
    .pay_wdata       (pay_wdata),
    .pay_bm          (pay_bm),
    .pay_rdata       (pay_rdata),
    .lst_clk_en      (lst_clk_en),
    .lst_en          (lst_en),
    .lst_we          (lst_we),
    .lst_addr        (lst_addr),
    .lst_wdata       (lst_wdata),
    .lst_bm          (lst_bm),
    .lst_rdata       (lst_rdata),
    .log_clk_en      (log_clk_en),
    .log_en          (log_en),
    .log_we          (log_we),
    .log_addr        (log_addr),
    .log_wdata       (log_wdata),
    .log_bm          (log_bm),
    .log_rdata       (log_rdata),
    .deg_clk_en      (deg_clk_en),
    .deg_en          (deg_en),
    .deg_we          (deg_we),
    .deg_addr        (deg_addr),
    .deg_wdata       (deg_wdata),
    .deg_bm          (deg_bm),
    .deg_rdata       (deg_rdata),
    .col_clk_en      (col_clk_en),
    .col_en          (col_en),
    .col_we          (col_we),
    .col_addr        (col_addr),
    .col_wdata       (col_wdata),
    .col_bm          (col_bm),
    .col_rdata       (col_rdata),
    .rip_clk_en      (rip_clk_en),
    .rip_en          (rip_en),
    .rip_we          (rip_we),
    .rip_addr        (rip_addr),
    .rip_wdata       (rip_wdata),
    .rip_bm          (rip_bm),
    .rip_rdata       (rip_rdata),
    .tup_clk_en      (tup_clk_en),
    .tup_en          (tup_en),
    .tup_addr        (tup_addr),
    .tup_rdata       (tup_rdata)
  );

  // Memories; each wrapper holds its clock gate, input and capture flops and BIST collar

  // PAY0, macro 0
  sram_512x64 #(
    .GROUP (0)
  ) u_pay0 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[0]),
    .we                (pay_we[0]),
    .addr              (pay_addr[0 +: 9]),
    .wdata             (pay_wdata[0 +: 64]),
    .bm                (pay_bm[0 +: 64]),
    .rdata             (pay_rdata[0 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[0]),
    .bist_fail_on_func (bist_fail_on_func[0]),
    .bist_fail_addr    (bist_fail_addr[0 +: 9])
  );

  // PAY1, macro 1
  sram_512x64 #(
    .GROUP (0)
  ) u_pay1 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[1]),
    .we                (pay_we[1]),
    .addr              (pay_addr[9 +: 9]),
    .wdata             (pay_wdata[64 +: 64]),
    .bm                (pay_bm[64 +: 64]),
    .rdata             (pay_rdata[64 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[1]),
    .bist_fail_on_func (bist_fail_on_func[1]),
    .bist_fail_addr    (bist_fail_addr[9 +: 9])
  );

  // PAY2, macro 2
  sram_512x64 #(
    .GROUP (0)
  ) u_pay2 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[2]),
    .we                (pay_we[2]),
    .addr              (pay_addr[18 +: 9]),
    .wdata             (pay_wdata[128 +: 64]),
    .bm                (pay_bm[128 +: 64]),
    .rdata             (pay_rdata[128 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[2]),
    .bist_fail_on_func (bist_fail_on_func[2]),
    .bist_fail_addr    (bist_fail_addr[18 +: 9])
  );

  // PAY3, macro 3
  sram_512x64 #(
    .GROUP (1)
  ) u_pay3 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[3]),
    .we                (pay_we[3]),
    .addr              (pay_addr[27 +: 9]),
    .wdata             (pay_wdata[192 +: 64]),
    .bm                (pay_bm[192 +: 64]),
    .rdata             (pay_rdata[192 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[3]),
    .bist_fail_on_func (bist_fail_on_func[3]),
    .bist_fail_addr    (bist_fail_addr[27 +: 9])
  );

  // PAY4, macro 4
  sram_512x64 #(
    .GROUP (1)
  ) u_pay4 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[4]),
    .we                (pay_we[4]),
    .addr              (pay_addr[36 +: 9]),
    .wdata             (pay_wdata[256 +: 64]),
    .bm                (pay_bm[256 +: 64]),
    .rdata             (pay_rdata[256 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[4]),
    .bist_fail_on_func (bist_fail_on_func[4]),
    .bist_fail_addr    (bist_fail_addr[36 +: 9])
  );

  // PAY5, macro 5
  sram_512x64 #(
    .GROUP (1)
  ) u_pay5 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[5]),
    .we                (pay_we[5]),
    .addr              (pay_addr[45 +: 9]),
    .wdata             (pay_wdata[320 +: 64]),
    .bm                (pay_bm[320 +: 64]),
    .rdata             (pay_rdata[320 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[5]),
    .bist_fail_on_func (bist_fail_on_func[5]),
    .bist_fail_addr    (bist_fail_addr[45 +: 9])
  );

  // PAY6, macro 6
  sram_512x64 #(
    .GROUP (2)
  ) u_pay6 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[6]),
    .we                (pay_we[6]),
    .addr              (pay_addr[54 +: 9]),
    .wdata             (pay_wdata[384 +: 64]),
    .bm                (pay_bm[384 +: 64]),
    .rdata             (pay_rdata[384 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[6]),
    .bist_fail_on_func (bist_fail_on_func[6]),
    .bist_fail_addr    (bist_fail_addr[54 +: 9])
  );

  // PAY7, macro 7
  sram_512x64 #(
    .GROUP (2)
  ) u_pay7 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (pay_clk_en),
    .en                (pay_en[7]),
    .we                (pay_we[7]),
    .addr              (pay_addr[63 +: 9]),
    .wdata             (pay_wdata[448 +: 64]),
    .bm                (pay_bm[448 +: 64]),
    .rdata             (pay_rdata[448 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[7]),
    .bist_fail_on_func (bist_fail_on_func[7]),
    .bist_fail_addr    (bist_fail_addr[63 +: 9])
  );

  // LST0, macro 8
  sram_512x64 #(
    .GROUP (0)
  ) u_lst0 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (lst_clk_en),
    .en                (lst_en[0]),
    .we                (lst_we[0]),
    .addr              (lst_addr[0 +: 9]),
    .wdata             (lst_wdata[0 +: 64]),
    .bm                (lst_bm[0 +: 64]),
    .rdata             (lst_rdata[0 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[8]),
    .bist_fail_on_func (bist_fail_on_func[8]),
    .bist_fail_addr    (bist_fail_addr[72 +: 9])
  );

  // LST1, macro 9
  sram_512x64 #(
    .GROUP (0)
  ) u_lst1 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (lst_clk_en),
    .en                (lst_en[1]),
    .we                (lst_we[1]),
    .addr              (lst_addr[9 +: 9]),
    .wdata             (lst_wdata[64 +: 64]),
    .bm                (lst_bm[64 +: 64]),
    .rdata             (lst_rdata[64 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[9]),
    .bist_fail_on_func (bist_fail_on_func[9]),
    .bist_fail_addr    (bist_fail_addr[81 +: 9])
  );

  // LST2, macro 10
  sram_512x64 #(
    .GROUP (1)
  ) u_lst2 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (lst_clk_en),
    .en                (lst_en[2]),
    .we                (lst_we[2]),
    .addr              (lst_addr[18 +: 9]),
    .wdata             (lst_wdata[128 +: 64]),
    .bm                (lst_bm[128 +: 64]),
    .rdata             (lst_rdata[128 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[10]),
    .bist_fail_on_func (bist_fail_on_func[10]),
    .bist_fail_addr    (bist_fail_addr[90 +: 9])
  );

  // LST3, macro 11
  sram_512x64 #(
    .GROUP (1)
  ) u_lst3 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (lst_clk_en),
    .en                (lst_en[3]),
    .we                (lst_we[3]),
    .addr              (lst_addr[27 +: 9]),
    .wdata             (lst_wdata[192 +: 64]),
    .bm                (lst_bm[192 +: 64]),
    .rdata             (lst_rdata[192 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[11]),
    .bist_fail_on_func (bist_fail_on_func[11]),
    .bist_fail_addr    (bist_fail_addr[99 +: 9])
  );

  // LOG0, macro 12
  sram_512x64 #(
    .GROUP (2)
  ) u_log0 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (log_clk_en),
    .en                (log_en[0]),
    .we                (log_we[0]),
    .addr              (log_addr[0 +: 9]),
    .wdata             (log_wdata[0 +: 64]),
    .bm                (log_bm[0 +: 64]),
    .rdata             (log_rdata[0 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[12]),
    .bist_fail_on_func (bist_fail_on_func[12]),
    .bist_fail_addr    (bist_fail_addr[108 +: 9])
  );

  // LOG1, macro 13
  sram_512x64 #(
    .GROUP (2)
  ) u_log1 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (log_clk_en),
    .en                (log_en[1]),
    .we                (log_we[1]),
    .addr              (log_addr[9 +: 9]),
    .wdata             (log_wdata[64 +: 64]),
    .bm                (log_bm[64 +: 64]),
    .rdata             (log_rdata[64 +: 64]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[13]),
    .bist_fail_on_func (bist_fail_on_func[13]),
    .bist_fail_addr    (bist_fail_addr[117 +: 9])
  );

  // DEG0, macro 14
  sram_256x32 #(
    .GROUP (0)
  ) u_deg0 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (deg_clk_en),
    .en                (deg_en[0]),
    .we                (deg_we[0]),
    .addr              (deg_addr[0 +: 8]),
    .wdata             (deg_wdata[0 +: 32]),
    .bm                (deg_bm[0 +: 32]),
    .rdata             (deg_rdata[0 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[14]),
    .bist_fail_on_func (bist_fail_on_func[14]),
    .bist_fail_addr    (bist_fail_addr[126 +: 9])
  );

  // DEG1, macro 15
  sram_256x32 #(
    .GROUP (0)
  ) u_deg1 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (deg_clk_en),
    .en                (deg_en[1]),
    .we                (deg_we[1]),
    .addr              (deg_addr[8 +: 8]),
    .wdata             (deg_wdata[32 +: 32]),
    .bm                (deg_bm[32 +: 32]),
    .rdata             (deg_rdata[32 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[15]),
    .bist_fail_on_func (bist_fail_on_func[15]),
    .bist_fail_addr    (bist_fail_addr[135 +: 9])
  );

  // DEG2, macro 16
  sram_256x32 #(
    .GROUP (1)
  ) u_deg2 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (deg_clk_en),
    .en                (deg_en[2]),
    .we                (deg_we[2]),
    .addr              (deg_addr[16 +: 8]),
    .wdata             (deg_wdata[64 +: 32]),
    .bm                (deg_bm[64 +: 32]),
    .rdata             (deg_rdata[64 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[16]),
    .bist_fail_on_func (bist_fail_on_func[16]),
    .bist_fail_addr    (bist_fail_addr[144 +: 9])
  );

  // DEG3, macro 17
  sram_256x32 #(
    .GROUP (1)
  ) u_deg3 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (deg_clk_en),
    .en                (deg_en[3]),
    .we                (deg_we[3]),
    .addr              (deg_addr[24 +: 8]),
    .wdata             (deg_wdata[96 +: 32]),
    .bm                (deg_bm[96 +: 32]),
    .rdata             (deg_rdata[96 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[17]),
    .bist_fail_on_func (bist_fail_on_func[17]),
    .bist_fail_addr    (bist_fail_addr[153 +: 9])
  );

  // COL0, macro 18
  sram_256x32 #(
    .GROUP (2)
  ) u_col0 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (col_clk_en),
    .en                (col_en[0]),
    .we                (col_we[0]),
    .addr              (col_addr[0 +: 8]),
    .wdata             (col_wdata[0 +: 32]),
    .bm                (col_bm[0 +: 32]),
    .rdata             (col_rdata[0 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[18]),
    .bist_fail_on_func (bist_fail_on_func[18]),
    .bist_fail_addr    (bist_fail_addr[162 +: 9])
  );

  // COL1, macro 19
  sram_256x32 #(
    .GROUP (2)
  ) u_col1 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (col_clk_en),
    .en                (col_en[1]),
    .we                (col_we[1]),
    .addr              (col_addr[8 +: 8]),
    .wdata             (col_wdata[32 +: 32]),
    .bm                (col_bm[32 +: 32]),
    .rdata             (col_rdata[32 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[19]),
    .bist_fail_on_func (bist_fail_on_func[19]),
    .bist_fail_addr    (bist_fail_addr[171 +: 9])
  );

  // RIP, macro 20
  sram_256x32 #(
    .GROUP (0)
  ) u_rip (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (rip_clk_en),
    .en                (rip_en[0]),
    .we                (rip_we[0]),
    .addr              (rip_addr[0 +: 8]),
    .wdata             (rip_wdata[0 +: 32]),
    .bm                (rip_bm[0 +: 32]),
    .rdata             (rip_rdata[0 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[20]),
    .bist_fail_on_func (bist_fail_on_func[20]),
    .bist_fail_addr    (bist_fail_addr[180 +: 9])
  );

  // TUP0, macro 21
  sram_256x32 #(
    .GROUP (1)
  ) u_tup0 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (tup_clk_en | table_clk_en),
    .en                (tup_en[0] | table_en[0]),
    .we                (table_en[0]),
    .addr              (tup_addr[0 +: 8] | table_addr),
    .wdata             (table_wdata),
    .bm                ({32{1'b1}}),
    .rdata             (tup_rdata[0 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[21]),
    .bist_fail_on_func (bist_fail_on_func[21]),
    .bist_fail_addr    (bist_fail_addr[189 +: 9])
  );

  // TUP1, macro 22
  sram_256x32 #(
    .GROUP (2)
  ) u_tup1 (
    .clk               (core_clk),
    .bist_clk          (bist_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .clk_en            (tup_clk_en | table_clk_en),
    .en                (tup_en[1] | table_en[1]),
    .we                (table_en[1]),
    .addr              (tup_addr[8 +: 8] | table_addr),
    .wdata             (table_wdata),
    .bm                ({32{1'b1}}),
    .rdata             (tup_rdata[32 +: 32]),
    .bist_mode         (bist_mode),
    .bist_group        (bist_group),
    .bist_clear        (bist_clear),
    .bist_op           (bist_op),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail[22]),
    .bist_fail_on_func (bist_fail_on_func[22]),
    .bist_fail_addr    (bist_fail_addr[198 +: 9])
  );

endmodule
