// Workload trace

module turnaround_trace;

  string path;

  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end

endmodule

bind mnav_tb turnaround_trace u_turnaround_trace ();
