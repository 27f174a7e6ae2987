package aec_gate_probe_state;

  localparam int WRAPPERS = 8;
  localparam int ENTRIES = 20;

  // registered probes
  int macro_probes [WRAPPERS] = '{default: 0};
  int macro_gate_probes [WRAPPERS] = '{default: 0};
  int request_probes [WRAPPERS] = '{default: 0};
  int read_probes [WRAPPERS] = '{default: 0};
  int entry_probes [ENTRIES] = '{default: 0};
  int misplaced_probes = 0;
  int other_gates = 0;

  // edges of each gated clock since time 0
  int macro_gate_edges [WRAPPERS] = '{default: 0};
  int request_edges [WRAPPERS] = '{default: 0};
  int read_edges [WRAPPERS] = '{default: 0};
  int entry_edges [ENTRIES] = '{default: 0};

  // edges in the cycles that were judged
  int macro_judged [WRAPPERS] = '{default: 0};
  int request_judged [WRAPPERS] = '{default: 0};
  int read_judged [WRAPPERS] = '{default: 0};
  int entry_judged [ENTRIES] = '{default: 0};

  // consecutive core_clk edges at which the core domain was in reset, 1 at the first
  int reset_edges = 0;
  int macros_at_reset = 0;

  function automatic string wrapper_name(input int wrapper);
    case (wrapper)
      0: return "u_wbuf0";
      1: return "u_wbuf1";
      2: return "u_wbuf2";
      3: return "u_rbuf0";
      4: return "u_rbuf1";
      5: return "u_bbuf0";
      6: return "u_bbuf1";
      7: return "u_gmem";
      default: return "none";
    endcase
  endfunction

  function automatic bit is_digit(input byte character);
    return character >= "0" && character <= "9";
  endfunction

  function automatic int find(input string text, input string key, input int from);
    for (int index = from; index + key.len() <= text.len(); index++)
      if (text.substr(index, index + key.len() - 1) == key)
        return index;
    return -1;
  endfunction

  // Gates and macros are found by instance name, because a flat netlist keeps the RTL
  // hierarchy only inside escaped cell names (\u_wbuf0.u_macro_gate.u_icg).
  function automatic int wrapper_of(input string path);
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      string key;
      int at;
      key = wrapper_name(wrapper);
      at = find(path, key, 0);
      while (at >= 0) begin
        if (at + key.len() >= path.len() || !is_digit(path[at + key.len()]))
          return wrapper;
        at = find(path, key, at + 1);
      end
    end
    return -1;
  endfunction

  // The index may reach a netlist as entries[3], entries\[3\] or entries_3_.
  function automatic int entry_of(input string path);
    int index;
    int skipped;
    int digits;
    int value;
    index = find(path, "u_regfile", 0);
    if (index >= 0)
      index = find(path, "entries", index);
    if (index < 0)
      return -1;
    index += 7;
    skipped = 0;
    while (index < path.len() && !is_digit(path[index]) && skipped < 8) begin
      index++;
      skipped++;
    end
    digits = 0;
    value = 0;
    while (index < path.len() && is_digit(path[index])) begin
      value = value * 10 + int'(path[index]) - int'("0");
      index++;
      digits++;
    end
    if (skipped == 0 || digits == 0 || find(path, "u_gate", index) < 0 || value >= ENTRIES)
      return -1;
    return value;
  endfunction

endpackage

