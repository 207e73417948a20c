// Register bridge to the core clock
module reg_bridge (
  // register side
  input             reg_clk,
  input             reg_rst_n,
  input             start,
  input      [11:0] addr,
  input             we,
  input      [31:0] wdata,
  input      [59:0] params,
  output            done,
  output     [31:0] rdata,

  // core side
  input             core_clk,
  input             core_hold_clk,
  input             core_rst_n,
  output            bus_request,
  output            bus_valid,
  output     [11:0] bus_addr,
  output            bus_we,
  output     [31:0] bus_wdata,
  output     [59:0] bus_params,
  input             bus_rvalid,
  input      [31:0] bus_rdata
);

  // Register side
  reg         request;
  reg         request_held;
  wire        ack_sync;
  reg         core_ack;
  reg  [31:0] core_hold;

  // The acknowledge synchronizer takes the register reset only. A core reset reaches the register side
  // solely through core_ack, which it clears, so both sides of this domain see one synchronized value.
  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  assign done  = request & ack_sync;
  assign rdata = core_hold;

  // Raise the request only after the previous acknowledge has fallen
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request      <= 1'b0;
      request_held <= 1'b0;
    end else begin
      if (done) begin
        request      <= 1'b0;
        request_held <= 1'b0;
      end else begin
        if (start) begin
          request_held <= 1'b1;
        end
        if ((start | request_held) & ~request & ~ack_sync) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Hold the parameter set with the transfer, in registers that no reset clears, so that a register reset
  // during an access cannot change what the core takes
  reg [59:0] params_held;

  always @(posedge reg_clk) begin
    if (start) begin
      params_held <= params;
    end
  end

  // Core side: act once on the request's rising edge
  wire request_sync;
  reg  request_seen;
  reg  access;

  sync_2ff u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      access       <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access       <= request_sync & ~request_seen;
      if (bus_rvalid) begin
        core_ack <= 1'b1;
      end else if (~request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // The read data is held in registers that no reset clears, so that a core reset cannot change it while the
  // register side takes it
  always @(posedge core_hold_clk) begin
    if (bus_rvalid) begin
      core_hold <= bus_rdata;
    end
  end

  assign bus_request = request_sync;
  assign bus_valid  = access;
  assign bus_addr   = addr;
  assign bus_we     = we;
  assign bus_wdata  = wdata;
  assign bus_params = params_held;

endmodule
