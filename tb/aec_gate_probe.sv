package aec_gate_probe_state;

  localparam int WRAPPERS = 8;

  // registered probes
  int macro_probes [WRAPPERS] = '{default: 0};
  int macro_gate_probes [WRAPPERS] = '{default: 0};
  int request_probes [WRAPPERS] = '{default: 0};
  int read_probes [WRAPPERS] = '{default: 0};
  int misplaced_probes = 0;
  int other_gates = 0;

  // edges of each gated clock since time 0
  int macro_gate_edges [WRAPPERS] = '{default: 0};
  int request_edges [WRAPPERS] = '{default: 0};
  int read_edges [WRAPPERS] = '{default: 0};

  // edges in the cycles that were judged
  int macro_judged [WRAPPERS] = '{default: 0};
  int request_judged [WRAPPERS] = '{default: 0};
  int read_judged [WRAPPERS] = '{default: 0};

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

  typedef enum int {OTHER, MACRO, REQUEST, READ} kind_t;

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
    index = wrapper_of(path);

    if (kind == OTHER)
      other_gates++;
    else if (index < 0) begin
      misplaced_probes++;
      kind = OTHER;
      aec_tb.note($sformatf("clock gate %m has no wrapper in its name"));
    end else
      case (kind)
        MACRO: macro_gate_probes[index]++;
        REQUEST: request_probes[index]++;
        READ: read_probes[index]++;
        default: ;
      endcase
  end

  always @(posedge gated_clk)
    case (kind)
      MACRO: macro_gate_edges[index]++;
      REQUEST: request_edges[index]++;
      READ: read_edges[index]++;
      default: ;
    endcase

endmodule

module aec_gate_checker;

  import aec_gate_probe_state::*;

  int judged_cycles = 0;
  int reset_cycles = 0;
  int resets = 0;
  int idle_cycles = 0;

  // The bench's own model of the synchronized reset, sampled before each edge.
  always @(posedge aec_tb.core_clk)
    reset_edges <= aec_tb.core_in_reset ? reset_edges + 1 : 0;

  // cycles judged, for the notes at the end of the run
  always @(negedge aec_tb.core_clk) begin
    bit judging;
    bit idle;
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
    end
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
    macros = 0;
    macro_gates = 0;
    requests = 0;
    reads = 0;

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
    check_count("macros", macros, WRAPPERS);
    check_count("u_macro_gate cells", macro_gates, WRAPPERS);
    check_count("u_request_gate cells", requests, WRAPPERS);
    check_count("u_read_gate cells", reads, WRAPPERS);
    if (misplaced_probes > 0)
      aec_tb.fail($sformatf("%0d memory gates or macros with no wrapper in their names", misplaced_probes));

    // the power-on reset is judged only from its seventh edge
    if (aec_tb.test_name == "core_reset_in" && resets == 0)
      aec_tb.fail("no core reset judged from its first edge");

    aec_tb.note($sformatf("gate probe: %0d macros, %0d macro, %0d request and %0d read gates, %0d other gates",
                          macros, macro_gates, requests, reads, other_gates));
    aec_tb.note($sformatf("gate probe: %0d cycles judged, %0d in core reset (%0d resets, %0d macros accessed at their first edge) and %0d idle",
                          judged_cycles, reset_cycles, resets, macros_at_reset, idle_cycles));
  end

endmodule

bind aec_tb aec_gate_checker gate_checker ();
bind fakeram_256x128 aec_macro_probe macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 aec_macro_probe macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x256 aec_macro_probe macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R aec_clock_gate_probe gate_probe (.gated_clk(GCLK));