module aec_macro_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import aec_gate_probe_state::*;

  int wrapper = -1;
  string name = "";
  int clock_edges = 0;
  int clock_seen = 0;
  int gate_seen = 0;
  int request_seen = 0;
  int read_seen = 0;
  int samples = 0;
  bit enable_next = 1'b0;
  bit write_next = 1'b0;
  bit read_done = 1'b0;

  initial begin
    #1;
    wrapper = wrapper_of($sformatf("%m"));
    if (wrapper >= 0) begin
      name = wrapper_name(wrapper);
      macro_probes[wrapper]++;
    end else begin
      misplaced_probes++;
      aec_tb.note($sformatf("macro %m is in no known memory wrapper"));
    end
  end

  always @(posedge clk)
    clock_edges++;

  // Judged at the falling edge of the free-running clock, when the gated clocks of the rising
  // edge have been counted and ce_in holds the value for the next rising edge.
  always @(negedge aec_tb.core_clk) begin
    int clock_step;
    int gate_step;
    int request_step;
    int read_step;
    bit read_expected;
    longint cycle;
    if (wrapper >= 0) begin
      cycle = aec_tb.core_cycle;
      clock_step = clock_edges - clock_seen;
      clock_seen = clock_edges;
      gate_step = macro_gate_edges[wrapper] - gate_seen;
      gate_seen = macro_gate_edges[wrapper];
      request_step = request_edges[wrapper] - request_seen;
      request_seen = request_edges[wrapper];
      read_step = read_edges[wrapper] - read_seen;
      read_seen = read_edges[wrapper];
      read_expected = read_done;
      read_done = enable_next && !write_next;

      if (samples >= 2 && aec_tb.core_judge && !aec_tb.finished) begin
        macro_judged[wrapper] += clock_step;
        if (reset_edges == 1 && clock_step > 0)
          macros_at_reset++;
        request_judged[wrapper] += request_step;
        read_judged[wrapper] += read_step;

        // macro clock
        if (clock_step > 1)
          aec_tb.fail($sformatf("%s.u_macro_gate: macro clock has %0d edges in cycle %0d", name, clock_step, cycle));
        else if (clock_step == 1 && !enable_next)
          aec_tb.fail($sformatf("%s.u_macro_gate: macro clock runs in cycle %0d with ce_in low", name, cycle));
        else if (clock_step == 0 && enable_next)
          aec_tb.fail($sformatf("%s.u_macro_gate: macro clock stopped in cycle %0d with ce_in high", name, cycle));
        if (gate_step != clock_step)
          aec_tb.fail($sformatf("%s.u_macro_gate has %0d edges and the macro clock %0d in cycle %0d",
                                name, gate_step, clock_step, cycle));

        // request registers load in the cycle before the macro's chip enable
        if (request_step > 1)
          aec_tb.fail($sformatf("%s.u_request_gate has %0d edges in cycle %0d", name, request_step, cycle));
        else if (request_step == 1 && !ce_in && reset_edges != 1)
          aec_tb.fail($sformatf("%s.u_request_gate passes cycle %0d without a chip enable after it", name, cycle));
        else if (request_step == 0 && ce_in)
          aec_tb.fail($sformatf("%s.u_request_gate stops cycle %0d before a chip enable", name, cycle));

        // read data register loads in the cycle after a macro read
        if (read_step > 1)
          aec_tb.fail($sformatf("%s.u_read_gate has %0d edges in cycle %0d", name, read_step, cycle));
        else if (read_step == 1 && !read_expected)
          aec_tb.fail($sformatf("%s.u_read_gate passes cycle %0d after no macro read", name, cycle));
        else if (read_step == 0 && read_expected)
          aec_tb.fail($sformatf("%s.u_read_gate stops cycle %0d after a macro read", name, cycle));

        // core reset: enable_pin clears at the first edge, en is low after it, read_pending
        // clears one edge later
        if (reset_edges >= 1 && ce_in)
          aec_tb.fail($sformatf("%s.u_macro_gate: ce_in high after cycle %0d, edge %0d of a core reset", name, cycle, reset_edges));
        if (reset_edges >= 2 && clock_step > 0)
          aec_tb.fail($sformatf("%s.u_macro_gate passes cycle %0d, edge %0d of a core reset", name, cycle, reset_edges));
        if (reset_edges >= 2 && request_step > 0)
          aec_tb.fail($sformatf("%s.u_request_gate passes cycle %0d, edge %0d of a core reset", name, cycle, reset_edges));
        if (reset_edges >= 3 && read_step > 0)
          aec_tb.fail($sformatf("%s.u_read_gate passes cycle %0d, edge %0d of a core reset", name, cycle, reset_edges));
      end

      enable_next = ce_in;
      write_next = we_in;
      samples++;
    end
  end

endmodule

