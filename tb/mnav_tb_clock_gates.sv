// Gated clock checks

package mnav_clock_gate_watch;

  typedef struct {
    string  path;
    string  group;
    realtime source_period;
    longint edges;
    longint capture_edges;
    longint idle_edges;
  } gate_t;

  // Instance name of the bound monitors, cut from their paths
  localparam string MONITOR_NAME = ".u_clock_monitor";

  gate_t gates [$];
  int    macro_edges [string];
  int    failures = 0;
  bit    judged = 1'b0;

  // Unit groups by instance name. A gate inside capture or a port 0 gate may
  // run while the estimator rests; the resting units must not.
  function automatic string group_of(string path);
    string groups [6];
    groups = '{"u_echo_capture", "u_gate_port0", "u_lag_array", "u_complex_correlator", "u_motion_fit",
               "u_read_network"};
    foreach (groups[index])
      for (int start = 0; start + groups[index].len() <= path.len(); start++)
        if (path.substr(start, start + groups[index].len() - 1) == groups[index])
          return groups[index];
    return "other";
  endfunction

  function automatic bit rests_in_capture(string group);
    return group inside {"u_lag_array", "u_complex_correlator", "u_motion_fit", "u_read_network"};
  endfunction

  function automatic bit runs_in_idle(string group);
    return group inside {"u_echo_capture", "u_gate_port0"};
  endfunction

  function automatic int add(string path);
    gate_t gate;
    gate.path = path;
    gate.group = group_of(path);
    gate.source_period = 0.0;
    gate.edges = 0;
    gate.capture_edges = 0;
    gate.idle_edges = 0;
    gates.push_back(gate);
    return gates.size() - 1;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("%t  clock gates: %s", $realtime, message);
    $error("%s", message);
  endfunction

endpackage

// One monitor on every clock gate wrapper
module mnav_clock_gate_monitor (
  input logic clk,
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  int      index;
  string   path;
  realtime first_rise = 0.0;
  int      rises = 0;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 1 - mnav_clock_gate_watch::MONITOR_NAME.len());
    index = mnav_clock_gate_watch::add(path);
  end

  // Measure the source clock, to tell core gates from fabric gates
  always @(posedge clk) begin
    if (rises == 0)
      first_rise = $realtime;
    else if (rises == 8)
      mnav_clock_gate_watch::gates[index].source_period = ($realtime - first_rise) / 8.0;
    rises++;
  end

  // Count gated edges in each window and judge them against the unit's rule
  always @(posedge gclk) begin
    if (mnav_clock_gate_watch::judged && mnav_tb.checks_on) begin
      mnav_clock_gate_watch::gates[index].edges++;
      if (mnav_tb.capture_window) begin
        mnav_clock_gate_watch::gates[index].capture_edges++;
        if (mnav_clock_gate_watch::rests_in_capture(mnav_clock_gate_watch::gates[index].group))
          mnav_clock_gate_watch::fail($sformatf("%s gives an edge while a ping is captured and its unit rests",
                                                path));
      end
      if (mnav_tb.idle_window) begin
        mnav_clock_gate_watch::gates[index].idle_edges++;
        if (!mnav_clock_gate_watch::runs_in_idle(mnav_clock_gate_watch::gates[index].group))
          mnav_clock_gate_watch::fail($sformatf("%s gives an edge in the idle window", path));
      end
    end
  end

endmodule

// Port 0 of each macro clocks only its own write or fine read
module mnav_sram_clock_monitor (
  input logic clk0,
  input logic csb0
);

  timeunit 1ns;
  timeprecision 1ps;

  string path;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 1 - mnav_clock_gate_watch::MONITOR_NAME.len());
    mnav_clock_gate_watch::macro_edges[path] = 0;
  end

  always @(posedge clk0) begin
    if (mnav_clock_gate_watch::judged && mnav_tb.checks_on) begin
      mnav_clock_gate_watch::macro_edges[path]++;
      if (csb0 !== 1'b0)
        mnav_clock_gate_watch::fail($sformatf("%s: clk0 rises with csb0 high, neither a write nor a read", path));
    end
  end

endmodule

// Summary at the end of the run
module mnav_clock_gate_summary;

  timeunit 1ns;
  timeprecision 1ps;

  // Judge the runs whose windows mean rest: the idle run and the workload
  initial begin
    wait (mnav_tb.clocks_running);
    mnav_clock_gate_watch::judged = mnav_tb.test_name inside {"idle", "workload"};
  end

  initial begin
    string domain;

    wait (mnav_tb.run_over);
    $display("clock gates: %0d gates and %0d macros found", mnav_clock_gate_watch::gates.size(),
             mnav_clock_gate_watch::macro_edges.num());
    $display("clock gates: %-58s %-6s %8s %8s %8s", "gate", "clock", "edges", "capture", "idle");
    foreach (mnav_clock_gate_watch::gates[index]) begin
      mnav_clock_gate_watch::gate_t gate;
      gate = mnav_clock_gate_watch::gates[index];
      domain = gate.source_period > 15.0 ? "hclk" : "clk";
      $display("clock gates: %-58s %-6s %8d %8d %8d", gate.path, domain, gate.edges, gate.capture_edges,
               gate.idle_edges);
    end
    foreach (mnav_clock_gate_watch::macro_edges[path])
      $display("clock gates: %-58s clk0 edges %0d", path, mnav_clock_gate_watch::macro_edges[path]);

    if (!mnav_clock_gate_watch::judged)
      $display("clock gates: the rules are judged in the idle and workload runs only");
    else if (mnav_clock_gate_watch::failures == 0)
      $display("clock gates: every gate kept its rule in the %s run", mnav_tb.test_name);
  end

endmodule

bind mnav_clock_gate mnav_clock_gate_monitor u_clock_monitor (
  .clk  (clk),
  .gclk (gclk)
);

bind mnav_sram mnav_sram_clock_monitor u_clock_monitor (
  .clk0 (clk0),
  .csb0 (csb0)
);

bind mnav_tb mnav_clock_gate_summary u_clock_gate_summary ();
