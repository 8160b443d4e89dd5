// Power bench top

module idle_power;

  timeunit 1ns;
  timeprecision 1ps;

  mnav_tb bench ();

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // End the run at +power_stop_ns, the close of an activity window
  real stop_ns;

  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER stopped_ps %0d", now_ps());
      $finish;
    end
  end

  // Report each ping's end and the start of its packet, at the clk edge
  bit ping_open = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.rst_n !== 1'b1) begin
      ping_open <= 1'b0;
    end else begin
      if (bench.echo_tvalid === 1'b1 && bench.echo_tready === 1'b1 && bench.echo_tlast === 1'b1) begin
        $display("POWER ping_end_ps %0d", now_ps());
        ping_open <= 1'b1;
      end
      if (ping_open && bench.result_tvalid === 1'b1) begin
        $display("POWER packet_start_ps %0d", now_ps());
        ping_open <= 1'b0;
      end
    end
  end

endmodule
