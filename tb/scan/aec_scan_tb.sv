`timescale 1ns/1ps

module aec_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 128;
  localparam int LONGEST = 2048;
  localparam int CAPTURE = 16;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan enable pins and macro contents, written with the netlist
  `include "scan_hold.svh"

  int clock_of [CHAINS];
  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  string clock_name [2] = '{"core_clk", "fab_clk"};
  int seed;

  logic [LONGEST-1:0] load_pattern [CHAINS];
  logic [LONGEST-1:0] unloaded [2 * CHAINS];
  logic [CHAINS-1:0] quiet_value;
  int load_cycles;
  int memory_seed;
  int enable_errors [2];
  string capture_name [2] = '{"quiet", "toggling"};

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

  task automatic shift_test;
    int failed;
    int flops;
    string result;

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
  endtask

  // both clocks pulse, and the captured state leaves while the same pattern goes in again
  task automatic reload(input int capture_index);
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (capture_index >= 0 && cycle < length[chain]) begin
          unloaded[capture_index * CHAINS + chain][cycle] = scan_out[chain];
        end
        scan_in[chain] = load_pattern[chain][cycle];
      end
      #(PERIOD / 4);
      core_clk = 1'b1;
      fab_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end
  endtask

  // functional cycles with scan_in held, or toggled in every cycle and ending on the other value
  task automatic capture(input int capture_index);
    int high;
    string first;

    // the macros are not on the chains, so both captures start them from the same contents
    restore_memories(memory_seed);
    scan_en = 1'b0;
    test_mode = 1'b0;

    for (int cycle = 0; cycle < CAPTURE; cycle++) begin
      #(PERIOD / 4);
      scan_in = quiet_value;
      if (capture_index == 1 && (CAPTURE - 1 - cycle) % 2 == 0) begin
        scan_in = ~quiet_value;
      end
      #(PERIOD / 8);

      // scan_en is held low in function, so every SE pin selects D and nothing on scan_in is
      // captured. The func constraints give the paths from scan_in two cycles for that reason.
      read_scan_enables(high, first);
      if (high != 0) begin
        if (enable_errors[capture_index] == 0) begin
          $display("FAIL %s with scan_en low, %0d of %0d scan enable pins not 0 in cycle %0d of the %s capture",
                   first, high, ENABLE_PINS, cycle, capture_name[capture_index]);
        end
        enable_errors[capture_index]++;
      end

      #(PERIOD / 8);
      core_clk = 1'b1;
      fab_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end

    scan_en = 1'b1;
    test_mode = 1'b1;
  endtask

  task automatic hold_test;
    int failed;
    int flops;
    int changed;
    int differ;
    int unknown;
    int first_difference;
    int total_changed;
    logic quiet_bit;
    logic toggled_bit;
    string result;

    load_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > LONGEST) begin
        $display("FAIL chain %0d has %0d flops, more than the bench holds (%0d)", chain, length[chain], LONGEST);
        return;
      end
      if (length[chain] > load_cycles) begin
        load_cycles = length[chain];
      end
      for (int position = 0; position < LONGEST; position++) begin
        load_pattern[chain][position] = 1'($random(seed));
      end
    end
    quiet_value = CHAINS'($random(seed));
    memory_seed = $random(seed);
    enable_errors[0] = 0;
    enable_errors[1] = 0;

    reload(-1);
    capture(0);
    reload(0);
    capture(1);
    reload(1);

    // results
    failed = 0;
    flops = 0;
    total_changed = 0;
    $display("chain  clock     length  changed  differ  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed = 0;
      differ = 0;
      unknown = 0;
      first_difference = -1;
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        quiet_bit = unloaded[chain][cycle];
        toggled_bit = unloaded[CHAINS + chain][cycle];
        if ($isunknown(quiet_bit) || $isunknown(toggled_bit)) begin
          unknown++;
        end else if (quiet_bit != toggled_bit) begin
          first_difference = length[chain] - 1 - cycle;
          differ++;
        end
        if (quiet_bit !== (load_pattern[chain][load_cycles - length[chain] + cycle] ^ invert[chain][0])) begin
          changed++;
        end
      end
      if (invert[chain] < 0) begin
        result = "FAIL, no path from scan_in to scan_out";
      end else if (differ != 0) begin
        result = $sformatf("FAIL, %0d of %0d flops differ, first at position %0d", differ, length[chain], first_difference);
      end else if (unknown != 0) begin
        result = "FAIL, unknown flops";
      end else if (changed == 0) begin
        result = "FAIL, no flop changed by the capture";
      end else begin
        result = "pass";
      end
      if (result != "pass") begin
        failed++;
      end
      flops += length[chain];
      total_changed += changed;
      $display("%-6d %-9s %-7d %-8d %-7d %-8d %s", chain, clock_name[clock_of[chain]], length[chain],
               changed, differ, unknown, result);
    end
    $display("scan enable pins not 0: %0d of %0d cycles in the quiet capture, %0d of %0d in the toggling capture",
             enable_errors[0], CAPTURE, enable_errors[1], CAPTURE);
    if (failed == 0 && enable_errors[0] == 0 && enable_errors[1] == 0) begin
      $display("PASS %0d flops alike after %0d capture cycles with scan_in quiet and toggling (%0d changed by the capture), %0d scan enable pins at 0",
               flops, CAPTURE, total_changed, ENABLE_PINS);
    end else begin
      $display("FAIL %0d of %0d chains differ or are unknown, %0d capture cycles with a scan enable pin not 0",
               failed, CHAINS, enable_errors[0] + enable_errors[1]);
    end
  endtask

  initial begin
    string chain_file;
    string test;
    int file;
    int fields;
    int chain;

    // expected lengths and polarities
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "chains.dat";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "shift";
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

    if (test == "shift") begin
      shift_test();
    end else if (test == "hold") begin
      hold_test();
    end else begin
      $display("FAIL unknown test %s", test);
    end
    $finish(0);
  end

endmodule