module aec_clock_gate_probe (
  input logic gated_clk
);

  import aec_gate_probe_state::*;

  typedef enum int {OTHER, MACRO, REQUEST, READ, ENTRY} kind_t;

  kind_t kind = OTHER;
  int index = -1;

  initial begin
    string path;
    #1;
    path = $sformatf("%m");
    if (find(path, "u_macro_gate", 0) >= 0)
      kind = MACRO;
    else if (find(path, "u_request_gate", 0) >= 0)
      kind = REQUEST;
    else if (find(path, "u_read_gate", 0) >= 0)
      kind = READ;
    else if (find(path, "u_regfile", 0) >= 0 && find(path, "u_gate", 0) >= 0)
      kind = ENTRY;
    index = kind == ENTRY ? entry_of(path) : wrapper_of(path);

    if (kind == OTHER)
      other_gates++;
    else if (index < 0) begin
      misplaced_probes++;
      kind = OTHER;
      aec_tb.note($sformatf("clock gate %m has no wrapper or entry in its name"));
    end else
      case (kind)
        MACRO: macro_gate_probes[index]++;
        REQUEST: request_probes[index]++;
        READ: read_probes[index]++;
        ENTRY: entry_probes[index]++;
        default: ;
      endcase
  end

  always @(posedge gated_clk)
    case (kind)
      MACRO: macro_gate_edges[index]++;
      REQUEST: request_edges[index]++;
      READ: read_edges[index]++;
      ENTRY: entry_edges[index]++;
      default: ;
    endcase

endmodule

