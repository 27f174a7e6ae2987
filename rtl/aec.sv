module aec #(
  parameter int LANES = 2,
  localparam int PHASES = 4 / LANES,
  localparam int PB = PHASES > 2 ? 2 : 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched in the flow
  assign scan_out = 16'd0;

  // resets
  logic core_reset;
  logic fab_reset;

  aec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  aec_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .reset     (fab_reset)
  );

  // sequencer
  logic          record_start;
  logic          record_done;
  logic          record_error;
  logic          hidden_full;
  logic [255:0]  hidden_hold;
  logic          feature_done;
  logic          feature_write;
  logic [4:0]    feature_write_addr;
  logic [63:0]   feature_write_data;
  logic          gmem_idle;
  logic          gru_busy;
  logic          gru_combine_done;
  logic          gru_done;
  logic          weight_write;
  logic          drain_done;
  logic          buffers_free;
  logic [1:0]    fill_weight;
  logic          fill_bank;
  logic [1:0]    compute_weight;
  logic          compute_bank;
  logic [1:0]    update_weight;
  logic          compute_busy;
  logic          drain_busy;
  logic          gru_hold;
  logic          gru_running;
  logic          gru_start;
  logic          hidden_write;
  logic [1:0]    hidden_entry;
  logic          hidden_release;
  logic          row_read;
  logic [7:0]    row_addr;
  logic          bin_read;
  logic          bin_update;
  logic [6:0]    bin_addr;
  logic          lane_issue;
  logic          lane_first;
  logic          lane_last;
  logic          lane_update_next;
  logic          lane_parity_next;
  logic [PB-1:0] lane_phase_next;
  logic          update_active;
  logic          stream_port;
  logic          feature_start;
  logic          feature_enable;
  logic          lane_enable;
  logic          record_begin;
  logic          drain_start;
  logic [7:0]    write_addr;

  aec_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk              (core_clk),
    .rst              (core_reset),
    .record_start     (record_start),
    .record_done      (record_done),
    .hidden_full      (hidden_full),
    .feature_done     (feature_done),
    .feature_write    (feature_write),
    .gmem_idle        (gmem_idle),
    .gru_combine_done (gru_combine_done),
    .gru_done         (gru_done),
    .weight_write     (weight_write),
    .drain_done       (drain_done),
    .buffers_free     (buffers_free),
    .fill_weight      (fill_weight),
    .fill_bank        (fill_bank),
    .compute_weight   (compute_weight),
    .compute_bank     (compute_bank),
    .update_weight    (update_weight),
    .compute_busy     (compute_busy),
    .drain_busy       (drain_busy),
    .gru_hold         (gru_hold),
    .gru_running      (gru_running),
    .gru_start        (gru_start),
    .hidden_write     (hidden_write),
    .hidden_entry     (hidden_entry),
    .hidden_release   (hidden_release),
    .row_read         (row_read),
    .row_addr         (row_addr),
    .bin_read         (bin_read),
    .bin_update       (bin_update),
    .bin_addr         (bin_addr),
    .lane_issue       (lane_issue),
    .lane_update_next (lane_update_next),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_parity_next (lane_parity_next),
    .lane_phase_next  (lane_phase_next),
    .update_active    (update_active),
    .stream_port      (stream_port),
    .feature_start    (feature_start),
    .feature_enable   (feature_enable),
    .lane_enable      (lane_enable),
    .record_begin     (record_begin),
    .drain_start      (drain_start),
    .write_addr       (write_addr)
  );

  // configuration and ahb
  logic          request;
  logic [15:0]   request_addr;
  logic          request_write;
  logic [31:0]   request_wdata;
  logic          reply;
  logic [31:0]   reply_rdata;
  logic          reply_error;
  logic          config_gmem_en;
  logic          config_gmem_write;
  logic [7:0]    config_gmem_addr;
  logic [255:0]  config_gmem_wdata;
  logic [255:0]  gmem_rdata;
  logic          frame_done;
  logic          run;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          commit_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [104:0]  band_start;
  logic [4:0]    gate_shift;
  logic [4:0]    dense_shift;
  logic [3:0]    log_shift_e;
  logic [3:0]    log_shift_x;
  logic [15:0]   log_offset_e;
  logic [15:0]   log_offset_x;

  aec_ahb u_ahb (
    .fab_clk       (fab_clk),
    .fab_reset     (fab_reset),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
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
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .reply         (reply),
    .reply_rdata   (reply_rdata),
    .reply_error   (reply_error)
  );

  aec_config u_config (
    .clk            (core_clk),
    .rst            (core_reset),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .reply          (reply),
    .reply_rdata    (reply_rdata),
    .reply_error    (reply_error),
    .gmem_en        (config_gmem_en),
    .gmem_write     (config_gmem_write),
    .gmem_addr      (config_gmem_addr),
    .gmem_wdata     (config_gmem_wdata),
    .gmem_rdata     (gmem_rdata),
    .gru_hold       (gru_hold),
    .gmem_idle      (gmem_idle),
    .compute_busy   (compute_busy),
    .frame_done     (frame_done),
    .record_error   (record_error),
    .drain_busy     (drain_busy),
    .gru_active     (gru_busy),
    .run            (run),
    .commit_pending (commit_pending),
    .band_start     (band_start),
    .gate_shift     (gate_shift),
    .dense_shift    (dense_shift),
    .log_shift_e    (log_shift_e),
    .log_shift_x    (log_shift_x),
    .log_offset_e   (log_offset_e),
    .log_offset_x   (log_offset_x)
  );

  // input stream
  logic          weight_fill_en;
  logic [7:0]    weight_fill_addr;
  logic [127:0]  weight_fill_data;
  logic          reference_fill_en;
  logic [7:0]    reference_fill_addr;
  logic [127:0]  reference_fill_data;
  logic          bin_fill_en;
  logic [6:0]    bin_fill_addr;
  logic [63:0]   bin_fill_data;

  aec_stream_in u_stream_in (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .run                 (run),
    .buffers_free        (buffers_free),
    .record_start        (record_start),
    .record_done         (record_done),
    .record_error        (record_error),
    .weight_fill_en      (weight_fill_en),
    .weight_fill_addr    (weight_fill_addr),
    .weight_fill_data    (weight_fill_data),
    .reference_fill_en   (reference_fill_en),
    .reference_fill_addr (reference_fill_addr),
    .reference_fill_data (reference_fill_data),
    .bin_fill_en         (bin_fill_en),
    .bin_fill_addr       (bin_fill_addr),
    .bin_fill_data       (bin_fill_data),
    .hidden_hold         (hidden_hold),
    .hidden_full         (hidden_full),
    .hidden_release      (hidden_release)
  );

  // weight buffers: fill, compute reads, update writes and drain reads
  logic [127:0]       weight_row;
  logic               drain_en;
  logic [7:0]         drain_addr;
  logic [2:0][127:0]  weight_rdata;

  for (genvar i = 0; i < 3; i++) begin : weight_buffers
    logic       fill_select;
    logic       read_select;
    logic       write_select;
    logic       drain_select;
    logic       en;
    logic [7:0] addr;

    assign fill_select = weight_fill_en && fill_weight == 2'(i);
    assign read_select = row_read && compute_weight == 2'(i);
    assign write_select = weight_write && update_weight == 2'(i);
    assign drain_select = drain_en && update_weight == 2'(i);
    assign en = fill_select || read_select || write_select || drain_select;
    assign addr = ({8{fill_select}} & weight_fill_addr) | ({8{read_select}} & row_addr) | ({8{write_select}} & write_addr) | ({8{drain_select}} & drain_addr);
  end

  aec_sram_256x128 u_wbuf0 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (weight_buffers[0].en),
    .write       (weight_buffers[0].fill_select || weight_buffers[0].write_select),
    .addr        (weight_buffers[0].addr),
    .wdata       (weight_buffers[0].write_select ? weight_row : weight_fill_data),
    .rdata       (weight_rdata[0])
  );

  aec_sram_256x128 u_wbuf1 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (weight_buffers[1].en),
    .write       (weight_buffers[1].fill_select || weight_buffers[1].write_select),
    .addr        (weight_buffers[1].addr),
    .wdata       (weight_buffers[1].write_select ? weight_row : weight_fill_data),
    .rdata       (weight_rdata[1])
  );

  aec_sram_256x128 u_wbuf2 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (weight_buffers[2].en),
    .write       (weight_buffers[2].fill_select || weight_buffers[2].write_select),
    .addr        (weight_buffers[2].addr),
    .wdata       (weight_buffers[2].write_select ? weight_row : weight_fill_data),
    .rdata       (weight_rdata[2])
  );

  // reference buffers: fill and compute reads
  logic [1:0][127:0] reference_rdata;

  for (genvar i = 0; i < 2; i++) begin : reference_buffers
    logic fill_select;

    assign fill_select = reference_fill_en && fill_bank == 1'(i);
  end

  aec_sram_256x128 u_rbuf0 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (reference_buffers[0].fill_select || (row_read && compute_bank == 1'b0)),
    .write       (reference_buffers[0].fill_select),
    .addr        (reference_buffers[0].fill_select ? reference_fill_addr : row_addr),
    .wdata       (reference_fill_data),
    .rdata       (reference_rdata[0])
  );

  aec_sram_256x128 u_rbuf1 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (reference_buffers[1].fill_select || (row_read && compute_bank == 1'b1)),
    .write       (reference_buffers[1].fill_select),
    .addr        (reference_buffers[1].fill_select ? reference_fill_addr : row_addr),
    .wdata       (reference_fill_data),
    .rdata       (reference_rdata[1])
  );

  // bin buffers: fill, reads of {P, D} or {n, m, E}, and the residual write-back
  logic              residual_valid;
  logic [6:0]        residual_bin;
  logic [31:0]       residual;
  logic [20:0]       reciprocal [4];
  logic [63:0]       residual_word;
  logic [1:0][63:0]  bin_rdata;

  assign residual_word = {11'd0, reciprocal[residual_bin[1:0]], residual};

  for (genvar i = 0; i < 2; i++) begin : bin_buffers
    logic       fill_select;
    logic       read_select;
    logic       write_select;

    assign fill_select = bin_fill_en && fill_bank == 1'(i);
    assign read_select = bin_read && compute_bank == 1'(i);
    assign write_select = residual_valid && compute_bank == 1'(i);
  end

  aec_sram_128x64 u_bbuf0 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (bin_buffers[0].fill_select || bin_buffers[0].read_select || bin_buffers[0].write_select),
    .write       (bin_buffers[0].fill_select || bin_buffers[0].write_select),
    .addr        (({7{bin_buffers[0].fill_select}} & bin_fill_addr) | ({7{bin_buffers[0].read_select}} & bin_addr) | ({7{bin_buffers[0].write_select}} & residual_bin)),
    .wdata       (bin_buffers[0].fill_select ? bin_fill_data : residual_word),
    .rdata       (bin_rdata[0])
  );

  aec_sram_128x64 u_bbuf1 (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (bin_buffers[1].fill_select || bin_buffers[1].read_select || bin_buffers[1].write_select),
    .write       (bin_buffers[1].fill_select || bin_buffers[1].write_select),
    .addr        (({7{bin_buffers[1].fill_select}} & bin_fill_addr) | ({7{bin_buffers[1].read_select}} & bin_addr) | ({7{bin_buffers[1].write_select}} & residual_bin)),
    .wdata       (bin_buffers[1].fill_select ? bin_fill_data : residual_word),
    .rdata       (bin_rdata[1])
  );

  // read data follow the buffer that was read three cycles earlier
  logic [1:0][1:0] weight_select;
  logic [1:0]      bank_select;
  logic            power_bank;
  logic            bin_bank;
  logic [2:0]      bin_valid_delay;
  logic [2:0]      bin_update_delay;
  logic [2:0][1:0] bin_slot_delay;

  always_ff @(posedge core_clk) begin
    weight_select <= {weight_select[0], compute_weight};
    bank_select <= {bank_select[0], compute_bank};
    bin_update_delay <= {bin_update_delay[1:0], bin_update};
    bin_slot_delay <= {bin_slot_delay[1:0], bin_addr[1:0]};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bin_valid_delay <= 3'd0;
    end else begin
      bin_valid_delay <= {bin_valid_delay[1:0], bin_read};
    end
  end

  // the reciprocal and the lanes take their own copies of the last select stage, which synthesis must not merge
  (* keep *)
  always_ff @(posedge core_clk)
    power_bank <= bank_select[1];

  (* keep *)
  always_ff @(posedge core_clk)
    bin_bank <= bank_select[1];

  logic [63:0]  compute_bin_rdata;
  logic [31:0]  compute_power;
  logic         filter_bin;
  logic         update_bin;

  assign compute_bin_rdata = bin_rdata[bin_bank];
  assign compute_power = bin_rdata[power_bank][63:32];
  assign filter_bin = bin_valid_delay[2] && !bin_update_delay[2];
  assign update_bin = bin_valid_delay[2] && bin_update_delay[2];

  // reciprocal of P, kept per bin of the group until the residual write-back
  logic       reciprocal_valid;
  logic [4:0] reciprocal_shift;
  logic [15:0] reciprocal_mantissa;
  logic [4:0][1:0] reciprocal_slot;

  aec_recip u_recip (
    .clk       (core_clk),
    .rst       (core_reset),
    .valid_in  (filter_bin),
    .power     (compute_power),
    .valid_out (reciprocal_valid),
    .shift     (reciprocal_shift),
    .mantissa  (reciprocal_mantissa)
  );

  always_ff @(posedge core_clk) begin
    reciprocal_slot <= {reciprocal_slot[3:0], bin_slot_delay[2]};
    if (reciprocal_valid) begin
      reciprocal[reciprocal_slot[4]] <= {reciprocal_shift, reciprocal_mantissa};
    end
  end

  // clock gates, open during reset so that gated state is cleared
  logic lane_clk;
  logic feature_clk;

  aec_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  aec_clock_gate u_feature_gate (
    .clk         (core_clk),
    .enable      (feature_enable || core_reset),
    .test_enable (scan_en),
    .gated_clk   (feature_clk)
  );

  // lane l takes bins l x PHASES + phase of each row
  logic [3:0][31:0]          step_bins [2];
  logic [LANES*32-1:0]       estimate;
  logic [LANES-1:0][31:0]    lane_weight;

  // every lane keeps its own copy of the controls, and lane 0's copy times the group
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]          estimate_valid;
  logic [LANES-1:0][PB-1:0]  estimate_phase;
  logic [LANES-1:0]          lane_weight_valid;
  logic [LANES-1:0][PB-1:0]  lane_weight_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic                   update;
    logic [PB-1:0]          phase;
    logic [2:0][PHASES-1:0] weight_pick;
    logic [31:0]            weight_bin;
    logic [31:0]            operand_bin;
    logic [31:0]            reference_bin;

    // operand picks, one-hot over buffer and slot and registered in the lane, so that only an and-or tree lies
    // between the read data and the pre-sums. the flops are kept, because synthesis would merge those of the lanes.
    (* keep *)
    always_ff @(posedge core_clk) begin
      update <= lane_update_next;
      phase <= lane_phase_next;
      for (int p = 0; p < PHASES; p++) begin
        for (int b = 0; b < 3; b++) begin
          weight_pick[b][p] <= weight_select[1] == 2'(b) && lane_phase_next == PB'(p);
        end
      end
    end

    always_comb begin
      weight_bin = '0;
      for (int p = 0; p < PHASES; p++) begin
        for (int b = 0; b < 3; b++) begin
          weight_bin = weight_bin | (weight_rdata[b][32*(l*PHASES+p) +: 32] & {32{weight_pick[b][p]}});
        end
      end
    end

    // the pre-sum operands take separate picks for each 16-bit half, to keep every pick net short
    for (genvar half = 0; half < 2; half++) begin : halves
      logic [2:0][PHASES-1:0] filter_pick;
      logic [1:0][PHASES-1:0] step_pick;
      logic [1:0][PHASES-1:0] reference_pick;
      logic [15:0]            operand_half;
      logic [15:0]            reference_half;

      (* keep *)
      always_ff @(posedge core_clk) begin
        for (int p = 0; p < PHASES; p++) begin
          for (int b = 0; b < 3; b++) begin
            filter_pick[b][p] <= weight_select[1] == 2'(b) && lane_phase_next == PB'(p) && !lane_update_next;
          end
          for (int parity = 0; parity < 2; parity++) begin
            step_pick[parity][p] <= lane_parity_next == 1'(parity) && lane_phase_next == PB'(p) && lane_update_next;
          end
          for (int bank = 0; bank < 2; bank++) begin
            reference_pick[bank][p] <= bank_select[1] == 1'(bank) && lane_phase_next == PB'(p);
          end
        end
      end

      always_comb begin
        operand_half = '0;
        reference_half = '0;
        for (int p = 0; p < PHASES; p++) begin
          for (int b = 0; b < 3; b++) begin
            operand_half = operand_half | (weight_rdata[b][32*(l*PHASES+p)+16*half +: 16] & {16{filter_pick[b][p]}});
          end
          for (int parity = 0; parity < 2; parity++) begin
            operand_half = operand_half | (step_bins[parity][l*PHASES+p][16*half +: 16] & {16{step_pick[parity][p]}});
          end
          for (int bank = 0; bank < 2; bank++) begin
            reference_half = reference_half | (reference_rdata[bank][32*(l*PHASES+p)+16*half +: 16] & {16{reference_pick[bank][p]}});
          end
        end
      end

      assign operand_bin[16*half +: 16] = operand_half;
      assign reference_bin[16*half +: 16] = reference_half;
    end

    aec_cmac_lane #(
      .PHASES (PHASES)
    ) u_lane (
      .clk            (lane_clk),
      .rst            (core_reset),
      .issue          (lane_issue),
      .update         (update),
      .first          (lane_first),
      .last           (lane_last),
      .phase          (phase),
      .operand_a      (operand_bin),
      .operand_b      (reference_bin),
      .weight         (weight_bin),
      .estimate_valid (estimate_valid[l]),
      .estimate_phase (estimate_phase[l]),
      .estimate       (estimate[32*l +: 32]),
      .weight_valid   (lane_weight_valid[l]),
      .weight_phase   (lane_weight_phase[l]),
      .weight_out     (lane_weight[l])
    );
  end

  // updated row, written once its last phase is in
  for (genvar slot = 0; slot < 4; slot++) begin : weight_slots
    always_ff @(posedge core_clk) begin
      if (lane_weight_valid[0] && lane_weight_phase[0] == PB'(slot % PHASES)) begin
        weight_row[32*slot +: 32] <= lane_weight[slot / PHASES];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= lane_weight_valid[0] && lane_weight_phase[0] == PB'(PHASES - 1);
    end
  end

  // features
  aec_feature #(
    .LANES (LANES)
  ) u_feature (
    .clk            (feature_clk),
    .rst            (core_reset),
    .start          (feature_start),
    .band_start     (band_start),
    .log_shift_e    (log_shift_e),
    .log_shift_x    (log_shift_x),
    .log_offset_e   (log_offset_e),
    .log_offset_x   (log_offset_x),
    .bin_load       (filter_bin),
    .bin_slot       (bin_slot_delay[2]),
    .bin_data       (compute_bin_rdata),
    .estimate_valid (estimate_valid[0]),
    .estimate_phase (estimate_phase[0]),
    .estimate       (estimate),
    .residual_valid (residual_valid),
    .residual_bin   (residual_bin),
    .residual       (residual),
    .rf_write_en    (feature_write),
    .rf_write_addr  (feature_write_addr),
    .rf_write_data  (feature_write_data),
    .done           (feature_done)
  );

  // update operands, with the band's step size and gain read two cycles after the bin index
  // the bin index is registered before the band lookup, because the sequencer forms it from its count
  logic [6:0]  update_bin_index;
  logic [3:0]  update_band;
  logic [4:0]  step_addr;
  logic [4:0]  gain_addr;
  logic [1:0]  band_column;
  logic [63:0] rf_read_data_b;
  logic [63:0] rf_read_data_c;
  logic [15:0] step_read;
  logic [15:0] gain_read;

  always_ff @(posedge core_clk)
    update_bin_index <= bin_addr;

  aec_band u_update_band (
    .bin        (update_bin_index),
    .band_start (band_start),
    .band       (update_band)
  );

  always_ff @(posedge core_clk) begin
    step_addr <= {3'b100, update_band[3:2]};
    gain_addr <= {3'b011, update_band[3:2]};
    band_column <= update_band[1:0];
    step_read <= rf_read_data_b[16*band_column +: 16];
    gain_read <= rf_read_data_c[16*band_column +: 16];
  end

  logic        operand_valid;
  logic [15:0] operand_step;
  logic [15:0] operand_gain;
  logic [4:0]  operand_shift;
  logic [15:0] operand_mantissa;
  logic [31:0] operand_residual;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= update_bin;
    end
  end

  always_ff @(posedge core_clk) begin
    operand_step <= step_read;
    operand_gain <= gain_read;
    operand_shift <= compute_bin_rdata[52:48];
    operand_mantissa <= compute_bin_rdata[47:32];
    operand_residual <= compute_bin_rdata[31:0];
  end

  // normalized step G, double-buffered by group so that the next group's bins can arrive during the rows
  logic        step_valid;
  logic [31:0] step_bin;
  logic [6:0]  step_count;

  aec_step u_step (
    .clk        (core_clk),
    .rst        (core_reset),
    .valid_in   (operand_valid),
    .step       (operand_step),
    .mantissa   (operand_mantissa),
    .shift      (operand_shift),
    .residual   (operand_residual),
    .valid_out  (step_valid),
    .normalized (step_bin)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step_count <= 7'd0;
    end else if (step_valid) begin
      step_count <= step_count + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (step_valid && step_count[2:0] == 3'(4 * parity + slot)) begin
          step_bins[parity][slot] <= step_bin;
        end
      end
    end
  end

  // enhanced bins
  logic        enhanced_valid;
  logic [31:0] enhanced;

  aec_scaler u_scaler (
    .clk       (core_clk),
    .rst       (core_reset),
    .valid_in  (operand_valid),
    .gain      (operand_gain),
    .residual  (operand_residual),
    .valid_out (enhanced_valid),
    .enhanced  (enhanced)
  );

  // drain read data through one-hot picks loaded with update_weight, which keeps that register's fan-out off the beat path
  logic [2:0]   drain_pick;
  logic [127:0] drain_word;

  always_ff @(posedge core_clk)
    if (gru_running)
      drain_pick <= {compute_weight == 2'd2, compute_weight == 2'd1, compute_weight == 2'd0};

  assign drain_word = (weight_rdata[0] & {128{drain_pick[0]}}) | (weight_rdata[1] & {128{drain_pick[1]}}) | (weight_rdata[2] & {128{drain_pick[2]}});

  // output stream
  logic [4:0] stream_rf_addr;

  aec_stream_out u_stream_out (
    .clk            (core_clk),
    .rst            (core_reset),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .record_begin   (record_begin),
    .rf_read_addr_c (stream_rf_addr),
    .rf_read_data_c (rf_read_data_c),
    .bin_valid      (enhanced_valid),
    .bin_data       (enhanced),
    .drain_start    (drain_start),
    .drain_en       (drain_en),
    .drain_addr     (drain_addr),
    .drain_rdata    (drain_word),
    .frame_done     (frame_done),
    .drain_done     (drain_done)
  );

  // port b serves the gru in its phase and the update after it, and port c serves the output unit at the update start
  logic [3:0][19:0] rf_read_select_a;
  logic [63:0] rf_read_data_a;
  logic [4:0]  gru_rf_read_addr_b;
  logic        gru_write_en;
  logic [4:0]  gru_write_addr;
  logic [63:0] gru_write_data;

  aec_regfile u_regfile (
    .clk          (core_clk),
    .read_select_a (rf_read_select_a),
    .read_addr_b  (update_active ? step_addr : gru_rf_read_addr_b),
    .read_addr_c  (stream_port ? stream_rf_addr : gain_addr),
    .read_data_a  (rf_read_data_a),
    .read_data_b  (rf_read_data_b),
    .read_data_c  (rf_read_data_c),
    .write_en_a   (gru_write_en),
    .write_addr_a (gru_write_addr),
    .write_data_a (gru_write_data),
    .write_en_b   (feature_write || hidden_write),
    .write_addr_b (feature_write ? feature_write_addr : {3'b001, hidden_entry}),
    .write_data_b (feature_write ? feature_write_data : hidden_hold[64*hidden_entry +: 64])
  );

  // the g memory port passes to the gru only once the configuration unit is idle, because a read-modify-write that began before gru_hold still writes back
  logic         gru_gmem_en;
  logic [7:0]   gru_gmem_addr;

  aec_gru u_gru (
    .clk            (core_clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .start          (gru_start),
    .gate_shift     (gate_shift),
    .dense_shift    (dense_shift),
    .rf_read_select_a (rf_read_select_a),
    .rf_read_data_a (rf_read_data_a),
    .rf_read_addr_b (gru_rf_read_addr_b),
    .rf_read_data_b (rf_read_data_b),
    .rf_write_en    (gru_write_en),
    .rf_write_addr  (gru_write_addr),
    .rf_write_data  (gru_write_data),
    .gmem_en        (gru_gmem_en),
    .gmem_addr      (gru_gmem_addr),
    .gmem_rdata     (gmem_rdata),
    .busy           (gru_busy),
    .combine_done   (gru_combine_done),
    .done           (gru_done)
  );

  aec_sram_256x256 u_gmem (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .en          (gru_running ? gru_gmem_en : config_gmem_en),
    .write       (!gru_running && config_gmem_write),
    .addr        (gru_running ? gru_gmem_addr : config_gmem_addr),
    .wdata       (config_gmem_wdata),
    .rdata       (gmem_rdata)
  );

endmodule
