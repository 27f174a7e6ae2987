`timescale 1ns/1ps

module aec_tb;

  localparam int RECORD_BEATS = 578;
  localparam int OUTPUT_BEATS = 290;
  localparam int FIRST_WEIGHT_BEAT = 34;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 64;
  localparam int BUS_DEPTH = 2048;
  localparam int BUS_TIMEOUT = 2000;
  localparam int FRAME_GOAL = 2048;
  localparam int LATENCY_GOAL = 2400;
  localparam int MAX_PRINTED = 12;
  localparam real DRIVE_SKEW = 0.2;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] ERRORS_ADDRESS = 16'h000C;
  localparam logic [15:0] FRAME_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] GRU_SHIFT_ADDRESS = 16'h0014;
  localparam logic [15:0] LOG_SHIFT_ADDRESS = 16'h0018;
  localparam logic [15:0] LOG_OFFSET_ADDRESS = 16'h001C;
  localparam logic [15:0] BAND_START_ADDRESS = 16'h0020;
  localparam logic [15:0] GRU_MEMORY_ADDRESS = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h0AEC0100;
  localparam logic [31:0] RUN_BIT = 32'h1;
  localparam logic [31:0] COMMIT_BIT = 32'h2;
  localparam logic [31:0] BUSY_BIT = 32'h4;
  localparam logic [31:0] GRU_BIT = 32'h8;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR4 = 3'b011;
  localparam logic [2:0] INCR8 = 3'b101;

  string test_name = "";
  string case_name = "";
  string stage = "start";

  // clocks
  real core_period = 0.943;
  real fab_period = 2.5;
  real fab_phase = 0.3127;
  real fab_rise_time = -1.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = $floor(core_period * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // fab_clk phase and period differ from core_clk by a non-integer ratio
  initial begin
    real high;
    real low;
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase));
    high = $floor(fab_period * 500.0 + 0.5) / 1000.0;
    low = $floor(fab_period * 1000.0 + 0.5) / 1000.0 - high;
    #(fab_phase);
    forever begin
      fab_rise_time = $realtime;
      fab_clk = 1'b1;
      #(high) fab_clk = 1'b0;
      #(low);
    end
  end

  // design
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = SINGLE;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_hready;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // interconnect with one slave and a default slave, reset with the bus
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel;

  aec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_PRINTED)
      $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, message, $realtime);
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s (%0.3f ns)", test_name, message, $realtime);
  endfunction

  // domain resets as the design sees them
  // Each pin goes through two synchronizer flops and two more, so a domain is in reset
  // from the second edge after its pin falls to the fourth edge after it rises.
  logic [1:0] core_sync = 2'b00;
  logic core_stage3 = 1'b0;
  logic core_stage4 = 1'b0;
  logic [1:0] fab_sync = 2'b00;
  logic fab_stage3 = 1'b0;
  logic fab_stage4 = 1'b0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};

  always @(posedge core_clk) begin
    core_stage3 <= core_sync[1];
    core_stage4 <= core_stage3;
  end

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n)
      fab_sync <= 2'b00;
    else
      fab_sync <= {fab_sync[0], 1'b1};

  always @(posedge fab_clk) begin
    fab_stage3 <= fab_sync[1];
    fab_stage4 <= fab_stage3;
  end

  wire core_in_reset = !core_stage4;
  wire fab_in_reset = !fab_stage4;
  wire fab_window = !fab_rst_n || fab_in_reset;

  // judging starts once the first reset has cleared the ports
  int core_edges = 0;
  int fab_edges = 0;
  bit core_judge = 1'b0;
  bit fab_judge = 1'b0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges == 6)
      core_judge <= 1'b1;
  end

  always @(posedge fab_clk) begin
    fab_edges <= fab_edges + 1;
    if (fab_edges == 6)
      fab_judge <= 1'b1;
  end

  // case files
  logic [131:0] in_beats [0:MAX_BEATS-1];
  logic [131:0] out_beats [0:MAX_BEATS-1];
  logic [47:0] register_writes [0:255];
  logic [47:0] register_writes_b [0:255];
  logic [255:0] gru_a [0:255];
  logic [255:0] gru_b [0:255];
  logic [255:0] gru_image [0:255];
  logic [31:0] counts [0:2];
  logic [31:0] counts_b [0:1];
  logic [31:0] gru_b_rows [0:255];

  int record_start [0:MAX_RECORDS-1];
  int record_length [0:MAX_RECORDS-1];
  int good_index [0:MAX_RECORDS-1];
  int record_count = 0;
  int good_count = 0;
  int bad_count = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string folder;
    int beat;
    folder = {"tests/cases/", name};
    case_name = name;
    foreach (in_beats[index])
      in_beats[index] = {1'b1, 131'b0};
    foreach (out_beats[index])
      out_beats[index] = {1'b1, 131'b0};
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;

    foreach (gru_a[row])
      gru_a[row] = '0;
    if (!file_exists({folder, "/count.hex"}) || !file_exists({folder, "/in.hex"}) ||
        !file_exists({folder, "/out.hex"}) || !file_exists({folder, "/gmem.hex"})) begin
      fail({"case files missing in ", folder});
      return;
    end
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/in.hex"}, in_beats);
    $readmemh({folder, "/out.hex"}, out_beats);
    $readmemh({folder, "/gmem.hex"}, gru_a);
    if (counts[0] != 0) begin
      if (!file_exists({folder, "/regs.hex"}))
        fail({"regs.hex missing in ", folder});
      else
        $readmemh({folder, "/regs.hex"}, register_writes);
    end

    if (counts[1] == 0 || counts[1] > MAX_BEATS || counts[2] > MAX_BEATS || counts[0] > 256) begin
      fail($sformatf("count.hex of %s holds %0d, %0d, %0d", name, counts[0], counts[1], counts[2]));
      return;
    end
    if (in_beats[counts[1] - 1][131] || (counts[1] < MAX_BEATS && !in_beats[counts[1]][131]))
      fail($sformatf("in.hex of %s does not hold %0d beats", name, counts[1]));
    if ((counts[2] > 0 && out_beats[counts[2] - 1][131]) || (counts[2] < MAX_BEATS && !out_beats[counts[2]][131]))
      fail($sformatf("out.hex of %s does not hold %0d beats", name, counts[2]));

    // split the input at every tlast
    record_count = 0;
    good_count = 0;
    bad_count = 0;
    beat = 0;
    while (beat < counts[1] && record_count < MAX_RECORDS) begin
      int length;
      length = 1;
      while (!in_beats[beat + length - 1][128] && beat + length < counts[1])
        length++;
      record_start[record_count] = beat;
      record_length[record_count] = length;
      if (length == RECORD_BEATS) begin
        good_index[record_count] = good_count;
        good_count++;
      end else begin
        good_index[record_count] = -1;
        bad_count++;
      end
      record_count++;
      beat += length;
    end
    if (beat != counts[1] || !in_beats[counts[1] - 1][128])
      fail($sformatf("in.hex of %s does not end on a tlast beat", name));
    if (good_count * OUTPUT_BEATS != counts[2])
      fail($sformatf("out.hex of %s holds %0d beats for %0d good records", name, counts[2], good_count));
    $display("case %s: %0d records, %0d good, %0d discarded", name, record_count, good_count, bad_count);
  endtask

  task automatic read_case_b;
    string folder;
    folder = {"tests/cases/", case_name};
    counts_b[0] = 0;
    counts_b[1] = 0;
    foreach (gru_b[row])
      gru_b[row] = '0;
    if (!file_exists({folder, "/count_b.hex"}) || !file_exists({folder, "/regs_b.hex"}) ||
        !file_exists({folder, "/gmem_b.hex"}) || !file_exists({folder, "/gmem_b_rows.hex"})) begin
      fail({"second configuration missing in ", folder});
      return;
    end
    $readmemh({folder, "/count_b.hex"}, counts_b);
    $readmemh({folder, "/regs_b.hex"}, register_writes_b);
    $readmemh({folder, "/gmem_b.hex"}, gru_b);
    $readmemh({folder, "/gmem_b_rows.hex"}, gru_b_rows);
    if (counts_b[0] == 0 || counts_b[0] > 256 || counts_b[1] > 256)
      fail($sformatf("count_b.hex of %s holds %0d, %0d", case_name, counts_b[0], counts_b[1]));
  endtask

  // streams
  int send_queue [$];
  int plan [$];
  int expected_records [$];
  bit restart_on_reset = 1'b0;
  bit stalls = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  bit sending = 1'b0;
  int send_record = 0;
  int send_beat = 0;
  int gap_left = 0;
  bit run_allowed = 1'b0;

  longint core_cycle = 0;
  longint input_done_cycle [0:MAX_RECORDS-1];
  longint output_done_cycle [0:MAX_RECORDS-1];
  int outputs_done = 0;
  real last_output_time = 0.0;
  int dropped_records = 0;
  int outputs_at_reset = 0;
  int mismatched_beats = 0;
  int record_mismatches = 0;

  bit receiving = 1'b0;
  int out_record = 0;
  int out_beat = 0;
  bit in_reset_seen = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_gap();
    int unsigned value;
    value = next_random();
    if (value[5:0] == 0)
      return 40 + int'(value[15:8]);
    if (value[7:6] == 0)
      return 1 + int'(value[11:9]);
    return 0;
  endfunction

  function automatic bit output_done(input int record);
    return good_index[record] >= 0 && output_done_cycle[good_index[record]] >= 0;
  endfunction

  initial begin
    foreach (input_done_cycle[index])
      input_done_cycle[index] = -1;
    foreach (output_done_cycle[index])
      output_done_cycle[index] = -1;
  end

  always @(posedge core_clk) begin
    bit handshake;
    logic [129:0] expected;
    logic [129:0] seen;
    core_cycle++;
    handshake = s_axis_tvalid && s_axis_tready;

    if (core_judge) begin

      // input side
      if (s_axis_tready && core_in_reset)
        fail("s_axis_tready high while the core domain is in reset");
      else if (s_axis_tready && !run_allowed && !(sending && send_beat > 0))
        fail("s_axis_tready high with RUN clear and no record in progress");
      if (handshake && sending) begin
        if (send_beat == record_length[send_record] - 1) begin
          input_done_cycle[send_record] = core_cycle;
          if (good_index[send_record] >= 0)
            expected_records.push_back(good_index[send_record]);
          sending = 1'b0;
        end else
          send_beat++;
        if (stalls)
          gap_left = draw_gap();
      end

      // core reset discards every record in flight
      if (core_in_reset && !in_reset_seen) begin
        in_reset_seen = 1'b1;
        run_allowed = 1'b0;
        outputs_at_reset = outputs_done;
        expected_records.delete();
        if (receiving) begin
          dropped_records++;
          note($sformatf("core reset cut output record %0d at beat %0d", out_record, out_beat));
        end
        receiving = 1'b0;
        sending = 1'b0;
        gap_left = 0;
        send_queue.delete();
        if (restart_on_reset)
          foreach (plan[index])
            if (!output_done(plan[index]))
              send_queue.push_back(plan[index]);
      end
      if (!core_in_reset)
        in_reset_seen = 1'b0;

      // output side
      if (m_axis_tvalid !== 1'b1) begin
        if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== 1'b0)
          fail($sformatf("m_axis not zero while m_axis_tvalid is low: tuser %b tlast %b tdata %h",
                         m_axis_tuser, m_axis_tlast, m_axis_tdata));
        if (receiving && out_beat >= FIRST_WEIGHT_BEAT)
          fail($sformatf("gap before beat %0d of output record %0d", out_beat, out_record));
      end else begin
        if (core_in_reset)
          fail("m_axis_tvalid high while the core domain is in reset");
        if (m_axis_tuser) begin
          if (receiving)
            fail($sformatf("m_axis_tuser at beat %0d of output record %0d", out_beat, out_record));
          receiving = 1'b0;
          if (expected_records.size() == 0)
            fail("output record with no complete input record in flight");
          else begin
            out_record = expected_records.pop_front();
            out_beat = 0;
            record_mismatches = 0;
            receiving = 1'b1;
          end
        end else if (!receiving)
          fail("output beat without m_axis_tuser and outside a record");
        if (receiving) begin
          expected = out_beats[out_record * OUTPUT_BEATS + out_beat][129:0];
          seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
          if (seen !== expected) begin
            mismatched_beats++;
            record_mismatches++;
          end
          if (seen !== expected && record_mismatches == 1)
            fail($sformatf("output record %0d beat %0d (cycle %0d): expected tuser %b tlast %b %h, got tuser %b tlast %b %h",
                           out_record, out_beat, core_cycle, expected[129], expected[128], expected[127:0],
                           seen[129], seen[128], seen[127:0]));
          out_beat++;
          if (out_beat == OUTPUT_BEATS) begin
            if (record_mismatches > 0)
              note($sformatf("output record %0d: %0d of %0d beats mismatched", out_record, record_mismatches, OUTPUT_BEATS));
            output_done_cycle[out_record] = core_cycle;
            last_output_time = $realtime;
            outputs_done++;
            receiving = 1'b0;
          end
        end
      end
    end

    // next input beat
    if (!sending && send_queue.size() > 0) begin
      send_record = send_queue.pop_front();
      send_beat = 0;
      sending = 1'b1;
    end
    if (gap_left > 0 && !(s_axis_tvalid && !handshake)) begin
      gap_left--;
      s_axis_tvalid <= 1'b0;
    end else if (sending) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= in_beats[record_start[send_record] + send_beat][127:0];
      s_axis_tlast <= in_beats[record_start[send_record] + send_beat][128];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end
  end

  // bus
  typedef struct {
    logic [15:0] address;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic response;
    bit done;
    bit taken_in_reset;
    bit done_in_reset;
    real taken_time;
    real done_time;
  } transfer_t;

  transfer_t bus [0:BUS_DEPTH-1];
  bit bus_abort = 1'b0;

  function automatic void set_transfer(input int index, input logic [15:0] address, input logic write,
                                       input logic [31:0] wdata, input logic [2:0] size,
                                       input logic [1:0] trans, input logic [2:0] burst);
    bus[index].address = address;
    bus[index].write = write;
    bus[index].wdata = wdata;
    bus[index].size = size;
    bus[index].trans = trans;
    bus[index].burst = burst;
    bus[index].rdata = 'x;
    bus[index].response = 1'bx;
    bus[index].done = 1'b0;
    bus[index].taken_in_reset = 1'b0;
    bus[index].done_in_reset = 1'b0;
    bus[index].taken_time = -1.0;
    bus[index].done_time = -1.0;
  endfunction

  task automatic drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_haddr = bus[index].address;
    ahb_htrans = bus[index].trans;
    ahb_hwrite = bus[index].write;
    ahb_hsize = bus[index].size;
    ahb_hburst = bus[index].burst;
  endtask

  task automatic drive_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hburst = SINGLE;
  endtask

  // Bus inputs change a fixed skew after the fab_clk edge, because a change at the edge
  // itself races the design's flops in Verilator. Tasks end at that point, so calls chain
  // without idle cycles.
  task automatic bus_align;
    if ($realtime - fab_rise_time > DRIVE_SKEW - 0.0005 && $realtime - fab_rise_time < DRIVE_SKEW + 0.0005)
      return;
    if ($realtime != fab_rise_time)
      @(posedge fab_clk);
    #(DRIVE_SKEW);
  endtask

  // pipelined master: the next address phase overlaps the current data phase
  task automatic bus_engine(input int count);
    int address_index;
    int data_index;
    int waits;
    bus_align();
    address_index = 0;
    data_index = -1;
    waits = 0;
    drive_address(0);
    forever begin
      @(posedge fab_clk);
      if (bus_abort) begin
        #(DRIVE_SKEW);
        drive_idle();
        return;
      end
      if (ahb_hready === 1'b1) begin
        if (data_index >= 0) begin
          bus[data_index].response = ahb_hresp;
          bus[data_index].rdata = ahb_hrdata;
          bus[data_index].done = 1'b1;
          bus[data_index].done_time = $realtime;
          bus[data_index].done_in_reset = fab_window;
        end
        data_index = address_index;
        if (data_index >= 0) begin
          bus[data_index].taken_time = $realtime;
          bus[data_index].taken_in_reset = fab_in_reset;
        end
        #(DRIVE_SKEW);
        if (data_index >= 0)
          ahb_hwdata = bus[data_index].wdata;
        if (address_index >= 0 && address_index + 1 < count) begin
          address_index++;
          drive_address(address_index);
        end else begin
          address_index = -1;
          drive_idle();
        end
        waits = 0;
        if (data_index < 0)
          return;
      end else begin
        waits++;
        if (waits > BUS_TIMEOUT) begin
          fail($sformatf("AHB transfer at %h not answered in %0d cycles", bus[data_index >= 0 ? data_index : 0].address, waits));
          #(DRIVE_SKEW);
          drive_idle();
          return;
        end
      end
    end
  endtask

  // one engine process serves every caller, which keeps the generated code small
  int bus_count = 0;
  bit bus_request = 1'b0;

  initial
    forever begin
      wait (bus_request);
      bus_engine(bus_count);
      bus_request = 1'b0;
    end

  task automatic bus_run(input int count);
    bus_count = count;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic response);
    set_transfer(0, address, write, wdata, size, NONSEQ, SINGLE);
    bus_run(1);
    rdata = bus[0].rdata;
    response = bus[0].response;
    if (!bus[0].done) begin
      fail($sformatf("AHB transfer at %h did not complete", address));
      response = 1'b1;
    end
  endtask

  function automatic logic [15:0] gru_address(input int row, input int word);
    return GRU_MEMORY_ADDRESS + 16'(row * 32 + word * 4);
  endfunction

  task automatic read_gru_row(input int row, output logic [255:0] data, output bit ok);
    for (int word = 0; word < 8; word++)
      set_transfer(word, gru_address(row, word), 1'b0, 32'h0, 3'd2, NONSEQ, SINGLE);
    bus_run(8);
    ok = 1'b1;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = bus[word].rdata;
      if (!bus[word].done || bus[word].response !== 1'b0)
        ok = 1'b0;
    end
    if (!ok)
      fail($sformatf("GRU memory read of row %0d failed", row));
  endtask

  // register and memory operations
  typedef enum int {
    TRANSFER, READ_CHECK, WRITE_CHECK, ERROR_CHECK, STATUS_WAIT, CORE_READY, GRU_WRITE, GRU_CHECK_ROW, GRU_CHECK_WORD
  } operation_t;

  operation_t op_kind;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic op_write;
  logic [2:0] op_size;
  int op_count;
  bit op_flag;
  string op_what;
  int op_rows [$];
  logic [31:0] op_rdata;
  logic op_response;
  bit op_request = 1'b0;

  // Every operation runs in this one process, since Verilator copies a task into each
  // place that calls it and the bench would otherwise compile for minutes.
  initial
    forever begin
      logic [31:0] data;
      logic response;
      logic [255:0] row_data;
      logic [255:0] expected;
      bit ok;
      int count;
      wait (op_request);
      case (op_kind)
        TRANSFER:
          ahb_transfer(op_address, op_write, op_data, op_size, op_rdata, op_response);

        READ_CHECK: begin
          ahb_transfer(op_address, 1'b0, 32'h0, 3'd2, data, response);
          if (response !== 1'b0)
            fail($sformatf("read of %s at %h answered ERROR", op_what, op_address));
          else if (op_mask == 32'hFFFF_FFFF && data !== op_data)
            fail($sformatf("%s at %h reads %h, expected %h", op_what, op_address, data, op_data));
          else if ((data & op_mask) !== op_data)
            fail($sformatf("%s at %h reads %h, expected %h under mask %h", op_what, op_address, data, op_data, op_mask));
        end

        WRITE_CHECK: begin
          ahb_transfer(op_address, 1'b1, op_data, 3'd2, data, response);
          if (response !== 1'b0)
            fail($sformatf("write of %h to %s at %h answered ERROR", op_data, op_what, op_address));
        end

        ERROR_CHECK: begin
          ahb_transfer(op_address, op_write, 32'hFFFF_FFFF, op_size, data, response);
          if (response !== 1'b1)
            fail($sformatf("%s %s at %h size %0d answered OKAY, expected ERROR", direction_name(op_write),
                           op_what, op_address, op_size));
        end

        STATUS_WAIT: begin
          op_response = 1'b1;
          for (int attempt = 0; attempt < op_count && op_response; attempt++) begin
            ahb_transfer(STATUS_ADDRESS, 1'b0, 32'h0, 3'd2, data, response);
            if (response === 1'b0 && (data & op_mask) === op_data)
              op_response = 1'b0;
          end
          if (op_response)
            fail($sformatf("STATUS never showed %s (last %h)", op_what, data));
        end

        // the first accesses after a reset may see core_ready low and get ERROR
        CORE_READY: begin
          response = 1'b1;
          for (int attempt = 0; attempt < 64 && response; attempt++) begin
            ahb_transfer(ID_ADDRESS, 1'b0, 32'h0, 3'd2, data, response);
            if (response === 1'b0 && data !== ID_VALUE)
              fail($sformatf("ID reads %h after %s", data, op_what));
          end
          if (response)
            fail({"AHB answers ERROR for 64 reads after ", op_what});
        end

        GRU_WRITE: begin
          count = 0;
          foreach (op_rows[index]) begin
            row_data = op_flag ? gru_b[op_rows[index]] : gru_a[op_rows[index]];
            for (int word = 0; word < 8; word++) begin
              set_transfer(count, gru_address(op_rows[index], word), 1'b1, row_data[32 * word +: 32], 3'd2, NONSEQ, SINGLE);
              count++;
            end
          end
          bus_run(count);
          count = 0;
          foreach (op_rows[index])
            for (int word = 0; word < 8; word++) begin
              if (!bus[count].done || bus[count].response !== 1'b0)
                fail($sformatf("GRU memory write of row %0d word %0d failed", op_rows[index], word));
              else
                gru_image[op_rows[index]][32 * word +: 32] = bus[count].wdata;
              count++;
            end
        end

        GRU_CHECK_ROW: begin
          read_gru_row(op_count, row_data, ok);
          if (ok && row_data !== gru_image[op_count])
            fail($sformatf("%s: GRU memory row %0d reads %h, expected %h", op_what, op_count, row_data, gru_image[op_count]));
        end

        // a write that a reset cut may or may not have been done, and the rest of its row is kept
        GRU_CHECK_WORD: begin
          read_gru_row(int'(op_address), row_data, ok);
          if (ok) begin
            expected = gru_image[op_address];
            if (op_flag ? row_data[32 * op_count +: 32] === op_data : op_response === 1'b0)
              expected[32 * op_count +: 32] = op_data;
            if (row_data !== expected)
              fail($sformatf("%s: GRU memory row %0d reads %h, expected %h (word %0d, %s)", op_what, op_address,
                             row_data, expected, op_count, op_flag ? "cut" : response_name(op_response)));
            gru_image[op_address] = row_data;
          end
        end
      endcase
      op_request = 1'b0;
    end

  task automatic operate(input operation_t kind, input logic [15:0] address, input logic [31:0] data,
                         input logic [31:0] mask, input logic write, input logic [2:0] size, input string what);
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_mask = mask;
    op_write = write;
    op_size = size;
    op_what = what;
    op_request = 1'b1;
    wait (!op_request);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic response);
    operate(TRANSFER, address, 32'h0, 32'h0, 1'b0, 3'd2, "");
    data = op_rdata;
    response = op_response;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output logic response);
    operate(TRANSFER, address, data, 32'h0, 1'b1, 3'd2, "");
    response = op_response;
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    operate(READ_CHECK, address, expected, 32'hFFFF_FFFF, 1'b0, 3'd2, what);
  endtask

  task automatic read_masked(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    operate(READ_CHECK, address, expected, mask, 1'b0, 3'd2, what);
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input string what);
    operate(WRITE_CHECK, address, data, 32'h0, 1'b1, 3'd2, what);
  endtask

  task automatic error_check(input logic [15:0] address, input logic write, input logic [2:0] size, input string what);
    operate(ERROR_CHECK, address, 32'h0, 32'h0, write, size, what);
  endtask

  task automatic ctrl_write(input logic [31:0] data);
    if (data[0])
      run_allowed = 1'b1;
    write_check(CTRL_ADDRESS, data, "CTRL");
    if (!data[0])
      run_allowed = 1'b0;
  endtask

  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    op_count = tries;
    operate(STATUS_WAIT, STATUS_ADDRESS, value, mask, 1'b0, 3'd2, what);
  endtask

  task automatic wait_core_ready(input string where);
    operate(CORE_READY, ID_ADDRESS, 32'h0, 32'h0, 1'b0, 3'd2, where);
  endtask

  task automatic write_gru_rows(input int rows [$], input bit second);
    op_rows = rows;
    op_flag = second;
    operate(GRU_WRITE, 16'h0, 32'h0, 32'h0, 1'b1, 3'd2, "");
  endtask

  task automatic load_gru_memory;
    int rows [$];
    for (int row = 0; row < 256; row++)
      rows.push_back(row);
    write_gru_rows(rows, 1'b0);
  endtask

  task automatic check_gru_row(input int row, input string what);
    op_count = row;
    operate(GRU_CHECK_ROW, 16'h0, 32'h0, 32'h0, 1'b0, 3'd2, what);
  endtask

  task automatic check_gru_word(input int row, input int word, input logic [31:0] written,
                                input logic response, input bit cut, input string what);
    op_count = word;
    op_flag = cut;
    op_response = response;
    operate(GRU_CHECK_WORD, 16'(row), written, 32'h0, 1'b0, 3'd2, what);
  endtask

  // register set
  localparam int REGISTER_COUNT = 12;
  logic [15:0] register_address [0:REGISTER_COUNT-1] = '{
    ID_ADDRESS, CTRL_ADDRESS, STATUS_ADDRESS, ERRORS_ADDRESS, FRAME_COUNT_ADDRESS, GRU_SHIFT_ADDRESS,
    LOG_SHIFT_ADDRESS, LOG_OFFSET_ADDRESS, BAND_START_ADDRESS, BAND_START_ADDRESS + 16'h4,
    BAND_START_ADDRESS + 16'h8, BAND_START_ADDRESS + 16'hC
  };
  logic [31:0] register_reset [0:REGISTER_COUNT-1] = '{
    ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0000_0404, 32'h0000_0505, 32'h1400_1400,
    32'h1810_0800, 32'h3830_2820, 32'h5850_4840, 32'h7870_6860
  };
  logic [31:0] register_mask [0:REGISTER_COUNT-1] = '{
    32'h0, 32'h3, 32'hF, 32'hFFFF, 32'h0, 32'h0000_1F1F, 32'h0000_0F0F, 32'hFFFF_FFFF,
    32'h7F7F_7F00, 32'h7F7F_7F7F, 32'h7F7F_7F7F, 32'h7F7F_7F7F
  };
  string register_name [0:REGISTER_COUNT-1] = '{
    "ID", "CTRL", "STATUS", "RECORD_ERRORS", "FRAME_COUNT", "GRU_SHIFT", "LOG_SHIFT", "LOG_OFFSET",
    "BAND_START0", "BAND_START1", "BAND_START2", "BAND_START3"
  };

  task automatic check_reset_values(input string when);
    for (int index = 0; index < REGISTER_COUNT; index++)
      read_check(register_address[index], register_reset[index], {register_name[index], " ", when});
  endtask

  task automatic restore_staged;
    for (int index = 5; index < REGISTER_COUNT; index++)
      write_check(register_address[index], register_reset[index], register_name[index]);
  endtask

  // run steps
  task automatic apply_register_writes(input bit second, input bit keep_run);
    int count;
    logic [47:0] line;
    logic [31:0] data;
    count = second ? counts_b[0] : counts[0];
    for (int index = 0; index < count; index++) begin
      line = second ? register_writes_b[index] : register_writes[index];
      data = line[31:0];
      if (line[47:32] == CTRL_ADDRESS) begin
        if (keep_run)
          data = data | RUN_BIT;
        ctrl_write(data);
      end else
        write_check(line[47:32], data, $sformatf("configuration line %0d", index));
    end
    if (!second && count > 0)
      status_wait(COMMIT_BIT, 32'h0, 50, "COMMIT_PENDING clear after the configuration");
  endtask

  task automatic start_up(input string name, input bit load_memory);
    read_case(name);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    #(core_period * 0.37) core_rst_n = 1'b1;
    #(fab_period * 1.21) fab_rst_n = 1'b1;
    while (core_in_reset || fab_in_reset)
      @(posedge fab_clk);
    wait_core_ready("the power-on reset");
    if (load_memory) begin
      load_gru_memory();
      apply_register_writes(1'b0, 1'b0);
    end
  endtask

  task automatic send(input int first, input int last);
    for (int record = first; record <= last; record++) begin
      plan.push_back(record);
      send_queue.push_back(record);
    end
  endtask

  task automatic wait_outputs(input int count, input int limit);
    int waited;
    waited = 0;
    stage = $sformatf("waiting for %0d output records", count);
    while (outputs_done < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d output records after %0d cycles", outputs_done, count, waited));
        return;
      end
    end
    repeat (300) @(posedge core_clk);
  endtask

  task automatic wait_core_release;
    do
      @(posedge core_clk);
    while (!(core_rst_n && core_stage3 && !core_stage4));
  endtask

  task automatic wait_fab_release;
    do
      @(posedge fab_clk);
    while (!(fab_rst_n && fab_stage3 && !fab_stage4));
  endtask

  // the pin changes between edges, at a fraction of the period after one
  task automatic core_release_between_edges;
    @(posedge core_clk);
    #(core_period * 0.63);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_between_edges;
    #(fab_period * 0.37);
    fab_rst_n = 1'b0;
    bus_abort = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
  endtask

  task automatic fab_release_between_edges;
    @(posedge fab_clk);
    #(fab_period * 0.58);
    fab_rst_n = 1'b1;
  endtask

  // an access just after a reset may get ERROR while core_ready rises, and then it changes nothing
  task automatic first_access_read(input logic [15:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    logic response;
    ahb_read(address, data, response);
    if (response === 1'b0 && data !== expected)
      fail($sformatf("first read after %s at %h returns %h, expected %h", where, address, data, expected));
    note($sformatf("first access after %s answered %s", where, response_name(response)));
  endtask

  task automatic check_finish(input int records);
    read_check(FRAME_COUNT_ADDRESS, 32'(records), "FRAME_COUNT");
    read_check(STATUS_ADDRESS, RUN_BIT, "STATUS after the last record");
  endtask

  function automatic string direction_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(input logic response);
    if (response === 1'b0)
      return "OKAY";
    return "ERROR";
  endfunction

  task automatic wait_input_done(input int record, input int limit);
    int waited;
    waited = 0;
    stage = $sformatf("waiting for input record %0d to be taken", record);
    while (input_done_cycle[record] < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("input record %0d not taken after %0d cycles", record, waited));
        return;
      end
    end
  endtask

  function automatic int frame_limit(input int records);
    return 3000 * records + 6000;
  endfunction

  // runs
  task automatic run_workload;
    longint interval;
    longint largest;
    longint smallest;
    ctrl_write(RUN_BIT);
    $display("FIGURE stream_start_ns %0d", longint'($realtime));
    send(0, record_count - 1);
    wait_outputs(good_count, frame_limit(good_count));
    $display("FIGURE stream_end_ns %0d", longint'(last_output_time));
    check_finish(good_count);
    largest = 0;
    smallest = 1 << 30;
    for (int record = 2; record < good_count; record++) begin
      interval = output_done_cycle[record] - output_done_cycle[record - 1];
      if (interval > largest)
        largest = interval;
      if (interval < smallest)
        smallest = interval;
    end
    note($sformatf("frame intervals from %0d to %0d cycles", smallest, largest));
    if (good_count < 3)
      fail("too few records for a steady state");
    else begin
      $display("FIGURE frame_cycles %0d", largest);
      if (largest > longint'(FRAME_GOAL))
        fail($sformatf("frame_cycles %0d exceeds %0d", largest, FRAME_GOAL));
    end
  endtask

  task automatic run_idle;
    longint latency;
    ctrl_write(RUN_BIT);
    send(0, 0);

    // a frame in drain alone keeps BUSY
    stage = "waiting for the weight beats of output record 0";
    while (!(receiving && out_record == 0 && out_beat >= 40))
      @(posedge core_clk);
    read_check(STATUS_ADDRESS, RUN_BIT | BUSY_BIT, "STATUS in the drain of record 0");
    if (!receiving)
      fail("STATUS read in the drain of record 0 ended after the drain");
    wait_outputs(1, frame_limit(1));
    if (output_done_cycle[0] >= 0) begin
      latency = output_done_cycle[0] - input_done_cycle[0];
      $display("FIGURE idle_latency_cycles %0d", latency);
      if (latency > longint'(LATENCY_GOAL))
        fail($sformatf("idle_latency_cycles %0d exceeds %0d", latency, LATENCY_GOAL));
    end
    read_check(STATUS_ADDRESS, RUN_BIT, "STATUS with the block idle");

    // back to back from idle, each record with its own hidden state
    send(1, record_count - 1);
    wait_outputs(good_count, frame_limit(good_count));
    check_finish(good_count);
  endtask

  task automatic run_stalls;
    ctrl_write(RUN_BIT);
    send(0, record_count - 1);
    wait_outputs(good_count, 2 * frame_limit(good_count));
    check_finish(good_count);
  endtask

  task automatic run_errors;
    ctrl_write(RUN_BIT);
    send(0, record_count - 1);
    wait_outputs(good_count, frame_limit(record_count));
    check_finish(good_count);
    if (bad_count != 2)
      note($sformatf("errors case holds %0d discarded records", bad_count));
    read_check(ERRORS_ADDRESS, 32'(bad_count), "RECORD_ERRORS");
    write_check(ERRORS_ADDRESS, 32'h0000_0001, "RECORD_ERRORS");
    read_check(ERRORS_ADDRESS, 32'h0, "RECORD_ERRORS after a write");
  endtask

  task automatic run_ahb;
    logic [31:0] data;
    check_reset_values("after reset");

    // writes and readback
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (index == 1)
        continue;
      write_check(register_address[index], 32'hFFFF_FFFF, register_name[index]);
      if (index == 3)
        read_check(register_address[index], 32'h0, "RECORD_ERRORS after a write");
      else if (index >= 5)
        read_check(register_address[index], register_mask[index], {register_name[index], " after all ones"});
      else
        read_check(register_address[index], register_reset[index], {register_name[index], " after a write to a read-only register"});
    end
    for (int index = 5; index < REGISTER_COUNT; index++) begin
      data = 32'h5A3C_96E1 ^ (32'h0101_0101 * index);
      write_check(register_address[index], data, register_name[index]);
      read_check(register_address[index], data & register_mask[index], {register_name[index], " after a pattern"});
    end
    write_check(CTRL_ADDRESS, 32'hFFFF_FFFC, "CTRL");
    read_check(CTRL_ADDRESS, 32'h0, "CTRL after writes to unused bits");

    // two writes to one address in a row
    set_transfer(0, LOG_OFFSET_ADDRESS, 1'b1, 32'h1111_2222, 3'd2, NONSEQ, SINGLE);
    set_transfer(1, LOG_OFFSET_ADDRESS, 1'b1, 32'h3333_4444, 3'd2, NONSEQ, SINGLE);
    set_transfer(2, LOG_OFFSET_ADDRESS, 1'b0, 32'h0, 3'd2, NONSEQ, SINGLE);
    bus_run(3);
    if (bus[2].response !== 1'b0 || bus[2].rdata !== 32'h3333_4444)
      fail($sformatf("LOG_OFFSET after two writes reads %h (%b), expected 33334444", bus[2].rdata, bus[2].response));

    // bursts of four
    for (int beat = 0; beat < 4; beat++)
      set_transfer(beat, BAND_START_ADDRESS + 16'(4 * beat), 1'b1, 32'h0403_0201 * (beat + 1) + 32'h1010_1010,
                   3'd2, beat == 0 ? NONSEQ : SEQ, INCR4);
    bus_run(4);
    for (int beat = 0; beat < 4; beat++)
      set_transfer(beat, BAND_START_ADDRESS + 16'(4 * beat), 1'b0, 32'h0, 3'd2, beat == 0 ? NONSEQ : SEQ, INCR4);
    bus_run(4);
    for (int beat = 0; beat < 4; beat++) begin
      data = (32'h0403_0201 * (beat + 1) + 32'h1010_1010) & register_mask[8 + beat];
      if (bus[beat].response !== 1'b0 || bus[beat].rdata !== data)
        fail($sformatf("burst read of BAND_START%0d returns %h (%b), expected %h", beat, bus[beat].rdata, bus[beat].response, data));
    end
    restore_staged();
    check_reset_values("after restoring");

    // error responses
    error_check(ID_ADDRESS, 1'b0, 3'd0, "with byte size");
    error_check(ID_ADDRESS, 1'b0, 3'd1, "with halfword size");
    error_check(ID_ADDRESS, 1'b0, 3'd3, "with doubleword size");
    error_check(GRU_SHIFT_ADDRESS, 1'b1, 3'd1, "GRU_SHIFT with halfword size");
    error_check(16'h0002, 1'b0, 3'd2, "unaligned");
    error_check(GRU_SHIFT_ADDRESS + 16'h1, 1'b1, 3'd2, "GRU_SHIFT unaligned");
    error_check(ID_ADDRESS, 1'b0, 3'd6, "with size 6");
    error_check(16'h0030, 1'b0, 3'd2, "unmapped");
    error_check(16'h0030, 1'b1, 3'd2, "unmapped");
    for (int bit_index = 6; bit_index < 16; bit_index++)
      if (bit_index != 13)
        error_check(16'h1 << bit_index, 1'b0, 3'd2, "unmapped");
    error_check(16'h1FFC, 1'b0, 3'd2, "unmapped");
    error_check(16'h6000, 1'b1, 3'd2, "unmapped");
    error_check(16'hA000, 1'b0, 3'd2, "unmapped");
    error_check(16'hFFFC, 1'b0, 3'd2, "unmapped");
    check_reset_values("after ERROR writes");

    // gru memory, with a burst row and a single word read-modify-write
    set_transfer(0, ID_ADDRESS, 1'b0, 32'h0, 3'd2, NONSEQ, SINGLE);
    bus_run(1);
    note($sformatf("a register read has a data phase of %0.1f fab_clk cycles", (bus[0].done_time - bus[0].taken_time) / fab_period));
    load_gru_memory();
    note($sformatf("a GRU memory write has a data phase of %0.1f fab_clk cycles on average",
                   (bus[2047].done_time - bus[0].taken_time) / fab_period / 2048.0));
    error_check(GRU_MEMORY_ADDRESS + 16'h2, 1'b1, 3'd2, "GRU_MEMORY unaligned");
    error_check(GRU_MEMORY_ADDRESS, 1'b1, 3'd0, "GRU_MEMORY with byte size");
    foreach (gru_image[index])
      if (index % 37 == 0 || index >= 248)
        check_gru_row(index, "after loading");
    for (int word = 0; word < 8; word++)
      set_transfer(word, gru_address(253, word), 1'b1, 32'hC0DE_0000 + word, 3'd2, word == 0 ? NONSEQ : SEQ, INCR8);
    bus_run(8);
    for (int word = 0; word < 8; word++)
      gru_image[253][32 * word +: 32] = 32'hC0DE_0000 + word;
    for (int word = 0; word < 8; word++)
      set_transfer(word, gru_address(253, word), 1'b0, 32'h0, 3'd2, word == 0 ? NONSEQ : SEQ, INCR8);
    bus_run(8);
    for (int word = 0; word < 8; word++)
      if (bus[word].response !== 1'b0 || bus[word].rdata !== 32'hC0DE_0000 + word)
        fail($sformatf("burst read of GRU memory row 253 word %0d returns %h", word, bus[word].rdata));
    write_check(gru_address(252, 5), 32'h600D_F00D, "GRU_MEMORY");
    gru_image[252][32 * 5 +: 32] = 32'h600D_F00D;
    check_gru_row(252, "after a one-word write");

    // staged write while a commit is pending
    ctrl_write(RUN_BIT);
    send(0, 0);
    wait_input_done(0, frame_limit(1));
    status_wait(BUSY_BIT, BUSY_BIT, 50, "BUSY for record 0");
    ctrl_write(RUN_BIT | COMMIT_BIT);
    read_check(CTRL_ADDRESS, RUN_BIT | COMMIT_BIT, "CTRL with a commit pending");
    read_masked(STATUS_ADDRESS, ~GRU_BIT, RUN_BIT | COMMIT_BIT | BUSY_BIT, "STATUS with a commit pending");
    error_check(GRU_SHIFT_ADDRESS, 1'b1, 3'd2, "GRU_SHIFT with a commit pending");
    error_check(BAND_START_ADDRESS + 16'h8, 1'b1, 3'd2, "BAND_START2 with a commit pending");
    read_check(GRU_SHIFT_ADDRESS, 32'h0000_0404, "GRU_SHIFT after a write during the commit");
    read_check(BAND_START_ADDRESS + 16'h8, 32'h5850_4840, "BAND_START2 after a write during the commit");
    status_wait(COMMIT_BIT, 32'h0, 2000, "COMMIT_PENDING clear");
    read_check(CTRL_ADDRESS, RUN_BIT, "CTRL after the commit");
    write_check(GRU_SHIFT_ADDRESS, 32'h0000_0303, "GRU_SHIFT after the commit");
    read_check(GRU_SHIFT_ADDRESS, 32'h0000_0303, "GRU_SHIFT after the commit");
    wait_outputs(1, frame_limit(1));
    check_finish(1);

    // RUN cleared in the middle of a record, which still comes out, while the next one waits
    send(1, 1);
    stage = "waiting for beat 200 of input record 1";
    while (!(sending && send_record == 1 && send_beat >= 200))
      @(posedge core_clk);
    ctrl_write(32'h0);
    send(2, 2);
    wait_outputs(2, frame_limit(1));
    repeat (1000) @(posedge core_clk);
    if (input_done_cycle[2] >= 0)
      fail("input record 2 taken with RUN clear");
    read_check(STATUS_ADDRESS, 32'h0, "STATUS with RUN clear");
    ctrl_write(RUN_BIT);
    wait_outputs(3, frame_limit(1));
    check_finish(3);
  endtask

  task automatic run_config;
    int rows [$];
    real started;
    read_case_b();
    ctrl_write(RUN_BIT);
    send(0, 0);

    // set B and its commit while record 0 computes
    wait_input_done(0, frame_limit(1));
    status_wait(BUSY_BIT, BUSY_BIT, 50, "BUSY for record 0");
    apply_register_writes(1'b1, 1'b1);
    read_masked(STATUS_ADDRESS, ~GRU_BIT, RUN_BIT | COMMIT_BIT | BUSY_BIT, "STATUS after set B");

    // rows of B while record 0 runs its GRU phase
    // Records 1 to 3 are held back until the rows are written, because each word is a
    // read-modify-write and the rows can take longer than the gap to the next GRU phase.
    status_wait(GRU_BIT, GRU_BIT, 200, "GRU for record 0");
    read_check(STATUS_ADDRESS, RUN_BIT | COMMIT_BIT | BUSY_BIT | GRU_BIT, "STATUS in the GRU phase of record 0");
    for (int index = 0; index < counts_b[1]; index++)
      rows.push_back(int'(gru_b_rows[index]));
    started = $realtime;
    write_gru_rows(rows, 1'b1);
    note($sformatf("%0d rows of B written in %0.1f ns", rows.size(), $realtime - started));
    send(1, record_count - 1);

    wait_outputs(good_count, frame_limit(good_count));
    check_finish(good_count);
    foreach (rows[index])
      check_gru_row(rows[index], "after set B");
  endtask

  task automatic run_core_reset_in;
    restart_on_reset = 1'b1;
    ctrl_write(RUN_BIT);
    send(0, record_count - 1);

    // A set that the reset must clear, committed while record 1 computes. Only records 2 and 3
    // start with it, and the reset discards both.
    wait_outputs(1, frame_limit(1));
    write_check(GRU_SHIFT_ADDRESS, 32'h0000_0A0B, "GRU_SHIFT");
    write_check(LOG_OFFSET_ADDRESS, 32'h0123_4567, "LOG_OFFSET");
    write_check(BAND_START_ADDRESS + 16'h4, 32'h3A30_2820, "BAND_START1");
    ctrl_write(RUN_BIT | COMMIT_BIT);
    status_wait(COMMIT_BIT, 32'h0, 2000, "COMMIT_PENDING clear");

    wait_input_done(record_count - 2, frame_limit(record_count));
    stage = "waiting for beat 300 of the last input record";
    while (!(sending && send_record == record_count - 1 && send_beat >= 300))
      @(posedge core_clk);
    if (output_done_cycle[2] >= 0)
      fail("output record 2 left before the core reset");

    // reset in the weights of the last record, between edges, with a beat on offer and taken
    do begin
      @(posedge core_clk);
      #(core_period * 0.41);
    end while (!(s_axis_tvalid && s_axis_tready));
    core_rst_n = 1'b0;
    note($sformatf("core reset at input record %0d beat %0d", send_record, send_beat));

    // accesses while the core domain is in reset
    while (!core_in_reset)
      @(posedge core_clk);
    repeat (4) @(posedge fab_clk);
    error_check(ID_ADDRESS, 1'b0, 3'd2, "ID during a core reset");
    error_check(GRU_SHIFT_ADDRESS, 1'b1, 3'd2, "GRU_SHIFT during a core reset");
    repeat (20) @(posedge fab_clk);
    core_release_between_edges();

    wait_core_release();
    @(posedge fab_clk);
    first_access_read(GRU_SHIFT_ADDRESS, 32'h0000_0404, "the core reset");
    wait_core_ready("the core reset");
    check_reset_values("after a core reset");

    // nothing is taken before RUN is set again
    repeat (300) @(posedge core_clk);
    ctrl_write(RUN_BIT);
    wait_outputs(good_count, frame_limit(good_count));
    check_finish(good_count - outputs_at_reset);
  endtask

  task automatic run_core_reset_out;
    restart_on_reset = 1'b1;
    ctrl_write(RUN_BIT);
    send(0, record_count - 1);

    stage = "waiting for beat 150 of output record 1";
    while (!(receiving && out_record == 1 && out_beat >= 150))
      @(posedge core_clk);
    do begin
      @(posedge core_clk);
      #(core_period * 0.41);
    end while (!m_axis_tvalid);
    core_rst_n = 1'b0;
    repeat (30) @(posedge fab_clk);
    core_release_between_edges();

    wait_core_release();
    @(posedge fab_clk);
    first_access_read(CTRL_ADDRESS, 32'h0, "the core reset");
    wait_core_ready("the core reset");
    ctrl_write(RUN_BIT);
    wait_outputs(good_count, frame_limit(good_count));
    if (dropped_records != 1)
      fail($sformatf("%0d output records cut, expected 1", dropped_records));
    check_finish(good_count - outputs_at_reset);
  endtask

  task automatic run_fab_reset;
    logic response;
    logic [31:0] data;
    ctrl_write(RUN_BIT);
    send(0, record_count - 1);
    repeat (700) @(posedge core_clk);

    // reset during a gru memory read, then a write in the first cycle after the release
    set_transfer(0, gru_address(252, 0), 1'b0, 32'h0, 3'd2, NONSEQ, SINGLE);
    fork
      bus_run(1);
      begin
        @(posedge fab_clk);
        @(posedge fab_clk);
        fab_reset_between_edges();
      end
    join
    repeat (10) @(posedge fab_clk);
    fab_release_between_edges();
    bus_abort = 1'b0;
    wait_fab_release();
    ahb_write(gru_address(252, 1), 32'hFAB0_0001, response);
    note($sformatf("first access after the fab reset answered %s", response_name(response)));
    wait_core_ready("the fab reset");
    check_gru_word(252, 1, 32'hFAB0_0001, response, 1'b0, "write after a fab reset");

    // reset during a gru memory write, then an address phase before the slave leaves reset
    repeat (200) @(posedge core_clk);
    set_transfer(0, gru_address(253, 2), 1'b1, 32'hFAB0_0002, 3'd2, NONSEQ, SINGLE);
    fork
      bus_run(1);
      begin
        @(posedge fab_clk);
        @(posedge fab_clk);
        fab_reset_between_edges();
      end
    join
    repeat (8) @(posedge fab_clk);
    fab_release_between_edges();

    // the master leaves reset with the pin, two edges before the slave does
    @(posedge fab_clk);
    bus_abort = 1'b0;
    set_transfer(0, GRU_SHIFT_ADDRESS, 1'b1, 32'h0000_0707, 3'd2, NONSEQ, SINGLE);
    bus_run(1);
    if (!bus[0].taken_in_reset)
      fail("address phase during the fab reset was not taken (HREADYOUT low in reset)");
    if (!bus[0].done || bus[0].response !== 1'b1)
      fail("write taken in the fab reset did not end with ERROR");
    if (bus[0].done && bus[0].done_in_reset)
      fail("write taken in the fab reset ended before the release");
    ahb_read(FRAME_COUNT_ADDRESS, data, response);
    note($sformatf("first access after the fab reset answered %s", response_name(response)));
    wait_core_ready("the second fab reset");
    read_check(GRU_SHIFT_ADDRESS, 32'h0000_0404, "GRU_SHIFT after a write taken in the fab reset");
    check_gru_word(253, 2, 32'hFAB0_0002, 1'b1, 1'b1, "write cut by a fab reset");
    read_check(CTRL_ADDRESS, RUN_BIT, "CTRL after fab resets");

    wait_outputs(good_count, frame_limit(good_count));
    check_finish(good_count);
  endtask

  task automatic core_reset_during(input logic [15:0] address, input logic write, input logic [31:0] data,
                                   input bit in_gru_phase, input string what, output logic response);
    set_transfer(0, address, write, data, 3'd2, NONSEQ, SINGLE);
    fork
      bus_run(1);
      begin
        repeat (in_gru_phase ? 6 : 1) @(posedge fab_clk);
        if (in_gru_phase && bus[0].done)
          fail({what, " did not wait for the GRU phase"});
        #(fab_period * 0.53);
        core_rst_n = 1'b0;
      end
    join
    response = bus[0].done ? bus[0].response : 1'bx;
    if (in_gru_phase && response !== 1'b1)
      fail({what, " cut by a core reset did not end with ERROR"});
    repeat (30) @(posedge fab_clk);
    core_release_between_edges();
    wait_core_release();
    @(posedge fab_clk);
  endtask

  task automatic run_core_reset_ahb;
    logic response;
    logic first_response;
    logic [31:0] data;

    // read waiting in a gru phase
    ctrl_write(RUN_BIT);
    send(0, 0);
    status_wait(GRU_BIT, GRU_BIT, 400, "GRU for record 0");
    core_reset_during(gru_address(254, 3), 1'b0, 32'h0, 1'b1, "GRU memory read", response);
    first_access_read(ID_ADDRESS, ID_VALUE, "a core reset during a read");
    wait_core_ready("a core reset during a read");

    // write waiting in a gru phase
    ctrl_write(RUN_BIT);
    send(1, 1);
    status_wait(GRU_BIT, GRU_BIT, 400, "GRU for record 1");
    core_reset_during(gru_address(254, 5), 1'b1, 32'hC0E0_0005, 1'b1, "GRU memory write", response);
    first_access_read(gru_address(254, 6), gru_image[254][32 * 6 +: 32], "a core reset during a write");
    wait_core_ready("a core reset during a write");
    check_gru_word(254, 5, 32'hC0E0_0005, 1'b1, 1'b1, "write cut by a core reset");

    // write in an idle block, cut in its read-modify-write, then a write in the first cycle after
    core_reset_during(gru_address(255, 0), 1'b1, 32'hC0E0_0100, 1'b0, "GRU memory write", response);
    ahb_write(gru_address(255, 1), 32'hC0E0_0101, first_response);
    note($sformatf("write cut in an idle block answered %s, first access after %s",
                   response_name(response), response_name(first_response)));
    wait_core_ready("a core reset in an idle block");
    if (first_response === 1'b0)
      gru_image[255][32 +: 32] = 32'hC0E0_0101;
    check_gru_word(255, 0, 32'hC0E0_0100, response, response !== 1'b0, "write cut by a core reset");

    // later records use the kept memory
    ctrl_write(RUN_BIT);
    send(2, record_count - 1);
    wait_outputs(good_count - 2, frame_limit(good_count));
    check_finish(good_count - 2);
  endtask

  task automatic run_corners;
    ctrl_write(RUN_BIT);
    send(0, record_count - 1);
    wait_outputs(good_count, frame_limit(record_count));
    check_finish(good_count);
  endtask

  // bus monitor
  bit error_first = 1'b0;

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n)
      error_first <= 1'b0;
    else begin
      if (fab_judge && data_phase) begin
        if (error_first && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
          fail($sformatf("second ERROR cycle shows HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
        else if (!error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
          fail("ERROR response without its first cycle");
        if (fab_in_reset && ahb_hreadyout === 1'b1)
          fail("transfer completed while the fab domain is in reset");
      end
      error_first <= data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end

  // stream assertions
  property no_beat_in_reset;
    @(posedge core_clk) disable iff (!core_judge || finished) core_in_reset |-> !(s_axis_tvalid && s_axis_tready);
  endproperty

  property no_output_in_reset;
    @(posedge core_clk) disable iff (!core_judge || finished) core_in_reset |-> !m_axis_tvalid;
  endproperty

  property user_on_first_beat;
    @(posedge core_clk) disable iff (!core_judge || finished) m_axis_tuser |-> m_axis_tvalid && !m_axis_tlast;
  endproperty

  property last_is_valid;
    @(posedge core_clk) disable iff (!core_judge || finished) m_axis_tlast |-> m_axis_tvalid;
  endproperty

  property user_not_twice;
    @(posedge core_clk) disable iff (!core_judge || finished) m_axis_tvalid && m_axis_tuser |=> !m_axis_tuser;
  endproperty

  assert property (no_beat_in_reset) else fail("s_axis beat accepted in core reset");
  assert property (no_output_in_reset) else fail("m_axis_tvalid in core reset");
  assert property (user_on_first_beat) else fail("m_axis_tuser outside a first beat");
  assert property (last_is_valid) else fail("m_axis_tlast without m_axis_tvalid");
  assert property (user_not_twice) else fail("m_axis_tuser on two beats in a row");

  // complex lanes' clock
  // The lanes' clock must run in the filter pass, in the update up to the drain and in a core
  // reset, and be stopped otherwise (Shipki-AEC floorplan and clocking, Clocks; Shipki-AEC frame
  // schedule, Frame phases; Design review, R9). No port shows it, so a probe bound into the gate
  // cell counts its edges. The sign-off holds the design's own bench to the ports, so only the
  // extra bench built with LANE_CLOCK_PROBE runs this check.
`ifdef LANE_CLOCK_PROBE
  localparam int GRU_PHASE_CYCLES = 914;

  int clock_gate_cells = 0;
  int lane_gate_cells = 0;
  int lane_clock_edges = 0;
  int lane_edges_seen = 0;
  int reset_lane_edges = 0;
  int released_cycles = 0;
  int quiet_cycles = 0;
  int last_quiet_run = 0;

  always @(negedge core_clk) begin
    bit lane_edge;
    bit frame_active;
    lane_edge = lane_clock_edges != lane_edges_seen;
    lane_edges_seen = lane_clock_edges;
    // beat 34 leaves only once the update has ended
    frame_active = expected_records.size() > 0 || (receiving && out_beat <= FIRST_WEIGHT_BEAT);

    if (lane_edge) begin
      if (quiet_cycles > 0)
        last_quiet_run = quiet_cycles;
      quiet_cycles = 0;
    end else
      quiet_cycles++;

    if (core_judge && !finished && lane_gate_cells == 1) begin
      if (core_in_reset) begin
        released_cycles = 0;
        if (lane_edge)
          reset_lane_edges++;
      end else begin
        if (released_cycles == 0 && reset_lane_edges == 0)
          fail("lanes' clock stopped through a core reset");
        reset_lane_edges = 0;
        released_cycles++;

        // the edge at the release was enabled by the reset itself
        if (lane_edge && released_cycles > 1 && !frame_active)
          fail("lanes' clock runs with no frame in its filter pass or update");
        if (m_axis_tvalid && m_axis_tuser && last_quiet_run < GRU_PHASE_CYCLES)
          fail($sformatf("lanes' clock stopped for %0d cycles before the update, against a GRU phase of %0d",
                         last_quiet_run, GRU_PHASE_CYCLES));
      end
    end
  end

  task automatic check_lane_probe;
    if (lane_gate_cells != 1)
      fail($sformatf("%0d clock gate cells probed, %0d of them in u_lane_gate", clock_gate_cells, lane_gate_cells));
    else if (lane_clock_edges == 0)
      fail("no edge of the lanes' clock seen");
  endtask
