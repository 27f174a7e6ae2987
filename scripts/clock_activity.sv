// Counts the edges of every clock gate's output and of core_clk in the workload's power window,
// which the bench reports as stream_start_ns and stream_end_ns. Bound into the gate cell, so that
// it names each gate by its instance path.
module clock_activity_probe (
  input logic gated_clk
);

  int edges = 0;

  always @(posedge gated_clk)
    if ($realtime >= aec_tb.activity_window.from_ns && $realtime < aec_tb.activity_window.to_ns)
      edges++;

  final
    $display("ACTIVITY %m %0d", edges);

endmodule

module clock_activity (
  input logic core_clk
);

  real from_ns;
  real to_ns;
  int  core_edges = 0;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "clock_activity needs +from_ns and +to_ns");
  end

  always @(posedge core_clk)
    if ($realtime >= from_ns && $realtime < to_ns)
      core_edges++;

  final
    $display("ACTIVITY core_clk %0d", core_edges);

endmodule

bind aec_tb clock_activity activity_window (.core_clk(core_clk));
bind ICGx1_ASAP7_75t_R clock_activity_probe activity (.gated_clk(GCLK));