module aec_gate_checker;

  import aec_gate_probe_state::*;

  int entry_seen [ENTRIES] = '{default: 0};
  int frame_edges [ENTRIES] = '{default: 0};
  int frame = 0;
  longint frame_start = 0;
  int judged_cycles = 0;
  int reset_cycles = 0;
  int resets = 0;
  int idle_cycles = 0;
  int gap_cycles = 0;

  // The bench's own model of the synchronized reset, sampled before each edge.
  always @(posedge aec_tb.core_clk)
    reset_edges <= aec_tb.core_in_reset ? reset_edges + 1 : 0;

  // Writes per frame of each entry in the workload, where a frame runs from one output
  // record's first beat to the next. Every frame writes x, h', gains and step sizes once
  // before its update. The hidden state of record k + 1 is copied once frame k's combine
  // is done, so the first frame also holds the copy of record 0, and the last one none.
  function automatic int frame_writes(input int entry, input int number, input int frames);
    if (number >= frames)
      return 0;
    if (entry >= 4 && entry <= 7) begin
      if (number == 0)
        return frames >= 2 ? 2 : 1;
      return number + 1 < frames ? 1 : 0;
    end
    return 1;
  endfunction

  task automatic close_frame(input int frames);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (frame_edges[entry] != frame_writes(entry, frame, frames))
        aec_tb.fail($sformatf("u_regfile.entries[%0d].u_gate has %0d edges in frame %0d (cycles %0d to %0d), expected %0d",
                              entry, frame_edges[entry], frame, frame_start, aec_tb.core_cycle,
                              frame_writes(entry, frame, frames)));
      frame_edges[entry] = 0;
    end
    frame++;
    frame_start = aec_tb.core_cycle;
  endtask

  // register-file entry gates
  always @(negedge aec_tb.core_clk) begin
    bit judging;
    bit idle;
    int step;
    judging = aec_tb.core_judge && !aec_tb.finished;
    // no complete record waits for its output and none is being received
    idle = aec_tb.expected_records.size() == 0 && !(aec_tb.sending && aec_tb.send_beat > 0);

    if (judging) begin
      judged_cycles++;
      if (reset_edges >= 1)
        reset_cycles++;
      if (reset_edges == 1)
        resets++;
      if (idle && reset_edges == 0)
        idle_cycles++;
      if (aec_tb.test_name == "idle" && aec_tb.outputs_done == 1 && idle)
        gap_cycles++;
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      step = entry_edges[entry] - entry_seen[entry];
      entry_seen[entry] = entry_edges[entry];
      if (judging) begin
        entry_judged[entry] += step;
        frame_edges[entry] += step;
        if (step > 1)
          aec_tb.fail($sformatf("u_regfile.entries[%0d].u_gate has %0d edges in cycle %0d", entry, step, aec_tb.core_cycle));
        else if (step == 1 && reset_edges >= 2)
          aec_tb.fail($sformatf("u_regfile.entries[%0d].u_gate passes cycle %0d, edge %0d of a core reset",
                                entry, aec_tb.core_cycle, reset_edges));
        else if (step == 1 && idle && reset_edges != 1)
          aec_tb.fail($sformatf("u_regfile.entries[%0d].u_gate passes cycle %0d with the block idle", entry, aec_tb.core_cycle));
      end
    end

    // the beat with m_axis_tuser is taken at the next rising edge
    if (judging && aec_tb.test_name == "workload" && aec_tb.m_axis_tvalid === 1'b1 && aec_tb.m_axis_tuser === 1'b1)
      close_frame(aec_tb.good_count);
  end

  task automatic check_count(input string what, input int found, input int expected);
    if (found != expected)
      aec_tb.fail($sformatf("%0d %s probed, expected %0d", found, what, expected));
  endtask

  // end of the run, before the bench prints its verdict
  always @(posedge aec_tb.finished) begin
    int macros;
    int macro_gates;
    int requests;
    int reads;
    int entries;
    macros = 0;
    macro_gates = 0;
    requests = 0;
    reads = 0;
    entries = 0;

    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      macros += macro_probes[wrapper];
      macro_gates += macro_gate_probes[wrapper];
      requests += request_probes[wrapper];
      reads += read_probes[wrapper];
      if (macro_probes[wrapper] != 1 || macro_gate_probes[wrapper] != 1 || request_probes[wrapper] != 1 || read_probes[wrapper] != 1)
        aec_tb.fail($sformatf("%s holds %0d macros, %0d u_macro_gate, %0d u_request_gate and %0d u_read_gate cells, expected 1 each",
                              wrapper_name(wrapper), macro_probes[wrapper], macro_gate_probes[wrapper],
                              request_probes[wrapper], read_probes[wrapper]));
      else begin
        if (macro_judged[wrapper] == 0)
          aec_tb.fail($sformatf("%s.u_macro_gate never passed an edge", wrapper_name(wrapper)));
        if (request_judged[wrapper] == 0)
          aec_tb.fail($sformatf("%s.u_request_gate never passed an edge", wrapper_name(wrapper)));
        if (read_judged[wrapper] == 0)
          aec_tb.fail($sformatf("%s.u_read_gate never passed an edge", wrapper_name(wrapper)));
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries += entry_probes[entry];
      if (entry_probes[entry] != 1)
        aec_tb.fail($sformatf("%0d clock gates probed as u_regfile.entries[%0d].u_gate, expected 1", entry_probes[entry], entry));
      else if (entry_judged[entry] == 0)
        aec_tb.fail($sformatf("u_regfile.entries[%0d].u_gate never passed an edge", entry));
    end
    check_count("macros", macros, WRAPPERS);
    check_count("u_macro_gate cells", macro_gates, WRAPPERS);
    check_count("u_request_gate cells", requests, WRAPPERS);
    check_count("u_read_gate cells", reads, WRAPPERS);
    check_count("register-file entry gates", entries, ENTRIES);
    if (misplaced_probes > 0)
      aec_tb.fail($sformatf("%0d memory gates or macros with no wrapper or entry in their names", misplaced_probes));

    // every frame of the workload, and every record of the idle run once from end to end
    if (aec_tb.test_name == "workload") begin
      close_frame(aec_tb.good_count);
      if (frame != aec_tb.good_count + 1)
        aec_tb.fail($sformatf("%0d frames closed by m_axis_tuser, expected %0d", frame - 1, aec_tb.good_count));
    end
    if (aec_tb.test_name == "idle") begin
      for (int entry = 0; entry < ENTRIES; entry++)
        if (entry_judged[entry] != aec_tb.good_count)
          aec_tb.fail($sformatf("u_regfile.entries[%0d].u_gate has %0d edges for %0d records, expected one a record",
                                entry, entry_judged[entry], aec_tb.good_count));
      if (gap_cycles < 100)
        aec_tb.fail($sformatf("only %0d idle cycles judged between output record 0 and record 1", gap_cycles));
    end
    // the power-on reset is judged only from its seventh edge
    if (aec_tb.test_name == "core_reset_in" && resets == 0)
      aec_tb.fail("no core reset judged from its first edge");

    aec_tb.note($sformatf("gate probe: %0d macros, %0d macro, %0d request, %0d read and %0d entry gates, %0d other gates",
                          macros, macro_gates, requests, reads, entries, other_gates));
    aec_tb.note($sformatf("gate probe: %0d cycles judged, %0d in core reset (%0d resets, %0d macros accessed at their first edge), %0d idle, %0d between records 0 and 1",
                          judged_cycles, reset_cycles, resets, macros_at_reset, idle_cycles, gap_cycles));
  end

endmodule

bind aec_tb aec_gate_checker gate_checker ();
bind fakeram_256x128 aec_macro_probe macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 aec_macro_probe macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x256 aec_macro_probe macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R aec_clock_gate_probe gate_probe (.gated_clk(GCLK));
