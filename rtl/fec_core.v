// Decoder core
module fec_core #(
  parameter ELIM_COLS = 40
) (
  input                 core_clk,
  input                 rst_n,
  input                 scan_en,

  // symbol input
  input                 in_valid,
  output                in_ready,
  input  [63:0]         in_data,
  input  [15:0]         in_id,
  input                 in_first,
  input                 in_last,

  // symbol output
  output                out_valid,
  input                 out_ready,
  output [63:0]         out_data,
  output                out_first,
  output                out_last,

  // control from the core registers
  input                 tables_valid,
  input                 set_waiting,
  input  [9:0]          set_k,
  input  [9:0]          set_s,
  input  [3:0]          set_h,
  input  [9:0]          set_l,
  input  [9:0]          set_lp,
  input  [15:0]         set_j,
  output                set_take,
  output                set_taken,
  input                 bist_lock,
  output                block_pending,
  output reg            block_busy,
  output reg [3:0]      phase,
  output reg            result_valid,
  output reg [3:0]      result_code,
  output reg [6:0]      result_inactive,
  output reg [15:0]     result_dropped,
  output reg [15:0]     result_received,
  output reg [31:0]     result_cycles,

  // payload memory
  output reg            pay_clk_en,
  output [7:0]          pay_en,
  output [7:0]          pay_we,
  output [8*9-1:0]      pay_addr,
  output [8*64-1:0]     pay_wdata,
  output [8*64-1:0]     pay_bm,
  input  [8*64-1:0]     pay_rdata,

  // list memory
  output reg            lst_clk_en,
  output [3:0]          lst_en,
  output [3:0]          lst_we,
  output [4*9-1:0]      lst_addr,
  output [4*64-1:0]     lst_wdata,
  output [4*64-1:0]     lst_bm,
  input  [4*64-1:0]     lst_rdata,

  // peel-order log
  output reg            log_clk_en,
  output [1:0]          log_en,
  output [1:0]          log_we,
  output [2*9-1:0]      log_addr,
  output [2*64-1:0]     log_wdata,
  output [2*64-1:0]     log_bm,
  input  [2*64-1:0]     log_rdata,

  // row state
  output reg            deg_clk_en,
  output [3:0]          deg_en,
  output [3:0]          deg_we,
  output [4*8-1:0]      deg_addr,
  output [4*32-1:0]     deg_wdata,
  output [4*32-1:0]     deg_bm,
  input  [4*32-1:0]     deg_rdata,

  // column state
  output reg            col_clk_en,
  output [1:0]          col_en,
  output [1:0]          col_we,
  output [2*8-1:0]      col_addr,
  output [2*32-1:0]     col_wdata,
  output [2*32-1:0]     col_bm,
  input  [2*32-1:0]     col_rdata,

  // ripple memory
  output reg            rip_clk_en,
  output [0:0]          rip_en,
  output [0:0]          rip_we,
  output [7:0]          rip_addr,
  output [31:0]         rip_wdata,
  output [31:0]         rip_bm,
  input  [31:0]         rip_rdata,

  // tuple tables, read only here
  output reg            tup_clk_en,
  output [1:0]          tup_en,
  output [15:0]         tup_addr,
  input  [63:0]         tup_rdata
);

  localparam ELIM_ROWS = ELIM_COLS + 16;

  // phase codes
  localparam [3:0] PHASE_IDLE        = 4'd0;
  localparam [3:0] PHASE_INTAKE      = 4'd1;
  localparam [3:0] PHASE_CONSTRAINTS = 4'd2;
  localparam [3:0] PHASE_LISTS       = 4'd3;
  localparam [3:0] PHASE_PEELING     = 4'd4;
  localparam [3:0] PHASE_FORWARD     = 4'd5;
  localparam [3:0] PHASE_ASSEMBLY    = 4'd6;
  localparam [3:0] PHASE_ELIMINATION = 4'd7;
  localparam [3:0] PHASE_BACKSUB     = 4'd8;
  localparam [3:0] PHASE_OUTPUT      = 4'd9;

  // result codes
  localparam [3:0] RESULT_DECODED           = 4'd1;
  localparam [3:0] RESULT_TOO_MANY_INACTIVE = 4'd2;
  localparam [3:0] RESULT_RANK_DEFICIENT    = 4'd3;

  // memory groups in enable masks
  localparam PAY = 0;
  localparam LST = 1;
  localparam LOG = 2;
  localparam DEG = 3;
  localparam COL = 4;
  localparam RIP = 5;
  localparam TUP = 6;

  // Unit clocks
  reg  intake_clk_en;
  reg  peel_clk_en;
  reg  array_clk_en;
  reg  payload_clk_en;
  reg  output_clk_en;
  wire intake_clk;
  wire intake_beats_pending;
  wire peel_clk;
  wire array_clk;
  wire payload_clk;
  wire output_clk;

  clock_gate u_intake_gate (
    .clk         (core_clk),
    .enable      (intake_clk_en),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  clock_gate u_peel_gate (
    .clk         (core_clk),
    .enable      (peel_clk_en),
    .test_enable (scan_en),
    .gated_clk   (peel_clk)
  );

  clock_gate u_array_gate (
    .clk         (core_clk),
    .enable      (array_clk_en),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  clock_gate u_payload_gate (
    .clk         (core_clk),
    .enable      (payload_clk_en),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_clk_en),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Intake and the shared tuple generator
  wire [9:0]   ctx_k;
  wire [9:0]   ctx_s;
  wire [3:0]   ctx_h;
  wire [3:0]   ctx_hp;
  wire [9:0]   ctx_l;
  wire [9:0]   ctx_lp;
  wire [15:0]  ctx_a;
  wire [15:0]  ctx_b;
  wire         intake_constraints;
  wire         intake_done;
  wire [15:0]  received_count;
  wire [15:0]  dropped_count;
  wire [13:0]  list_end;
  wire [13:0]  ldpc_list_start;

  wire         intake_tuple_start;
  wire [15:0]  intake_tuple_esi;
  wire         intake_nb_ready;
  wire         output_tuple_start;
  wire [15:0]  output_tuple_esi;
  wire         output_nb_ready;
  wire         tuple_start_ready;
  wire         nb_valid;
  wire [9:0]   nb_column;
  wire         nb_first;
  wire         nb_last;
  wire [5:0]   nb_degree;
  wire         tuple_tup_en;
  wire         start_tables_valid;

  // Hand the tuple generator to the output unit in the output phase
  wire output_owns_tuples = (phase == PHASE_OUTPUT);

  wire [7:0]   intake_pay_en;
  wire [7:0]   intake_pay_we;
  wire [71:0]  intake_pay_addr;
  wire [511:0] intake_pay_wdata;
  wire [511:0] intake_pay_bm;
  wire [3:0]   intake_lst_en;
  wire [3:0]   intake_lst_we;
  wire [35:0]  intake_lst_addr;
  wire [255:0] intake_lst_wdata;
  wire [255:0] intake_lst_bm;
  wire [1:0]   intake_log_en;
  wire [1:0]   intake_log_we;
  wire [17:0]  intake_log_addr;
  wire [127:0] intake_log_wdata;
  wire [127:0] intake_log_bm;
  wire [3:0]   intake_deg_en;
  wire [3:0]   intake_deg_we;
  wire [31:0]  intake_deg_addr;
  wire [127:0] intake_deg_wdata;
  wire [127:0] intake_deg_bm;

  intake u_intake (
    .clk             (intake_clk),
    .listen_clk      (core_clk),
    .clock_on        (intake_clk_en),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beats_pending   (intake_beats_pending),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_id           (in_id),
    .in_first        (in_first),
    .in_last         (in_last),
    .tables_valid    (start_tables_valid),
    .set_waiting     (set_waiting),
    .bist_lock       (bist_lock),
    .block_in_flight (block_busy),
    .set_k           (set_k),
    .set_s           (set_s),
    .set_h           (set_h),
    .set_l           (set_l),
    .set_lp          (set_lp),
    .set_j           (set_j),
    .set_take        (set_take),
    .set_taken       (set_taken),
    .ctx_k           (ctx_k),
    .ctx_s           (ctx_s),
    .ctx_h           (ctx_h),
    .ctx_hp          (ctx_hp),
    .ctx_l           (ctx_l),
    .ctx_lp          (ctx_lp),
    .ctx_a           (ctx_a),
    .ctx_b           (ctx_b),
    .ldpc_active     (intake_constraints),
    .done            (intake_done),
    .received_count  (received_count),
    .dropped_count   (dropped_count),
    .list_end        (list_end),
    .ldpc_list_start (ldpc_list_start),
    .tg_start        (intake_tuple_start),
    .tg_esi          (intake_tuple_esi),
    .tg_start_ready  (tuple_start_ready),
    .tg_nb_valid     (nb_valid & ~output_owns_tuples),
    .tg_nb_ready     (intake_nb_ready),
    .tg_nb_column    (nb_column),
    .tg_nb_first     (nb_first),
    .tg_nb_last      (nb_last),
    .tg_nb_degree    (nb_degree),
    .pay_en          (intake_pay_en),
    .pay_we          (intake_pay_we),
    .pay_addr        (intake_pay_addr),
    .pay_wdata       (intake_pay_wdata),
    .pay_bm          (intake_pay_bm),
    .lst_en          (intake_lst_en),
    .lst_we          (intake_lst_we),
    .lst_addr        (intake_lst_addr),
    .lst_wdata       (intake_lst_wdata),
    .lst_bm          (intake_lst_bm),
    .log_en          (intake_log_en),
    .log_we          (intake_log_we),
    .log_addr        (intake_log_addr),
    .log_wdata       (intake_log_wdata),
    .log_bm          (intake_log_bm),
    .log_rdata       (log_rdata),
    .deg_en          (intake_deg_en),
    .deg_we          (intake_deg_we),
    .deg_addr        (intake_deg_addr),
    .deg_wdata       (intake_deg_wdata),
    .deg_bm          (intake_deg_bm)
  );


  tuple_gen u_tuple_gen (
    .clk         (intake_clk),
    .rst_n       (rst_n),
    .ctx_l       (ctx_l),
    .ctx_lp      (ctx_lp),
    .ctx_a       (ctx_a),
    .ctx_b       (ctx_b),
    .start       (output_owns_tuples ? output_tuple_start : intake_tuple_start),
    .esi         (output_owns_tuples ? output_tuple_esi : intake_tuple_esi),
    .start_ready (tuple_start_ready),
    .tup_en      (tuple_tup_en),
    .tup_addr    (tup_addr),
    .tup_rdata   (tup_rdata),
    .nb_valid    (nb_valid),
    .nb_ready    (output_owns_tuples ? output_nb_ready : intake_nb_ready),
    .nb_column   (nb_column),
    .nb_first    (nb_first),
    .nb_last     (nb_last),
    .nb_degree   (nb_degree)
  );

  // One table request reads both banks
  assign tup_en = {2{tuple_tup_en}};

  // Column lists and peeling
  reg          peel_start;
  wire         peel_lists_done;
  wire         peel_done;
  wire         peel_failed;
  wire [9:0]   peel_count;
  wire [6:0]   inactive_count;

  wire [3:0]   peel_lst_en;
  wire [3:0]   peel_lst_we;
  wire [35:0]  peel_lst_addr;
  wire [255:0] peel_lst_wdata;
  wire [255:0] peel_lst_bm;
  wire [1:0]   peel_log_en;
  wire [1:0]   peel_log_we;
  wire [17:0]  peel_log_addr;
  wire [127:0] peel_log_wdata;
  wire [127:0] peel_log_bm;
  wire [3:0]   peel_deg_en;
  wire [3:0]   peel_deg_we;
  wire [31:0]  peel_deg_addr;
  wire [127:0] peel_deg_wdata;
  wire [127:0] peel_deg_bm;
  wire [1:0]   peel_col_en;
  wire [1:0]   peel_col_we;
  wire [15:0]  peel_col_addr;
  wire [63:0]  peel_col_wdata;
  wire [63:0]  peel_col_bm;
  wire         peel_rip_en;
  wire         peel_rip_we;
  wire [7:0]   peel_rip_addr;
  wire [31:0]  peel_rip_wdata;
  wire [31:0]  peel_rip_bm;

  peel_engine #(
    .ELIM_COLS (ELIM_COLS)
  ) u_peel_engine (
    .clk             (peel_clk),
    .rst_n           (rst_n),
    .start           (peel_start),
    .ctx_k           (ctx_k),
    .ctx_s           (ctx_s),
    .ctx_l           (ctx_l),
    .received_count  (received_count[9:0]),
    .ldpc_list_start (ldpc_list_start),
    .list_end        (list_end),
    .lists_done      (peel_lists_done),
    .done            (peel_done),
    .failed          (peel_failed),
    .peel_count      (peel_count),
    .inactive_count  (inactive_count),
    .lst_en          (peel_lst_en),
    .lst_we          (peel_lst_we),
    .lst_addr        (peel_lst_addr),
    .lst_wdata       (peel_lst_wdata),
    .lst_bm          (peel_lst_bm),
    .lst_rdata       (lst_rdata),
    .log_en          (peel_log_en),
    .log_we          (peel_log_we),
    .log_addr        (peel_log_addr),
    .log_wdata       (peel_log_wdata),
    .log_bm          (peel_log_bm),
    .log_rdata       (log_rdata),
    .deg_en          (peel_deg_en),
    .deg_we          (peel_deg_we),
    .deg_addr        (peel_deg_addr),
    .deg_wdata       (peel_deg_wdata),
    .deg_bm          (peel_deg_bm),
    .deg_rdata       (deg_rdata),
    .col_en          (peel_col_en),
    .col_we          (peel_col_we),
    .col_addr        (peel_col_addr),
    .col_wdata       (peel_col_wdata),
    .col_bm          (peel_col_bm),
    .col_rdata       (col_rdata),
    .rip_en          (peel_rip_en),
    .rip_we          (peel_rip_we),
    .rip_addr        (peel_rip_addr),
    .rip_wdata       (peel_rip_wdata),
    .rip_bm          (peel_rip_bm),
    .rip_rdata       (rip_rdata)
  );

  // Elimination array and payload engine
  reg                  forward_start;
  reg                  assembly_start;
  reg                  elimination_start;
  reg                  backsub_start;
  wire                 forward_done;
  wire                 assembly_done;
  wire                 elimination_done;
  wire                 rank_deficient;
  wire                 backsub_done;

  wire                 array_clear;
  wire                 xor_valid;
  wire [ELIM_ROWS-1:0] xor_row_mask;
  wire [ELIM_COLS-1:0] xor_vector;
  wire                 load_valid;
  wire [6:0]           load_row;
  wire [ELIM_COLS-1:0] load_vector;
  wire [9:0]           load_slot;
  wire [6:0]           active_columns;
  wire                 array_start;
  wire                 array_busy;
  wire                 pass_done;
  wire                 solved;
  wire [ELIM_ROWS-1:0] free_rows;
  wire [6:0]           record_column;
  wire [ELIM_COLS-1:0] record_mask;
  wire [9:0]           record_slot;
  wire [6:0]           payload_pivot_query;
  wire [6:0]           output_pivot_query;
  wire [9:0]           pivot_slot;

  wire [7:0]           payload_pay_en;
  wire [7:0]           payload_pay_we;
  wire [8*9-1:0]       payload_pay_addr;
  wire [8*64-1:0]      payload_pay_wdata;
  wire [8*64-1:0]      payload_pay_bm;
  wire [3:0]           payload_lst_en;
  wire [3:0]           payload_lst_we;
  wire [4*9-1:0]       payload_lst_addr;
  wire [4*64-1:0]      payload_lst_wdata;
  wire [4*64-1:0]      payload_lst_bm;
  wire [1:0]           payload_log_en;
  wire [1:0]           payload_log_we;
  wire [2*9-1:0]       payload_log_addr;
  wire [2*64-1:0]      payload_log_wdata;
  wire [2*64-1:0]      payload_log_bm;
  wire [3:0]           payload_deg_en;
  wire [3:0]           payload_deg_we;
  wire [4*8-1:0]       payload_deg_addr;
  wire [4*32-1:0]      payload_deg_wdata;
  wire [4*32-1:0]      payload_deg_bm;
  wire [1:0]           payload_col_en;
  wire [1:0]           payload_col_we;
  wire [2*8-1:0]       payload_col_addr;
  wire [2*32-1:0]      payload_col_wdata;
  wire [2*32-1:0]      payload_col_bm;
  wire                 payload_rip_en;
  wire                 payload_rip_we;
  wire [7:0]           payload_rip_addr;
  wire [31:0]          payload_rip_wdata;
  wire [31:0]          payload_rip_bm;

  elim_array #(
    .ELIM_COLS (ELIM_COLS)
  ) u_elim_array (
    .clk            (array_clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .clear          (array_clear),
    .xor_valid      (xor_valid),
    .xor_row_mask   (xor_row_mask),
    .xor_vector     (xor_vector),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .load_vector    (load_vector),
    .load_slot      (load_slot),
    .active_columns (active_columns),
    .start          (array_start),
    .busy           (array_busy),
    .pass_done      (pass_done),
    .solved         (solved),
    .free_rows      (free_rows),
    .record_column  (record_column),
    .record_mask    (record_mask),
    .record_slot    (record_slot),
    .pivot_query    (payload_pivot_query | output_pivot_query),
    .pivot_slot     (pivot_slot)
  );

  payload_engine #(
    .ELIM_COLS (ELIM_COLS)
  ) u_payload_engine (
    .clk               (payload_clk),
    .rst_n             (rst_n),
    .ctx_k             (ctx_k),
    .ctx_s             (ctx_s),
    .ctx_h             (ctx_h),
    .ctx_l             (ctx_l),
    .row_count         (ctx_s + received_count[9:0]),
    .peel_count        (peel_count),
    .inactive_count    (inactive_count),
    .forward_start     (forward_start),
    .forward_done      (forward_done),
    .assembly_start    (assembly_start),
    .assembly_done     (assembly_done),
    .elimination_start (elimination_start),
    .elimination_done  (elimination_done),
    .rank_deficient    (rank_deficient),
    .backsub_start     (backsub_start),
    .backsub_done      (backsub_done),
    .pay_en            (payload_pay_en),
    .pay_we            (payload_pay_we),
    .pay_addr          (payload_pay_addr),
    .pay_wdata         (payload_pay_wdata),
    .pay_bm            (payload_pay_bm),
    .pay_rdata         (pay_rdata),
    .lst_en            (payload_lst_en),
    .lst_we            (payload_lst_we),
    .lst_addr          (payload_lst_addr),
    .lst_wdata         (payload_lst_wdata),
    .lst_bm            (payload_lst_bm),
    .lst_rdata         (lst_rdata),
    .log_en            (payload_log_en),
    .log_we            (payload_log_we),
    .log_addr          (payload_log_addr),
    .log_wdata         (payload_log_wdata),
    .log_bm            (payload_log_bm),
    .log_rdata         (log_rdata),
    .deg_en            (payload_deg_en),
    .deg_we            (payload_deg_we),
    .deg_addr          (payload_deg_addr),
    .deg_wdata         (payload_deg_wdata),
    .deg_bm            (payload_deg_bm),
    .deg_rdata         (deg_rdata),
    .col_en            (payload_col_en),
    .col_we            (payload_col_we),
    .col_addr          (payload_col_addr),
    .col_wdata         (payload_col_wdata),
    .col_bm            (payload_col_bm),
    .col_rdata         (col_rdata),
    .rip_en            (payload_rip_en),
    .rip_we            (payload_rip_we),
    .rip_addr          (payload_rip_addr),
    .rip_wdata         (payload_rip_wdata),
    .rip_bm            (payload_rip_bm),
    .rip_rdata         (rip_rdata),
    .array_clear       (array_clear),
    .xor_valid         (xor_valid),
    .xor_row_mask      (xor_row_mask),
    .xor_vector        (xor_vector),
    .load_valid        (load_valid),
    .load_row          (load_row),
    .load_vector       (load_vector),
    .load_slot         (load_slot),
    .active_columns    (active_columns),
    .array_start       (array_start),
    .array_busy        (array_busy),
    .pass_done         (pass_done),
    .solved            (solved),
    .free_rows         (free_rows),
    .record_column     (record_column),
    .record_mask       (record_mask),
    .record_slot       (record_slot),
    .pivot_query       (payload_pivot_query),
    .pivot_slot        (pivot_slot)
  );

  // Output unit
  reg          output_start;
  wire         output_done;
  wire [1:0]   output_col_en;
  wire [1:0]   output_col_we;
  wire [2*8-1:0]  output_col_addr;
  wire [2*32-1:0] output_col_wdata;
  wire [2*32-1:0] output_col_bm;
  wire [7:0]   output_pay_en;
  wire [7:0]   output_pay_we;
  wire [8*9-1:0]  output_pay_addr;
  wire [8*64-1:0] output_pay_wdata;
  wire [8*64-1:0] output_pay_bm;

  output_unit u_output_unit (
    .clk               (output_clk),
    .rst_n             (rst_n),
    .start             (output_start),
    .done              (output_done),
    .ctx_k             (ctx_k),
    .tuple_start       (output_tuple_start),
    .tuple_esi         (output_tuple_esi),
    .tuple_start_ready (tuple_start_ready & output_owns_tuples),
    .nb_valid          (nb_valid & output_owns_tuples),
    .nb_ready          (output_nb_ready),
    .nb_column         (nb_column),
    .nb_first          (nb_first),
    .nb_last           (nb_last),
    .col_en            (output_col_en),
    .col_we            (output_col_we),
    .col_addr          (output_col_addr),
    .col_wdata         (output_col_wdata),
    .col_bm            (output_col_bm),
    .col_rdata         (col_rdata),
    .pay_en            (output_pay_en),
    .pay_we            (output_pay_we),
    .pay_addr          (output_pay_addr),
    .pay_wdata         (output_pay_wdata),
    .pay_bm            (output_pay_bm),
    .pay_rdata         (pay_rdata),
    .pivot_query       (output_pivot_query),
    .pivot_slot        (pivot_slot),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last)
  );

  // Memory bundles: OR of the units per bank
  // Front-end requests are masked with their own bank enables because
  // those units leave address and data on banks that they do not enable.
  wire [511:0] intake_pay_lane;
  wire [71:0]  intake_pay_row;
  wire [255:0] intake_lst_lane;
  wire [35:0]  intake_lst_row;
  wire [127:0] intake_log_lane;
  wire [17:0]  intake_log_row;
  wire [127:0] intake_deg_lane;
  wire [31:0]  intake_deg_row;
  wire [255:0] peel_lst_lane;
  wire [35:0]  peel_lst_row;
  wire [127:0] peel_log_lane;
  wire [17:0]  peel_log_row;
  wire [127:0] peel_deg_lane;
  wire [31:0]  peel_deg_row;
  wire [63:0]  peel_col_lane;
  wire [15:0]  peel_col_row;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : pay_banks
      assign intake_pay_lane[bank*64 +: 64] = {64{intake_pay_en[bank]}};
      assign intake_pay_row[bank*9 +: 9] = {9{intake_pay_en[bank]}};
    end
    for (bank = 0; bank < 4; bank = bank + 1) begin : four_banks
      assign intake_lst_lane[bank*64 +: 64] = {64{intake_lst_en[bank]}};
      assign intake_lst_row[bank*9 +: 9] = {9{intake_lst_en[bank]}};
      assign intake_deg_lane[bank*32 +: 32] = {32{intake_deg_en[bank]}};
      assign intake_deg_row[bank*8 +: 8] = {8{intake_deg_en[bank]}};
      assign peel_lst_lane[bank*64 +: 64] = {64{peel_lst_en[bank]}};
      assign peel_lst_row[bank*9 +: 9] = {9{peel_lst_en[bank]}};
      assign peel_deg_lane[bank*32 +: 32] = {32{peel_deg_en[bank]}};
      assign peel_deg_row[bank*8 +: 8] = {8{peel_deg_en[bank]}};
    end
    for (bank = 0; bank < 2; bank = bank + 1) begin : two_banks
      assign intake_log_lane[bank*64 +: 64] = {64{intake_log_en[bank]}};
      assign intake_log_row[bank*9 +: 9] = {9{intake_log_en[bank]}};
      assign peel_log_lane[bank*64 +: 64] = {64{peel_log_en[bank]}};
      assign peel_log_row[bank*9 +: 9] = {9{peel_log_en[bank]}};
      assign peel_col_lane[bank*32 +: 32] = {32{peel_col_en[bank]}};
      assign peel_col_row[bank*8 +: 8] = {8{peel_col_en[bank]}};
    end
  endgenerate

  assign pay_en = intake_pay_en | payload_pay_en | output_pay_en;
  assign pay_we = (intake_pay_we & intake_pay_en) | payload_pay_we | output_pay_we;
  assign pay_addr = (intake_pay_addr & intake_pay_row) | payload_pay_addr | output_pay_addr;
  assign pay_wdata = (intake_pay_wdata & intake_pay_lane) | payload_pay_wdata | output_pay_wdata;
  assign pay_bm = (intake_pay_bm & intake_pay_lane) | payload_pay_bm | output_pay_bm;

  assign lst_en = intake_lst_en | peel_lst_en | payload_lst_en;
  assign lst_we = (intake_lst_we & intake_lst_en) | (peel_lst_we & peel_lst_en) | payload_lst_we;
  assign lst_addr = (intake_lst_addr & intake_lst_row) | (peel_lst_addr & peel_lst_row) | payload_lst_addr;
  assign lst_wdata = (intake_lst_wdata & intake_lst_lane) | (peel_lst_wdata & peel_lst_lane) | payload_lst_wdata;
  assign lst_bm = (intake_lst_bm & intake_lst_lane) | (peel_lst_bm & peel_lst_lane) | payload_lst_bm;

  assign log_en = intake_log_en | peel_log_en | payload_log_en;
  assign log_we = (intake_log_we & intake_log_en) | (peel_log_we & peel_log_en) | payload_log_we;
  assign log_addr = (intake_log_addr & intake_log_row) | (peel_log_addr & peel_log_row) | payload_log_addr;
  assign log_wdata = (intake_log_wdata & intake_log_lane) | (peel_log_wdata & peel_log_lane) | payload_log_wdata;
  assign log_bm = (intake_log_bm & intake_log_lane) | (peel_log_bm & peel_log_lane) | payload_log_bm;

  assign deg_en = intake_deg_en | peel_deg_en | payload_deg_en;
  assign deg_we = (intake_deg_we & intake_deg_en) | (peel_deg_we & peel_deg_en) | payload_deg_we;
  assign deg_addr = (intake_deg_addr & intake_deg_row) | (peel_deg_addr & peel_deg_row) | payload_deg_addr;
  assign deg_wdata = (intake_deg_wdata & intake_deg_lane) | (peel_deg_wdata & peel_deg_lane) | payload_deg_wdata;
  assign deg_bm = (intake_deg_bm & intake_deg_lane) | (peel_deg_bm & peel_deg_lane) | payload_deg_bm;

  assign col_en = peel_col_en | payload_col_en | output_col_en;
  assign col_we = (peel_col_we & peel_col_en) | payload_col_we | output_col_we;
  assign col_addr = (peel_col_addr & peel_col_row) | payload_col_addr | output_col_addr;
  assign col_wdata = (peel_col_wdata & peel_col_lane) | payload_col_wdata | output_col_wdata;
  assign col_bm = (peel_col_bm & peel_col_lane) | payload_col_bm | output_col_bm;

  assign rip_en = peel_rip_en | payload_rip_en;
  assign rip_we = (peel_rip_we & peel_rip_en) | payload_rip_we;
  assign rip_addr = (peel_rip_addr & {8{peel_rip_en}}) | payload_rip_addr;
  assign rip_wdata = (peel_rip_wdata & {32{peel_rip_en}}) | payload_rip_wdata;
  assign rip_bm = (peel_rip_bm & {32{peel_rip_en}}) | payload_rip_bm;

  // Phase sequencer
  // A phase is entered with its clocks on and its unit started two cycles
  // later, so every memory group sees its clock before the first request.
  reg  [3:0]  launch_phase;
  reg  [1:0]  launch_wait;
  reg         launching;
  reg  [6:0]  phase_groups;
  reg  [6:0]  held_groups;
  reg  [3:0]  hold_count;
  reg         first_seen;
  reg  [31:0] cycle_count;

  wire first_beat = in_valid & in_ready & in_first & ~block_busy;
  wire last_beat = out_valid & out_ready & out_last;

  // A first beat taken at the pins commits its block. BIST is refused from that cycle until the block
  // starts, and the block starts even if TABLES_VALID has been cleared since, so that no taken beat waits
  // in the intake through BIST or a table reload.
  assign block_pending = first_beat | first_seen;
  assign start_tables_valid = tables_valid | first_seen;

  // Memory groups used by each phase
  function [6:0] groups_of;
    input [3:0] code;
    begin
      case (code)
        PHASE_INTAKE:      groups_of = (7'd1 << PAY) | (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << TUP);
        PHASE_CONSTRAINTS: groups_of = (7'd1 << PAY) | (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << TUP);
        PHASE_LISTS:       groups_of = (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << COL) | (7'd1 << RIP);
        PHASE_PEELING:     groups_of = (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << COL) | (7'd1 << RIP);
        PHASE_FORWARD:     groups_of = (7'd1 << PAY) | (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << COL);
        PHASE_ASSEMBLY:    groups_of = (7'd1 << PAY) | (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << COL) | (7'd1 << RIP);
        PHASE_ELIMINATION: groups_of = (7'd1 << PAY) | (7'd1 << LST) | (7'd1 << LOG) | (7'd1 << DEG) | (7'd1 << COL) | (7'd1 << RIP);
        PHASE_BACKSUB:     groups_of = (7'd1 << PAY) | (7'd1 << LOG);
        PHASE_OUTPUT:      groups_of = (7'd1 << PAY) | (7'd1 << COL) | (7'd1 << TUP);
        default:           groups_of = 7'd0;
      endcase
    end
  endfunction

  // Next phase, block end and unit launch
  reg  [3:0] phase_next;
  reg        block_end;
  reg  [3:0] end_code;
  reg        launch_now;

  always @(*) begin
    phase_next = phase;
    block_end  = 1'b0;
    end_code   = RESULT_DECODED;
    launch_now = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        if (set_taken)
          phase_next = PHASE_INTAKE;
      end

      PHASE_INTAKE: begin
        if (intake_done) begin
          phase_next = PHASE_LISTS;
          launch_now = 1'b1;
        end else if (intake_constraints) begin
          phase_next = PHASE_CONSTRAINTS;
        end
      end

      PHASE_CONSTRAINTS: begin
        if (intake_done) begin
          phase_next = PHASE_LISTS;
          launch_now = 1'b1;
        end
      end

      // the failure flag holds until the next peel, so it is read with done only
      PHASE_LISTS: begin
        if (peel_done & peel_failed) begin
          block_end = 1'b1;
          end_code  = RESULT_TOO_MANY_INACTIVE;
        end else if (peel_done) begin
          phase_next = PHASE_FORWARD;
          launch_now = 1'b1;
        end else if (peel_lists_done & ~launching) begin
          phase_next = PHASE_PEELING;
        end
      end

      PHASE_PEELING: begin
        if (peel_done & peel_failed) begin
          block_end = 1'b1;
          end_code  = RESULT_TOO_MANY_INACTIVE;
        end else if (peel_done) begin
          phase_next = PHASE_FORWARD;
          launch_now = 1'b1;
        end
      end

      PHASE_FORWARD: begin
        if (forward_done) begin
          phase_next = PHASE_ASSEMBLY;
          launch_now = 1'b1;
        end
      end

      PHASE_ASSEMBLY: begin
        if (assembly_done) begin
          phase_next = PHASE_ELIMINATION;
          launch_now = 1'b1;
        end
      end

      PHASE_ELIMINATION: begin
        if (elimination_done) begin
          if (rank_deficient) begin
            block_end = 1'b1;
            end_code  = RESULT_RANK_DEFICIENT;
          end else begin
            phase_next = PHASE_BACKSUB;
            launch_now = 1'b1;
          end
        end
      end

      PHASE_BACKSUB: begin
        if (backsub_done) begin
          phase_next = PHASE_OUTPUT;
          launch_now = 1'b1;
        end
      end

      PHASE_OUTPUT: begin
        if (last_beat)
          block_end = 1'b1;
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase

    if (block_end)
      phase_next = PHASE_IDLE;
  end

  // Sequencer state on the free clock, which sees a first beat and a set being taken
  reg  control_clk_en;
  reg  count_start;
  wire control_clk;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      phase <= PHASE_IDLE;
      first_seen <= 1'b0;
      control_clk_en <= 1'b0;
      count_start <= 1'b0;
    end else begin
      phase <= phase_next;

      if (block_end)
        block_busy <= 1'b0;
      else if ((phase == PHASE_IDLE) & set_taken)
        block_busy <= 1'b1;

      if ((phase == PHASE_IDLE) & set_taken)
        first_seen <= 1'b0;
      else if (first_beat & ~first_seen)
        first_seen <= 1'b1;

      control_clk_en <= first_beat | first_seen | block_busy;
      count_start <= first_beat & ~first_seen;
    end
  end

  // Counter, launch and results, clocked from a first beat until the cycle after the block ends
  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (control_clk_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_phase <= PHASE_IDLE;
      launch_wait <= 2'd0;
      launching <= 1'b0;
      peel_start <= 1'b0;
      forward_start <= 1'b0;
      assembly_start <= 1'b0;
      elimination_start <= 1'b0;
      backsub_start <= 1'b0;
      output_start <= 1'b0;
      result_valid <= 1'b0;
      result_code <= 4'd0;
      result_inactive <= 7'd0;
      result_dropped <= 16'd0;
      result_received <= 16'd0;
      result_cycles <= 32'd0;
      cycle_count <= 32'd0;
    end else begin
      result_valid <= 1'b0;
      peel_start <= 1'b0;
      forward_start <= 1'b0;
      assembly_start <= 1'b0;
      elimination_start <= 1'b0;
      backsub_start <= 1'b0;
      output_start <= 1'b0;

      // Count from the first accepted beat of the block. The gate is closed on that beat, so the count
      // starts at 1 on the next edge, which the gate passes.
      if (count_start) begin
        cycle_count <= 32'd1;
      end else if (first_seen | block_busy) begin
        cycle_count <= cycle_count + 32'd1;
      end

      // start the next unit two cycles after its phase is entered
      if (launching) begin
        if (launch_wait != 2'd0) begin
          launch_wait <= launch_wait - 2'd1;
        end else begin
          launching <= 1'b0;
          case (launch_phase)
            PHASE_LISTS:       peel_start <= 1'b1;
            PHASE_FORWARD:     forward_start <= 1'b1;
            PHASE_ASSEMBLY:    assembly_start <= 1'b1;
            PHASE_ELIMINATION: elimination_start <= 1'b1;
            PHASE_BACKSUB:     backsub_start <= 1'b1;
            PHASE_OUTPUT:      output_start <= 1'b1;
            default:           ;
          endcase
        end
      end

      if (launch_now) begin
        launch_phase <= phase_next;
        launch_wait <= 2'd1;
        launching <= 1'b1;
      end

      if (block_end) begin
        launching <= 1'b0;
        result_valid <= 1'b1;
        result_code <= end_code;
        result_inactive <= inactive_count;
        result_dropped <= dropped_count;
        result_received <= received_count;
        result_cycles <= cycle_count + 32'd1;
      end
    end
  end

  // Clock enables from flops
  // The groups of a phase that has ended stay enabled for eight more
  // cycles, so that its last requests and read data complete.
  wire [6:0] groups_now = groups_of(phase) | (first_seen ? groups_of(PHASE_INTAKE) : 7'd0);

  // Units in use; between blocks the intake runs only while beats wait at its input
  reg  [4:0] units_active;
  reg  [4:0] units_held;
  reg  [3:0] units_count;
  wire [4:0] units_now;
  assign units_now[0] = intake_beats_pending | (phase == PHASE_INTAKE) | (phase == PHASE_CONSTRAINTS) | (phase == PHASE_OUTPUT);
  assign units_now[1] = (phase == PHASE_LISTS) | (phase == PHASE_PEELING);
  assign units_now[2] = (phase == PHASE_ASSEMBLY) | (phase == PHASE_ELIMINATION) | (phase == PHASE_BACKSUB)
                        | (phase == PHASE_OUTPUT);
  assign units_now[3] = (phase == PHASE_FORWARD) | (phase == PHASE_ASSEMBLY) | (phase == PHASE_ELIMINATION)
                        | (phase == PHASE_BACKSUB);
  assign units_now[4] = (phase == PHASE_OUTPUT);

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_groups <= 7'd0;
      held_groups <= 7'd0;
      hold_count <= 4'd0;
      pay_clk_en <= 1'b0;
      lst_clk_en <= 1'b0;
      log_clk_en <= 1'b0;
      deg_clk_en <= 1'b0;
      col_clk_en <= 1'b0;
      rip_clk_en <= 1'b0;
      tup_clk_en <= 1'b0;
      intake_clk_en <= 1'b0;
      peel_clk_en <= 1'b0;
      array_clk_en <= 1'b0;
      payload_clk_en <= 1'b0;
      output_clk_en <= 1'b0;
      units_active <= 5'd0;
      units_held <= 5'd0;
      units_count <= 4'd0;
    end else begin
      phase_groups <= groups_now;
      if (|(phase_groups & ~groups_now)) begin
        held_groups <= held_groups | phase_groups;
        hold_count <= 4'd8;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end else begin
        held_groups <= 7'd0;
      end
      pay_clk_en <= groups_now[PAY] | phase_groups[PAY] | held_groups[PAY];
      lst_clk_en <= groups_now[LST] | phase_groups[LST] | held_groups[LST];
      log_clk_en <= groups_now[LOG] | phase_groups[LOG] | held_groups[LOG];
      deg_clk_en <= groups_now[DEG] | phase_groups[DEG] | held_groups[DEG];
      col_clk_en <= groups_now[COL] | phase_groups[COL] | held_groups[COL];
      rip_clk_en <= groups_now[RIP] | phase_groups[RIP] | held_groups[RIP];
      tup_clk_en <= groups_now[TUP] | phase_groups[TUP] | held_groups[TUP];

      // unit clocks, each held like the memory groups after its phases end
      units_active <= units_now;
      if (|(units_active & ~units_now)) begin
        units_held <= units_held | units_active;
        units_count <= 4'd8;
      end else if (units_count != 4'd0) begin
        units_count <= units_count - 4'd1;
      end else begin
        units_held <= 5'd0;
      end
      {output_clk_en, payload_clk_en, array_clk_en, peel_clk_en, intake_clk_en} <= units_now | units_active | units_held;
    end
  end

endmodule
