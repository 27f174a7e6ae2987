`timescale 1ns/1ps

module aec_faults_tb #(
  parameter int LANES = 2
);

  localparam int RECORD_BEATS = 578;
  localparam int OUTPUT_BEATS = 290;
  localparam int CASE_RECORDS = 4;
  localparam int BUS_DEPTH = 16;
  localparam int MAX_READS = 4096;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_WINDOW = 4096;
  localparam real DRIVE_SKEW = 0.2;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] LOG_OFFSET_ADDRESS = 16'h001C;
  localparam logic [15:0] GRU_MEMORY_ADDRESS = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h0AEC_0100;
  localparam logic [31:0] LOG_OFFSET_RESET = 32'h1400_1400;
  localparam logic [31:0] RUN_BIT = 32'h1;

  // a row the GRU never reads
  localparam int SPARE_ROW = 254;

  string test_name = "none";
  string stage = "start";
  int failures = 0;
  bit verbose = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 16)
      $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, message, $realtime);
  endfunction

  // clocks
  // Edge times are kept in whole picoseconds, so that a time converts to a core edge
  // index by division.
  longint core_period_ps = 943;
  longint fab_period_ps = 2500;
  longint core_first_ps;
  longint fab_first_ps = 417;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    real period;
    longint high_ps;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    core_period_ps = longint'(period * 1000.0 + 0.5);
    high_ps = core_period_ps / 2;
    core_first_ps = core_period_ps - high_ps;
    forever begin
      #(real'(core_period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(real'(high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(real'(fab_first_ps) / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(real'(fab_period_ps / 2) / 1000.0) fab_clk = 1'b0;
      #(real'(fab_period_ps - fab_period_ps / 2) / 1000.0);
    end
  end

  // the cast already rounds to nearest, so no half is added
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // index of the last core edge at or before a time
  function automatic longint core_edge_at(input longint time_ps);
    if (time_ps < core_first_ps)
      return -1;
    return (time_ps - core_first_ps) / core_period_ps;
  endfunction

  function automatic longint core_edge_time(input longint edge_index);
    return core_first_ps + edge_index * core_period_ps;
  endfunction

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
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_hready;
  logic [15:0] scan_out;

  // one slave behind a default slave
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel;

  // The design stands at its own LANES, which the bench's default matches: sign-off's mutant runs
  // build the bench on a netlist whose parameters are already set, with none left to override.
  // make faults builds the other lane count with FAULTS_SET_LANES defined, which passes LANES down.
`ifdef FAULTS_SET_LANES
  aec #(
    .LANES(LANES)
  ) dut (
`else
  aec dut (
`endif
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
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // bus master
  // Transfers are pipelined, each address phase overlapping the data phase before it.
  // In polling mode the master reads STATUS back to back until poll_stop is set. The bus
  // is sampled at the falling edge, because at the rising edge the order against the
  // design's flops is not defined.
  logic [15:0] bus_address [BUS_DEPTH];
  logic bus_write [BUS_DEPTH];
  logic [31:0] bus_wdata [BUS_DEPTH];
  logic [31:0] bus_rdata [BUS_DEPTH];
  logic bus_response [BUS_DEPTH];
  longint bus_taken_ps [BUS_DEPTH];
  longint bus_done_ps [BUS_DEPTH];
  int bus_count = 0;
  bit bus_request = 1'b0;
  bit polling = 1'b0;
  bit poll_stop = 1'b0;

  int read_count = 0;
  longint read_done_ps [MAX_READS];
  logic [31:0] read_data [MAX_READS];
  logic read_response [MAX_READS];

  function automatic void set_transfer(input int slot, input logic [15:0] address, input logic write,
                                       input logic [31:0] data);
    bus_address[slot] = address;
    bus_write[slot] = write;
    bus_wdata[slot] = data;
    bus_rdata[slot] = 'x;
    bus_response[slot] = 1'bx;
    bus_taken_ps[slot] = -1;
    bus_done_ps[slot] = -1;
  endfunction

  function automatic bit more_transfers(input int number);
    return polling ? !poll_stop : number < bus_count;
  endfunction

  task automatic drive_address(input int number);
    int slot;
    slot = number % BUS_DEPTH;
    if (polling)
      set_transfer(slot, STATUS_ADDRESS, 1'b0, 32'h0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = bus_address[slot];
    ahb_hwrite = bus_write[slot];
  endtask

  task automatic bus_engine;
    int next_number;
    int address_number;
    int data_number;
    int waits;
    logic ready;
    logic response;
    logic [31:0] rdata;
    @(posedge fab_clk);
    #(DRIVE_SKEW);
    drive_address(0);
    address_number = 0;
    next_number = 1;
    data_number = -1;
    waits = 0;
    forever begin
      @(negedge fab_clk);
      ready = ahb_hready;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fab_clk);
      if (ready !== 1'b1) begin
        waits++;
        if (waits > 400) begin
          fail($sformatf("transfer at %h not answered in %0d cycles", bus_address[data_number % BUS_DEPTH], waits));
          #(DRIVE_SKEW);
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          return;
        end
        continue;
      end
      waits = 0;

      if (data_number >= 0) begin
        int slot;
        slot = data_number % BUS_DEPTH;
        bus_rdata[slot] = rdata;
        bus_response[slot] = response;
        bus_done_ps[slot] = now_ps();
        if (polling && read_count < MAX_READS) begin
          read_done_ps[read_count] = bus_done_ps[slot];
          read_data[read_count] = rdata;
          read_response[read_count] = response;
          read_count++;
        end
      end

      data_number = address_number;
      if (data_number >= 0)
        bus_taken_ps[data_number % BUS_DEPTH] = now_ps();
      #(DRIVE_SKEW);
      if (data_number >= 0)
        ahb_hwdata = bus_wdata[data_number % BUS_DEPTH];

      if (address_number >= 0 && more_transfers(next_number)) begin
        address_number = next_number;
        next_number++;
        drive_address(address_number);
      end else begin
        address_number = -1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (data_number < 0)
        return;
    end
  endtask

  // Every caller goes through this one process, because Verilator copies a task into
  // each place that calls it.
  initial
    forever begin
      wait (bus_request);
      bus_engine();
      bus_request = 1'b0;
    end

  task automatic bus_run(input int count);
    bus_count = count;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic bus_single(input logic [15:0] address, input logic write, input logic [31:0] data);
    set_transfer(0, address, write, data);
    bus_run(1);
  endtask

  task automatic wait_core_ready(input string where);
    for (int attempt = 0; attempt < 64; attempt++) begin
      bus_single(ID_ADDRESS, 1'b0, 32'h0);
      if (bus_response[0] === 1'b0) begin
        if (bus_rdata[0] !== ID_VALUE)
          fail($sformatf("ID reads %h after %s", bus_rdata[0], where));
        return;
      end
    end
    fail({"AHB answers ERROR for 64 reads after ", where});
  endtask

  function automatic string response_name(input logic response);
    return response === 1'b0 ? "OKAY" : "ERROR";
  endfunction

  function automatic logic [15:0] gru_address(input int row, input int word);
    return GRU_MEMORY_ADDRESS + 16'(row * 32 + word * 4);
  endfunction

  // ERROR takes two cycles, the first with HREADYOUT low
  bit error_first = 1'b0;

  always @(negedge fab_clk) begin
    if (fab_rst_n && data_phase) begin
      if (error_first && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
        fail($sformatf("second ERROR cycle shows HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
      else if (!error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        fail("ERROR response without its first cycle");
    end
    error_first <= fab_rst_n && data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
  end

  // core reset pin
  // The domain reset is asserted from the second core edge after the pin falls and
  // released from the fourth edge after it rises.
  longint reset_fall_ps = -1;
  longint reset_rise_ps = -1;
  longint assert_edge = -1;
  longint release_edge = -1;

  task automatic plan_core_reset(input longint fall_ps, input int cycles);
    // keep both pin edges off the clock edges, where the order of events is arbitrary
    if ((fall_ps - core_first_ps) % core_period_ps == 0)
      fall_ps += 7;
    reset_fall_ps = fall_ps;
    reset_rise_ps = fall_ps + cycles * core_period_ps;
    assert_edge = core_edge_at(reset_fall_ps) + 2;
    release_edge = core_edge_at(reset_rise_ps) + 4;
  endtask

  task automatic pulse_core_reset;
    #(real'(reset_fall_ps - now_ps()) / 1000.0);
    core_rst_n = 1'b0;
    #(real'(reset_rise_ps - reset_fall_ps) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  // input stream
  logic [131:0] in_beats [0:CASE_RECORDS * RECORD_BEATS - 1];
  int send_queue [$];
  bit sending = 1'b0;
  int send_record = 0;
  int send_beat = 0;

  int frames_in = 0;
  int frames_out = 0;
  longint input_done_edge [MAX_FRAMES];
  longint output_done_edge [MAX_FRAMES];
  int out_beat = -1;

  // s_axis_tready is watched from the domain reset on, until software may set RUN again
  bit watch_ready = 1'b0;
  longint ready_seen_edge = -1;

  // The ports are sampled and driven at the falling edge, for the rising edge that follows.
  bit beat_taken = 1'b0;

  always @(negedge core_clk) begin
    longint edge_index;
    edge_index = core_edge_at(now_ps()) + 1;

    if (beat_taken) begin
      if (send_beat == RECORD_BEATS - 1) begin
        if (frames_in < MAX_FRAMES)
          input_done_edge[frames_in] = edge_index - 1;
        frames_in++;
        sending = 1'b0;
      end else
        send_beat++;
    end
    if (!sending && send_queue.size() > 0) begin
      send_record = send_queue.pop_front();
      send_beat = 0;
      sending = 1'b1;
    end
    s_axis_tvalid = sending;
    s_axis_tdata = sending ? in_beats[send_record * RECORD_BEATS + send_beat][127:0] : '0;
    s_axis_tlast = sending && in_beats[send_record * RECORD_BEATS + send_beat][128];
    beat_taken = s_axis_tvalid && s_axis_tready;

    if (core_rst_n && fab_rst_n && assert_edge >= 0 && edge_index > assert_edge && edge_index <= release_edge && s_axis_tready)
      fail("s_axis_tready high while the core domain is in reset");
    if (watch_ready && edge_index > assert_edge && s_axis_tready && ready_seen_edge < 0)
      ready_seen_edge = edge_index;

    if (m_axis_tvalid) begin
      if (m_axis_tuser) begin
        if (out_beat >= 0)
          fail($sformatf("output record cut at beat %0d", out_beat));
        out_beat = 0;
      end else if (out_beat < 0)
        fail("output beat outside a record");
      if (out_beat >= 0) begin
        if (m_axis_tlast != (out_beat == OUTPUT_BEATS - 1))
          fail($sformatf("m_axis_tlast %b at beat %0d", m_axis_tlast, out_beat));
        if (m_axis_tlast) begin
          if (frames_out < MAX_FRAMES)
            output_done_edge[frames_out] = edge_index;
          frames_out++;
          out_beat = -1;
        end else
          out_beat++;
      end
    end
  end

  // start-up
  task automatic start_up;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (20) @(posedge fab_clk);
    #(0.61) core_rst_n = 1'b1;
    #(1.37) fab_rst_n = 1'b1;
    repeat (12) @(posedge fab_clk);
    wait_core_ready("the power-on reset");
  endtask

  // short core resets against pipelined writes
  // Offsets are taken from the address phase of the first write, and the three writes
  // follow each other without idle cycles, so the sweep also falls on the address phases
  // of the second and third.
  logic [255:0] spare_image;
  int cases = 0;
  int faulty_cases = 0;
  int okay_count [3];
  int error_count [3];
  string write_name [3] = '{"LOG_OFFSET write", "CTRL write", "GRU memory write"};

  // outcome of one write: 1 when it must have been performed after the reset
  function automatic bit judge_write(input int slot, input longint waiting_limit_ps);
    longint assert_ps;
    longint release_ps;
    assert_ps = core_edge_time(assert_edge);
    release_ps = core_edge_time(release_edge);
    if (bus_response[slot] === 1'b0)
      okay_count[slot]++;
    else
      error_count[slot]++;

    if (bus_done_ps[slot] <= assert_ps) begin
      if (bus_response[slot] !== 1'b0)
        fail($sformatf("%s ended before the core reset with ERROR", write_name[slot]));
      return 1'b0;
    end
    if (bus_taken_ps[slot] < assert_ps) begin
      if (bus_response[slot] === 1'b0 && bus_done_ps[slot] > waiting_limit_ps)
        fail($sformatf("%s waiting when the core reset asserted ended with OKAY %0.2f ns later",
                       write_name[slot], real'(bus_done_ps[slot] - assert_ps) / 1000.0));
      return 1'b0;
    end
    if (bus_taken_ps[slot] <= release_ps) begin
      if (bus_response[slot] !== 1'b1)
        fail($sformatf("%s taken in the core reset ended with OKAY", write_name[slot]));
      return 1'b0;
    end
    if (bus_taken_ps[slot] > release_ps + 10 * fab_period_ps && bus_response[slot] !== 1'b0)
      fail($sformatf("%s taken %0.2f ns after the release ended with ERROR", write_name[slot],
                     real'(bus_taken_ps[slot] - release_ps) / 1000.0));
    return bus_response[slot] === 1'b0;
  endfunction

  task automatic reset_case(input int cycles, input real offset);
    longint start_ps;
    longint fall_ps;
    longint waiting_limit_ps;
    logic [31:0] log_value;
    logic [31:0] gru_value;
    logic [255:0] row;
    bit log_after;
    bit run_after;
    bit gru_after;
    logic responses [3];
    longint ctrl_taken_ps;
    int word;
    int failures_before;

    failures_before = failures;
    word = cases % 8;
    log_value = 32'h5A00_0000 ^ (32'h0001_0203 * (cases + 1));
    gru_value = 32'hC0DE_0000 + 32'(cases);
    stage = $sformatf("reset case %0d, %0d cycles at %0.2f ns", cases, cycles, offset);

    set_transfer(0, LOG_OFFSET_ADDRESS, 1'b1, log_value);
    set_transfer(1, CTRL_ADDRESS, 1'b1, RUN_BIT);
    set_transfer(2, gru_address(SPARE_ROW, word), 1'b1, gru_value);

    // the first address phase is taken three fab edges after this one
    @(posedge fab_clk);
    start_ps = now_ps();
    fall_ps = start_ps + 3 * fab_period_ps + longint'(offset * 1000.0);
    plan_core_reset(fall_ps, cycles);
    ready_seen_edge = -1;
    watch_ready = 1'b1;
    fork
      pulse_core_reset();
      begin
        @(posedge fab_clk);
        bus_run(3);
      end
    join
    if (bus_taken_ps[0] != start_ps + 3 * fab_period_ps)
      fail("first write not taken three cycles after the case start");

    // a write that the core had served before the reset can end with OKAY once its
    // acknowledge has crossed, which takes at most four fab cycles
`ifdef FAULTS_LATE_SYNC
    // a late first flop keeps ready_synced high one fab edge longer, so OKAY can end four fab cycles after core_ready falls
    waiting_limit_ps = core_edge_time(assert_edge + 1) + 4 * fab_period_ps;
`else
    waiting_limit_ps = core_edge_time(assert_edge) + 4 * fab_period_ps;
`endif
    log_after = judge_write(0, waiting_limit_ps);
    run_after = judge_write(1, waiting_limit_ps);
    gru_after = judge_write(2, waiting_limit_ps);
    for (int slot = 0; slot < 3; slot++)
      responses[slot] = bus_response[slot];
    ctrl_taken_ps = bus_taken_ps[1];

    // settle and recover
    while (core_edge_at(now_ps()) <= release_edge)
      @(posedge fab_clk);
    wait_core_ready("a short core reset");
    watch_ready = 1'b0;

    // registers after the reset
    set_transfer(0, LOG_OFFSET_ADDRESS, 1'b0, 32'h0);
    set_transfer(1, CTRL_ADDRESS, 1'b0, 32'h0);
    set_transfer(2, STATUS_ADDRESS, 1'b0, 32'h0);
    for (int index = 0; index < 8; index++)
      set_transfer(3 + index, gru_address(SPARE_ROW, index), 1'b0, 32'h0);
    bus_run(11);
    for (int index = 0; index < 11; index++)
      if (bus_response[index] !== 1'b0)
        fail($sformatf("read of %h after the reset answered ERROR", bus_address[index]));
    if (bus_rdata[0] !== (log_after ? log_value : LOG_OFFSET_RESET))
      fail($sformatf("LOG_OFFSET reads %h after a write answered %s, expected %h", bus_rdata[0],
                     response_name(responses[0]), log_after ? log_value : LOG_OFFSET_RESET));
    if (bus_rdata[1][0] !== run_after || bus_rdata[2][0] !== run_after)
      fail($sformatf("RUN reads %b in CTRL and %b in STATUS after the reset, expected %b",
                     bus_rdata[1][0], bus_rdata[2][0], run_after));
    if (ready_seen_edge >= 0 && !(run_after && core_edge_time(ready_seen_edge) > ctrl_taken_ps))
      fail($sformatf("s_axis_tready high %0d cycles after the core reset asserted with RUN not set again",
                     ready_seen_edge - assert_edge));

    // the row holds the old or the new word, and nothing else changes
    for (int index = 0; index < 8; index++)
      row[32 * index +: 32] = bus_rdata[3 + index];
    if (gru_after && row[32 * word +: 32] !== gru_value)
      fail($sformatf("GRU memory word %0d reads %h, expected %h", word, row[32 * word +: 32], gru_value));
    if (row[32 * word +: 32] === gru_value)
      spare_image[32 * word +: 32] = gru_value;
    if (row !== spare_image)
      fail($sformatf("GRU memory row %0d reads %h, expected %h", SPARE_ROW, row, spare_image));
    spare_image = row;

    // back to the reset state for the next case
    if (bus_rdata[1][0] !== 1'b0)
      bus_single(CTRL_ADDRESS, 1'b1, 32'h0);
    if (bus_rdata[0] !== LOG_OFFSET_RESET)
      bus_single(LOG_OFFSET_ADDRESS, 1'b1, LOG_OFFSET_RESET);

    if (verbose)
      $display("case %0d: %0d cycles at %0.2f ns, %s %s %s, after %b%b%b", cases, cycles, offset,
               response_name(responses[0]), response_name(responses[1]), response_name(responses[2]),
               log_after, run_after, gru_after);
    if (failures != failures_before) begin
      faulty_cases++;
      $display("note: case %0d (%0d cycles at %0.2f ns) carried out wrongly", cases, cycles, offset);
    end
    cases++;
  endtask

  task automatic run_short_core_reset;
    real offset_first;
    real offset_step;
    int offsets;
    offset_first = -6.0;
    offset_step = 0.9;
    offsets = 56;

    for (int index = 0; index < 8; index++)
      set_transfer(index, gru_address(SPARE_ROW, index), 1'b1, 32'h5EED_0000 + 32'(index));
    bus_run(8);
    for (int index = 0; index < 8; index++)
      spare_image[32 * index +: 32] = 32'h5EED_0000 + 32'(index);

    for (int cycles = 1; cycles <= 4; cycles++)
      for (int index = 0; index < offsets; index++)
        reset_case(cycles, offset_first + offset_step * index);

    $display("note: %0d cases, %0d carried out wrongly", cases, faulty_cases);
    for (int slot = 0; slot < 3; slot++)
      $display("note: %s: %0d OKAY, %0d ERROR", write_name[slot], okay_count[slot], error_count[slot]);
  endtask

  // BUSY through whole frames
  // A STATUS read is sampled in the core cycle whose edge raises the acknowledge, and that
  // edge lies between 1.2 and 2.2 ns before the fab edge that captures it, which is three
  // fab cycles before the transfer ends. A read that ends at time C has therefore sampled
  // the cycle ending at one of the one or two core edges in (C - 10 ns, C - 8.443 ns] at the
  // nominal clocks. Each episode starts the reads one core cycle further ahead of its
  // records than the one before, which moves the samples across the frame.
  int window_cycles = -1;
  bit sampled [MAX_WINDOW];
  bit pinned [MAX_WINDOW];
  int reads_checked = 0;

  task automatic poll_frames(input int records, input int lead);
    int first_frame;
    longint busy_from;
    longint busy_to;
    first_frame = frames_out;
    stage = $sformatf("polling STATUS over %0d frames", records);

    read_count = 0;
    poll_stop = 1'b0;
    polling = 1'b1;
    bus_request = 1'b1;
    repeat (lead) @(negedge core_clk);
    for (int record = 0; record < records; record++)
      send_queue.push_back((first_frame + record) % CASE_RECORDS);
    while (frames_out < first_frame + records)
      @(posedge core_clk);
    repeat (60) @(posedge core_clk);
    poll_stop = 1'b1;
    wait (!bus_request);
    polling = 1'b0;

    // the first frame starts from idle, three cycles after its last beat is taken
    if (window_cycles < 0)
      window_cycles = int'(output_done_edge[first_frame] - input_done_edge[first_frame]) - 3;
    busy_from = input_done_edge[first_frame] + 3;
    busy_to = output_done_edge[first_frame + records - 1];

    for (int index = 0; index < read_count; index++) begin
      longint first_edge;
      longint last_edge;
      if (read_response[index] !== 1'b0) begin
        fail("STATUS read answered ERROR");
        continue;
      end
      first_edge = core_edge_at(read_done_ps[index] - 4 * fab_period_ps) + 1;
      last_edge = core_edge_at(read_done_ps[index] - 3 * fab_period_ps - core_period_ps);
      if (first_edge >= busy_from + 2 && last_edge <= busy_to - 2) begin
        reads_checked++;
        if (read_data[index][2] !== 1'b1) begin
          string cycles;
          cycles = $sformatf("%0d", first_edge - busy_from);
          if (last_edge != first_edge)
            cycles = $sformatf("%s or %0d", cycles, last_edge - busy_from);
          fail($sformatf("STATUS.BUSY reads 0 in cycle %s of a busy window of %0d cycles", cycles,
                         busy_to - busy_from + 1));
        end
      end else if ((last_edge < busy_from - 2 || first_edge > busy_to + 2) && read_data[index][2] !== 1'b0)
        fail("STATUS.BUSY reads 1 with no frame in compute or drain");

      for (int frame = first_frame; frame < first_frame + records; frame++)
        for (longint edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
          longint offset;
          offset = edge_index - (output_done_edge[frame] - window_cycles);
          if (offset >= 0 && offset <= window_cycles && offset < MAX_WINDOW) begin
            sampled[offset] = 1'b1;
            if (first_edge == last_edge)
              pinned[offset] = 1'b1;
          end
        end
      if (verbose)
        $display("read %0d done %0d ps, edges %0d to %0d, data %h", index, read_done_ps[index], first_edge,
                 last_edge, read_data[index]);
    end
    if (read_count >= MAX_READS)
      fail("read log full");
  endtask

  task automatic run_busy;
    int sampled_count;
    int pinned_count;
    int episodes;
    episodes = 24;
    void'($value$plusargs("episodes=%d", episodes));
    bus_single(CTRL_ADDRESS, 1'b1, RUN_BIT);

    // one frame from idle, then pairs whose second frame starts in the last slot of the first
    poll_frames(1, 3);
    for (int episode = 0; episode < episodes; episode++)
      poll_frames(2, 4 + episode);

    bus_single(STATUS_ADDRESS, 1'b0, 32'h0);
    if (bus_response[0] !== 1'b0 || bus_rdata[0] !== RUN_BIT)
      fail($sformatf("STATUS reads %h with the block idle, expected %h", bus_rdata[0], RUN_BIT));

    sampled_count = 0;
    pinned_count = 0;
    for (int offset = 0; offset <= window_cycles && offset < MAX_WINDOW; offset++) begin
      sampled_count += int'(sampled[offset]);
      pinned_count += int'(pinned[offset]);
    end
    $display("note: %0d frames of %0d cycles, %0d reads checked, %0d cycles sampled for certain and %0d possibly",
             frames_out, window_cycles + 1, reads_checked, pinned_count, sampled_count - pinned_count);
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us, %s", limit_us, stage));
    $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $readmemh("tests/cases/basic/in.hex", in_beats);
    start_up();

    case (test_name)
      "short_core_reset": run_short_core_reset();
      "busy": run_busy();
      default: fail({"unknown test ", test_name});
    endcase

    $display("run %s at LANES %0d: %0d failures at %0.1f us", test_name, LANES, failures, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
