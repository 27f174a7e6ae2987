`timescale 1ns/1ps

module aec_reset_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real FAB_PERIOD = 2.5;
  localparam int HOLD_CYCLES = 64;
  localparam int GAP_CYCLES = 10;

  // the synchronizer's two plain flops power up unknown, so the domain reset is known from the fourth edge
  localparam int SETTLE_EDGES = 8;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;

  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic         ahb_hmastlock = 1'bx;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = 'x;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  aec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // checks
  int core_edges = 0;
  int fab_edges = 0;
  int reset_checks = 0;
  int core_checks = 0;
  int fab_checks = 0;
  int unknowns = 0;
  bit core_released = 1'b0;
  bit fab_released = 1'b0;

  // each signal is reported at its first unknown value only
  string reported[$];

  function automatic bit was_reported(input string name);
    foreach (reported[i]) begin
      if (reported[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check(input string name, input logic [127:0] value, input string domain);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (!was_reported(name)) begin
        reported.push_back(name);
        $display("unknown %s at %0.3f ns (%s)", name, $realtime, domain);
      end
    end
  endtask

  task automatic check_core(input string domain);
    check("s_axis_tready", s_axis_tready, domain);
    check("m_axis_tvalid", m_axis_tvalid, domain);
    check("m_axis_tlast", m_axis_tlast, domain);
    check("m_axis_tuser", m_axis_tuser, domain);
    check("m_axis_tdata", m_axis_tdata, domain);
    check("scan_out", scan_out, domain);
    check("u_seq.state", dut.\u_seq.state , domain);
    check("u_seq.ready", dut.\u_seq.ready , domain);
    check("u_stream_in.ready", dut.\u_stream_in.ready , domain);
    check("u_stream_in.section", dut.\u_stream_in.section , domain);
    check("u_stream_in.position", dut.\u_stream_in.position , domain);
    check("u_stream_in.discarding", dut.\u_stream_in.discarding , domain);
    check("u_stream_in.hidden_full", dut.\u_stream_in.hidden_full , domain);
    check("u_stream_out.beat_valid", dut.\u_stream_out.beat_valid , domain);
    check("u_stream_out.drain_en", dut.\u_stream_out.drain_en , domain);
    check("u_ahb.core_ready", dut.\u_ahb.core_ready , domain);
    check("u_config.run", dut.\u_config.run , domain);
    check("u_config.commit_pending", dut.\u_config.commit_pending , domain);
    check("u_gru.busy", dut.\u_gru.busy , domain);
  endtask

  task automatic check_fab(input string domain);
    check("ahb_hreadyout", ahb_hreadyout, domain);
    check("ahb_hresp", ahb_hresp, domain);
    check("u_ahb.state", dut.\u_ahb.state , domain);
    check("u_ahb.request_level", dut.\u_ahb.request_level , domain);
    check("u_ahb.taken_in_reset", dut.\u_ahb.taken_in_reset , domain);
  endtask

  // sampled mid-cycle, away from both edges
  always @(negedge core_clk) begin
    core_edges++;
    if (core_released) begin
      check_core("core_clk after release");
      core_checks++;
    end else if (core_edges > SETTLE_EDGES) begin
      check_core("core_clk in reset");
      reset_checks++;
    end
  end

  always @(negedge fab_clk) begin
    fab_edges++;
    if (fab_released) begin
      check_fab("fab_clk after release");
      fab_checks++;
    end else if (fab_edges > SETTLE_EDGES) begin
      check_fab("fab_clk in reset");
      reset_checks++;
    end
  end

  // reset sequence
  logic [8*16-1:0] order;
  int idle_cycles;

  task automatic release_core();
    core_rst_n = 1'b1;
    @(negedge core_clk);
    core_released = 1'b1;
  endtask

  task automatic release_fab();
    fab_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_released = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 400;
    end

    repeat (HOLD_CYCLES) @(posedge core_clk);

    // releases fall between edges, as an asynchronous pin would
    #(0.21);
    if (order == "core_first") begin
      release_core();
      repeat (GAP_CYCLES) @(posedge fab_clk);
      #(0.9);
      release_fab();
    end else if (order == "fab_first") begin
      release_fab();
      repeat (GAP_CYCLES) @(posedge fab_clk);
      #(0.9);
      release_core();
    end else if (order == "together") begin
      fork
        release_core();
        release_fab();
      join
    end else begin
      $fatal(1, "FAIL unknown order %0s", order);
    end

    repeat (idle_cycles) @(posedge core_clk);
    @(negedge core_clk);
    @(negedge fab_clk);

    // final state
    check_core("end");
    check_fab("end");

    if (unknowns == 0 && core_checks >= idle_cycles && fab_checks > 0 && reset_checks > 0) begin
      $display("PASS %0s: %0d core_clk and %0d fab_clk cycles after release, %0d in reset", order, core_checks, fab_checks, reset_checks);
      $finish;
    end else begin
      $fatal(1, "FAIL %0s: %0d unknown in %0d core_clk and %0d fab_clk cycles after release, %0d in reset", order, unknowns, core_checks, fab_checks, reset_checks);
    end
  end

endmodule
