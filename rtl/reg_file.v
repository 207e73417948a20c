// Register port and parameter registers
module reg_file (
  input             clk,
  input             rst_n,

  // register port
  input             reg_req,
  input             reg_we,
  input      [11:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,

  // parameter set, held for the core
  output reg [9:0]  param_k,
  output reg [9:0]  param_s,
  output reg [3:0]  param_h,
  output reg [9:0]  param_l,
  output reg [9:0]  param_lp,
  output reg [15:0] param_j,

  // core-register transfers through the bridge
  output reg        core_start,
  output     [11:0] core_addr,
  output            core_we,
  output     [31:0] core_wdata,
  input             core_done,
  input      [31:0] core_rdata
);

  localparam [31:0] ID_VALUE = 32'h4543_0100;

  localparam [11:0] ADDR_ID       = 12'h000;
  localparam [11:0] ADDR_PARAM_K  = 12'h010;
  localparam [11:0] ADDR_PARAM_S  = 12'h011;
  localparam [11:0] ADDR_PARAM_H  = 12'h012;
  localparam [11:0] ADDR_PARAM_L  = 12'h013;
  localparam [11:0] ADDR_PARAM_LP = 12'h014;
  localparam [11:0] ADDR_PARAM_J  = 12'h015;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_CORE = 2'd1;
  localparam [1:0] STATE_ACK  = 2'd2;
  localparam [1:0] STATE_SKIP = 2'd3;

  // Register the pins
  reg        req_q;
  reg        we_q;
  reg [11:0] addr_q;
  reg [31:0] wdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= 12'd0;
      wdata_q <= 32'd0;
    end else begin
      req_q   <= reg_req;
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Classify the address
  wire core_space = ((addr_q >= 12'h001) & (addr_q <= 12'h007)) |
                    (addr_q == 12'h020) |
                    ((addr_q >= 12'h040) & (addr_q <= 12'h056)) |
                    (addr_q[11:8] == 4'h1) |
                    (addr_q[11:8] == 4'h2);

  reg [31:0] local_rdata;

  always @(*) begin
    case (addr_q)
      ADDR_ID:       local_rdata = ID_VALUE;
      ADDR_PARAM_K:  local_rdata = {22'd0, param_k};
      ADDR_PARAM_S:  local_rdata = {22'd0, param_s};
      ADDR_PARAM_H:  local_rdata = {28'd0, param_h};
      ADDR_PARAM_L:  local_rdata = {22'd0, param_l};
      ADDR_PARAM_LP: local_rdata = {22'd0, param_lp};
      ADDR_PARAM_J:  local_rdata = {16'd0, param_j};
      default:       local_rdata = 32'd0;
    endcase
  end

  // Hold the core transfer while it crosses
  reg [11:0] hold_addr;
  reg        hold_we;
  reg [31:0] hold_wdata;

  assign core_addr  = hold_addr;
  assign core_we    = hold_we;
  assign core_wdata = hold_wdata;

  // Sequence the transfers. The pin registers lag the host by a cycle, so two cycles are skipped after each acknowledge.
  reg [1:0] state;
  wire      local_write = (state == STATE_IDLE) & req_q & ~core_space & we_q;

  // The held transfer takes no reset, so that a register reset during an access cannot change what the
  // core takes. It is loaded in STATE_IDLE at the edge that raises core_start.
  wire core_load = (state == STATE_IDLE) & req_q & core_space;

  always @(posedge clk) begin
    if (core_load) begin
      hold_addr  <= addr_q;
      hold_we    <= we_q;
      hold_wdata <= wdata_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'd0;
      core_start <= 1'b0;
    end else begin
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'd0;
      core_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (req_q) begin
            if (core_space) begin
              core_start <= 1'b1;
              state      <= STATE_CORE;
            end else begin
              reg_ack   <= 1'b1;
              reg_rdata <= we_q ? 32'd0 : local_rdata;
              state     <= STATE_ACK;
            end
          end
        end

        STATE_CORE: begin
          if (core_done) begin
            reg_ack   <= 1'b1;
            reg_rdata <= hold_we ? 32'd0 : core_rdata;
            state     <= STATE_ACK;
          end
        end

        STATE_ACK: begin
          state <= STATE_SKIP;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Write the parameters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_k  <= 10'd0;
      param_s  <= 10'd0;
      param_h  <= 4'd0;
      param_l  <= 10'd0;
      param_lp <= 10'd0;
      param_j  <= 16'd0;
    end else if (local_write) begin
      case (addr_q)
        ADDR_PARAM_K:  param_k  <= wdata_q[9:0];
        ADDR_PARAM_S:  param_s  <= wdata_q[9:0];
        ADDR_PARAM_H:  param_h  <= wdata_q[3:0];
        ADDR_PARAM_L:  param_l  <= wdata_q[9:0];
        ADDR_PARAM_LP: param_lp <= wdata_q[9:0];
        ADDR_PARAM_J:  param_j  <= wdata_q[15:0];
        default: ;
      endcase
    end
  end

endmodule