`endif

  // watchdog
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us, %s", limit_us, stage));
    $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  // sequence
  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 32'h1;
    stalls = test_name == "stalls";
    if (test_name == "workload" || test_name == "errors" || test_name == "config" || test_name == "corners")
      start_up(test_name, 1'b1);
    else
      start_up("basic", test_name != "ahb");

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stalls": run_stalls();
      "errors": run_errors();
      "ahb": run_ahb();
      "config": run_config();
      "core_reset_in": run_core_reset_in();
      "core_reset_out": run_core_reset_out();
      "fab_reset": run_fab_reset();
      "core_reset_ahb": run_core_reset_ahb();
      "corners": run_corners();
      default: fail({"unknown test ", test_name});
    endcase
    if (mismatched_beats > 0)
      fail($sformatf("%0d output beats mismatched", mismatched_beats));
`ifdef LANE_CLOCK_PROBE
    check_lane_probe();
`endif
    finished = 1'b1;
    @(negedge core_clk);
    $display("run %s: %0d core cycles, %0d output records, %0d failures", test_name, core_cycle, outputs_done, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule

`ifdef LANE_CLOCK_PROBE
module clock_gate_probe (
  input logic gated_clk
);

  bit lane_gate;

  // The gate is found by name, because the flat model of the mutants check keeps u_lane_gate
  // only as part of the cell's instance name.
  function automatic bit names_lane_gate(input string path);
    string key;
    key = "u_lane_gate";
    for (int index = 0; index + key.len() <= path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // registered after time 0, so that the bench's own initial values are in place
  initial begin
    #1;
    lane_gate = names_lane_gate($sformatf("%m"));
    aec_tb.clock_gate_cells++;
    if (lane_gate)
      aec_tb.lane_gate_cells++;
  end

  always @(posedge gated_clk)
    if (lane_gate)
      aec_tb.lane_clock_edges++;

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_probe probe (.gated_clk(GCLK));
`endif
