// Output trace and planted faults for lockstep runs
module port_trace (
  input        core_clk,
  input        reg_clk,
  input        tap_tck,
  input        in_ready,
  input        out_valid,
  input [63:0] out_data,
  input        out_first,
  input        out_last,
  input        reg_ack,
  input [31:0] reg_rdata,
  input        tap_tdo,
  input [15:0] scan_out
);

  string fault = "none";
  string trace_name = "";
  int    trace_file = 0;
  longint lines = 0;

  // Count the planted fault's own events, to show that the run reached it
  longint pay6_functional_reads = 0;
  longint log_reader_grants = 0;

  always @(posedge core_clk) begin
    if (u_pay6.u_macro.A_MEN && !u_pay6.u_macro.A_BIST_EN && !u_pay6.u_macro.A_WEN) begin
      pay6_functional_reads++;
    end
    if (u_fec_core.u_payload_engine.log_grant) begin
      log_reader_grants++;
    end
  end

  // Plant the fault named by +fault
  initial begin
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "none": ;
      "pay6_func_en_stuck_0": force u_pay6.u_collar.func_en = 1'b0;
      "pay6_func_en_stuck_1": force u_pay6.u_collar.func_en = 1'b1;
      "log_want_without_count":
        force u_fec_core.u_payload_engine.log_want = u_fec_core.u_payload_engine.log_reader_on
          & ((u_fec_core.u_payload_engine.log_inflight + u_fec_core.u_payload_engine.log_fifo_count) < 3'd4);
      default: begin
        $display("trace: FAIL unknown fault %s", fault);
        $fatal(1, "unknown fault");
      end
    endcase
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
    end
    $display("trace: fault %s, outputs to %s", fault, trace_name);
  end

  // Every output at every edge of every clock
  always @(core_clk or reg_clk or tap_tck) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0t %b %b %h %b %b %b %h %b %h\n", $time, in_ready, out_valid, out_data, out_first,
              out_last, reg_ack, reg_rdata, tap_tdo, scan_out);
      lines++;
    end
  end

  final begin
    $display("trace: fault %s, %0d trace lines, %0d PAY6 functional reads, %0d log reader grants", fault, lines,
             pay6_functional_reads, log_reader_grants);
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
  end

endmodule

bind elmali_fec port_trace u_port_trace (
  .core_clk  (core_clk),
  .reg_clk   (reg_clk),
  .tap_tck   (tap_tck),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .out_data  (out_data),
  .out_first (out_first),
  .out_last  (out_last),
  .reg_ack   (reg_ack),
  .reg_rdata (reg_rdata),
  .tap_tdo   (tap_tdo),
  .scan_out  (scan_out)
);
