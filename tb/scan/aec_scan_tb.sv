`timescale 1ns/1ps

module aec_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 128;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  aec dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int clock_of [CHAINS];
  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  string clock_name [2] = '{"core_clk", "fab_clk"};
  int seed;

  // one clock pulses while the other is held low, so a flop on the wrong clock breaks its chain
  task automatic shift(input int clock);
    int longest;
    int bit_index;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] == clock && length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (int cycle = 0; cycle <= longest + PATTERN; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] != clock) continue;
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN) begin
          expected = pattern[chain][bit_index] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = bit_index;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'($random(seed));
      end
      #(PERIOD / 4);
      if (clock == 0) begin
        core_clk = 1'b1;
      end else begin
        fab_clk = 1'b1;
      end
      #(PERIOD / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end
  endtask

  initial begin
    string chain_file;
    int file;
    int fields;
    int chain;
    int failed;
    int flops;
    string result;

    // expected lengths and polarities
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "chains.dat";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", chain_file);
      $finish(0);
    end
    for (int index = 0; index < CHAINS; index++) begin
      int clock;
      int listed;
      int polarity;
      fields = $fscanf(file, "%d %d %d %d\n", chain, clock, listed, polarity);
      if (fields != 4 || chain < 0 || chain >= CHAINS || clock < 0 || clock > 1 || listed < 1) begin
        $display("FAIL %s line %0d not understood", chain_file, index + 1);
        $finish(0);
      end
      clock_of[chain] = clock;
      length[chain] = listed;
      invert[chain] = polarity;
    end
    $fclose(file);

    // patterns
    for (int index = 0; index < CHAINS; index++) begin
      for (int position = 0; position < PATTERN; position++) begin
        pattern[index][position] = 1'($random(seed));
      end
      checked[index] = 0;
      errors[index] = 0;
    end

    shift(0);
    shift(1);

    // results
    failed = 0;
    flops = 0;
    $display("chain  clock     length  inverts  result");
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        result = "not listed";
      end else if (invert[index] < 0) begin
        result = "FAIL, no path from scan_in to scan_out";
      end else if (errors[index] != 0) begin
        result = $sformatf("FAIL, %0d of %0d bits wrong, first at bit %0d", errors[index], checked[index], first_error[index]);
      end else if (checked[index] != PATTERN) begin
        result = $sformatf("FAIL, %0d of %0d bits seen", checked[index], PATTERN);
      end else begin
        result = "pass";
      end
      if (result != "pass") begin
        failed++;
      end
      flops += length[index] > 0 ? length[index] : 0;
      $display("%-6d %-9s %-7d %-8s %s", index, clock_name[clock_of[index]], length[index],
               invert[index] < 0 ? "unknown" : invert[index] ? "yes" : "no", result);
    end
    if (failed == 0) begin
      $display("PASS %0d chains, %0d flops, %0d bits shifted through each chain", CHAINS, flops, PATTERN);
    end else begin
      $display("FAIL %0d of %0d chains, %0d flops listed", failed, CHAINS, flops);
    end
    $finish(0);
  end

endmodule
