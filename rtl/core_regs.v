// Core-domain registers
module core_regs #(
  parameter MACROS = 23
) (
  input                    clk,
  input                    data_clk,
  input                    rst_n,

  // register bus from the bridge
  input                    bus_request,
  input                    bus_valid,
  input      [11:0]        bus_addr,
  input                    bus_we,
  input      [31:0]        bus_wdata,
  input      [59:0]        bus_params,
  output reg               bus_rvalid,
  output reg [31:0]        bus_rdata,

  // test mode and the TAP's BIST request, both asynchronous
  input                    test_mode,
  input                    tap_bist_request,
  output                   tap_bist_ack,

  // decoder control
  output reg               tables_valid,
  output reg               set_waiting,
  output reg [9:0]         set_k,
  output reg [9:0]         set_s,
  output reg [3:0]         set_h,
  output reg [9:0]         set_l,
  output reg [9:0]         set_lp,
  output reg [15:0]        set_j,
  input                    set_take,
  input                    set_taken,
  output reg               bist_lock,
  input                    block_pending,
  input                    block_busy,
  input      [3:0]         phase,

  // decoder results
  input                    result_valid,
  input      [3:0]         result_code,
  input      [6:0]         result_inactive,
  input      [15:0]        result_dropped,
  input      [15:0]        result_received,
  input      [31:0]        result_cycles,

  // BIST controller and collars
  output reg               bist_start,
  input                    bist_busy,
  input                    bist_finished,
  input      [MACROS-1:0]  bist_fail,
  input      [MACROS-1:0]  bist_fail_on_func,
  input      [MACROS*9-1:0] bist_fail_addr,
  output reg               bist_done,
  output reg               bist_failed,
  output reg               bist_refused,

  // tuple-table writes
  output reg [1:0]         table_en,
  output reg [7:0]         table_addr,
  output reg [31:0]        table_wdata,
  output reg               table_clk_en,

  // clock enable of the data registers
  output reg               regs_clk_en
);

  localparam [11:0] ADDR_CONTROL   = 12'h001;
  localparam [11:0] ADDR_COMMAND   = 12'h002;
  localparam [11:0] ADDR_STATUS    = 12'h003;
  localparam [11:0] ADDR_RESULT    = 12'h004;
  localparam [11:0] ADDR_DROPPED   = 12'h005;
  localparam [11:0] ADDR_RECEIVED  = 12'h006;
  localparam [11:0] ADDR_CYCLES    = 12'h007;
  localparam [11:0] ADDR_BIST_FAIL = 12'h020;
  localparam [11:0] ADDR_RESULTS   = 12'h040;

  localparam [1:0] BIST_IDLE     = 2'd0;
  localparam [1:0] BIST_DECIDE   = 2'd1;
  localparam [1:0] BIST_RUNNING  = 2'd2;

  // Synchronize test mode and the TAP request
  wire test_mode_sync;
  wire tap_request_sync;
  reg  tap_request_seen;

  sync_2ff u_test_mode_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (test_mode),
    .sync_out (test_mode_sync)
  );

  sync_2ff u_tap_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_bist_request),
    .sync_out (tap_request_sync)
  );

  assign tap_bist_ack = tap_request_sync;

  // Take a TAP start only once the request has been seen low since the reset. With TCK stopped the
  // TAP holds its request, and a core reset must not turn that level into a second start.
  reg [1:0] tap_request_age;
  reg       tap_request_armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request_seen  <= 1'b0;
      tap_request_age   <= 2'd0;
      tap_request_armed <= 1'b0;
    end else begin
      tap_request_seen <= tap_request_sync;
      if (tap_request_age != 2'd2)
        tap_request_age <= tap_request_age + 2'd1;
      if ((tap_request_age == 2'd2) & ~tap_request_sync)
        tap_request_armed <= 1'b1;
    end
  end

  // Decode the bus
  wire [9:0]  param_k  = bus_params[9:0];
  wire [9:0]  param_s  = bus_params[19:10];
  wire [3:0]  param_h  = bus_params[23:20];
  wire [9:0]  param_l  = bus_params[33:24];
  wire [9:0]  param_lp = bus_params[43:34];
  wire [15:0] param_j  = bus_params[59:44];

  wire write         = bus_valid & bus_we;
  wire control_write = write & (bus_addr == ADDR_CONTROL);
  wire command_write = write & (bus_addr == ADDR_COMMAND);
  wire commit        = command_write & bus_wdata[0];
  wire table_window  = (bus_addr[11:8] == 4'h1) | (bus_addr[11:8] == 4'h2);

  // Check the parameter set
  wire [10:0] length_sum = {1'b0, param_k} + {1'b0, param_s} + {7'd0, param_h};
  // An LDPC row has at most 3 ceil(K / S) + 1 columns, and its degree is held in 7 bits, so K <= 42 S
  wire [15:0] degree_room = {1'b0, param_s, 5'd0} + {3'd0, param_s, 3'd0} + {5'd0, param_s, 1'b0};
  wire        params_ok  = (param_k >= 10'd4) & (param_k <= 10'd640) &
                           (param_s >= 10'd2) & ({6'd0, param_k} <= degree_room) &
                           (param_h >= 4'd1) & (param_h <= 4'd12) &
                           (length_sum == {1'b0, param_l}) &
                           (param_lp >= param_l);

  // Hold the waiting set. A commit at the edge that copies the old set into a block arms the next block.
  reg param_error;

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_k  <= 10'd0;
      set_s  <= 10'd0;
      set_h  <= 4'd0;
      set_l  <= 10'd0;
      set_lp <= 10'd0;
      set_j  <= 16'd0;
    end else if (commit & params_ok) begin
      set_k  <= param_k;
      set_s  <= param_s;
      set_h  <= param_h;
      set_l  <= param_l;
      set_lp <= param_lp;
      set_j  <= param_j;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_waiting <= 1'b0;
    end else if (commit & params_ok) begin
      set_waiting <= 1'b1;
    end else if (set_take) begin
      set_waiting <= 1'b0;
    end
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      param_error <= 1'b0;
    end else if (commit) begin
      param_error <= ~params_ok;
    end
  end

  // Arbitrate BIST starts against blocks. The decision is taken in the cycle after the request, with the lock
  // already high. in_ready falls a cycle after the lock, so a first beat can still be taken in the deciding
  // cycle. block_pending shows such a beat and any earlier one whose block has not started, and the start is
  // then refused.
  wire       start_request = (command_write & bus_wdata[1]) | (tap_request_sync & ~tap_request_seen & tap_request_armed);
  wire       block_now     = block_busy | set_taken | block_pending;
  reg  [1:0] bist_state;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state   <= BIST_IDLE;
      bist_lock    <= 1'b0;
      bist_start   <= 1'b0;
      bist_refused <= 1'b0;
      bist_done    <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      case (bist_state)
        BIST_IDLE: begin
          if (start_request & block_now) begin
            bist_refused <= 1'b1;
          end else if (start_request) begin
            bist_lock  <= 1'b1;
            bist_state <= BIST_DECIDE;
          end
        end

        BIST_DECIDE: begin
          if (block_now) begin
            bist_refused <= 1'b1;
            bist_lock    <= 1'b0;
            bist_state   <= BIST_IDLE;
          end else begin
            bist_refused <= 1'b0;
            bist_start   <= 1'b1;
            bist_state   <= BIST_RUNNING;
          end
        end

        BIST_RUNNING: begin
          if (bist_finished) begin
            bist_done  <= 1'b1;
            bist_lock  <= 1'b0;
            bist_state <= BIST_IDLE;
          end
        end

        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_failed <= 1'b0;
    end else begin
      bist_failed <= |bist_fail;
    end
  end

  // Clear TABLES_VALID on test mode and on a BIST start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_valid <= 1'b0;
    end else if (test_mode_sync | bist_start) begin
      tables_valid <= 1'b0;
    end else if (control_write) begin
      tables_valid <= bus_wdata[0];
    end
  end

  // Write the tuple tables only while they are invalid and the decoder and BIST are idle
  wire       table_write = write & table_window & ~tables_valid & ~block_busy & ~bist_lock;
  wire       tables_idle = ~tables_valid & ~block_busy & ~bist_lock;
  reg  [2:0] table_hold;

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en    <= 2'b00;
      table_addr  <= 8'd0;
      table_wdata <= 32'd0;
    end else begin
      table_en    <= {2{table_write}} & {bus_addr[9], bus_addr[8]};
      table_addr  <= table_write ? bus_addr[7:0] : 8'd0;
      table_wdata <= table_write ? bus_wdata : 32'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_hold   <= 3'd0;
      table_clk_en <= 1'b0;
    end else begin
      table_hold   <= table_write ? 3'd7 : (table_hold != 3'd0 ? table_hold - 3'd1 : 3'd0);
      table_clk_en <= tables_idle | table_write | (table_hold != 3'd0);
    end
  end

  // Latch the last block's result
  reg [3:0]  last_code;
  reg [6:0]  last_inactive;
  reg [15:0] last_dropped;
  reg [15:0] last_received;
  reg [31:0] last_cycles;

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_code     <= 4'd0;
      last_inactive <= 7'd0;
      last_dropped  <= 16'd0;
      last_received <= 16'd0;
      last_cycles   <= 32'd0;
    end else if (result_valid) begin
      last_code     <= result_code;
      last_inactive <= result_inactive;
      last_dropped  <= result_dropped;
      last_received <= result_received;
      last_cycles   <= result_cycles;
    end
  end

  // Read back
  wire [31:0] status = {20'd0, phase, param_error, bist_refused, bist_failed, bist_done,
                        bist_busy, block_busy, set_waiting, tables_valid};

  wire [4:0]  result_index = bus_addr[4:0];
  wire        result_space = (bus_addr >= ADDR_RESULTS) & (bus_addr < ADDR_RESULTS + MACROS);
  reg  [31:0] read_value;

  always @(*) begin
    case (bus_addr)
      ADDR_CONTROL:   read_value = {31'd0, tables_valid};
      ADDR_STATUS:    read_value = status;
      ADDR_RESULT:    read_value = {9'd0, last_inactive, 12'd0, last_code};
      ADDR_DROPPED:   read_value = {16'd0, last_dropped};
      ADDR_RECEIVED:  read_value = {16'd0, last_received};
      ADDR_CYCLES:    read_value = last_cycles;
      ADDR_BIST_FAIL: read_value = {{(32-MACROS){1'b0}}, bist_fail};
      default: begin
        if (result_space) begin
          read_value = {bist_fail[result_index], bist_fail_on_func[result_index], 21'd0,
                        bist_fail_addr[result_index*9 +: 9]};
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rvalid <= 1'b0;
      bus_rdata  <= 32'd0;
    end else begin
      bus_rvalid <= bus_valid;
      if (bus_valid) begin
        bus_rdata <= bus_we ? 32'd0 : read_value;
      end
    end
  end

  // Open the data registers' clock while an access is served, a block runs or BIST holds the lock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs_clk_en <= 1'b0;
    end else begin
      regs_clk_en <= bus_request | bus_valid | bus_rvalid | block_busy | bist_lock;
    end
  end

endmodule
