module aec_gru (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [4:0]   gate_shift,
  input  logic [4:0]   dense_shift,
  output logic [3:0][19:0] rf_read_select_a,
  input  logic [63:0]  rf_read_data_a,
  output logic [4:0]   rf_read_addr_b,
  input  logic [63:0]  rf_read_data_b,
  output logic         rf_write_en,
  output logic [4:0]   rf_write_addr,
  output logic [63:0]  rf_write_data,
  output logic         gmem_en,
  output logic [7:0]   gmem_addr,
  input  logic [255:0] gmem_rdata,
  output logic         busy,
  output logic         combine_done,
  output logic         done
);

  // 12 gate blocks of 64 inputs, then 4 dense blocks of 32 inputs
  localparam logic [9:0] LAST_STEP = 10'd895;

  // row fetch
  logic       fetching;
  logic [9:0] fetch;
  logic       weight_fetch;
  logic       bias_fetch;
  logic [7:0] bias_row;

  always_ff @(posedge clk) begin
    if (rst)
      fetching <= 1'b0;
    else if (start)
      fetching <= 1'b1;
    else if (fetch == LAST_STEP)
      fetching <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      fetch <= 10'd0;
    else if (fetching)
      fetch <= fetch + 10'd1;
  end

  // a bias row is read two cycles after a weight row, once the lanes have taken that row,
  // and reaches rdata in time for the first accumulate of the row
  assign weight_fetch = fetching & (fetch[1:0] == 2'd0);
  assign bias_fetch = fetching & (fetch[4:0] == 5'd2);
  assign bias_row = (fetch[9:8] == 2'b11) ? {6'b111110, fetch[6:5]} : ((fetch[5] ? 8'd236 : 8'd224) + {4'd0, fetch[9:6]});

  always_ff @(posedge clk) begin
    if (rst) begin
      gmem_en <= 1'b0;
      gmem_addr <= 8'd0;
    end else begin
      gmem_en <= weight_fetch | bias_fetch;
      if (weight_fetch)
        gmem_addr <= fetch[9:2];
      else if (bias_fetch)
        gmem_addr <= bias_row;
    end
  end

  // operand issue, three cycles behind the fetch
  logic       issuing;
  logic [9:0] issue;
  logic       dense_issue;
  logic       block_last;

  always_ff @(posedge clk) begin
    if (rst)
      issuing <= 1'b0;
    else if (fetching && fetch == 10'd2)
      issuing <= 1'b1;
    else if (issue == LAST_STEP)
      issuing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || (fetching && fetch == 10'd2))
      issue <= 10'd0;
    else if (issuing)
      issue <= issue + 10'd1;
  end

  assign dense_issue = issue[9] & issue[8];
  assign block_last = dense_issue ? (&issue[4:0]) : (&issue[5:0]);

  // register file read and lane strobes
  // The entry and byte selects are registered one-hot, so that from the register file's flops to
  // the lane operand registers only the and-or trees are left (run r3 missed that path by 84 ps
  // at SS with the address decoded in the cycle of the read).
  // the lanes register the operand byte and their strobes themselves
  logic [7:0]  operand_select;
  logic [7:0]  operand_next;
  logic [1:0]  start_next;
  logic [1:0]  save_next;

  // The entry select is held in four copies, each driving the and-or trees of 16 bits of the port,
  // because one flop for all 64 bits left a buffer tree on the block's worst path. The copies are
  // kept, since synthesis would merge registers that load the same value.
  for (genvar copy = 0; copy < 4; copy++) begin : read_select_copies
    logic [11:0] read_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        read_select <= 12'd1;
      else if (dense_issue)
        read_select <= 12'd1 << (4'd8 + 4'(issue[4:3]));
      else
        read_select <= 12'd1 << issue[5:3];
    end

    assign rf_read_select_a[copy] = {8'd0, read_select};
  end

  always_ff @(posedge clk) begin
    operand_select <= 8'd1 << issue[2:0];
    start_next <= {start_next[0], issue[4:0] == 5'd0};
    save_next <= {save_next[0], ~dense_issue & (issue[5:0] == 6'd32)};
  end

  always_comb begin
    operand_next = 8'd0;
    for (int b = 0; b < 8; b++)
      operand_next = operand_next | (rf_read_data_a[8*b +: 8] & {8{operand_select[b]}});
  end

  // result steps, counted from the issue of a block's last input
  logic [4:0] post_step;
  logic [3:0] block;
  logic       reset_block;
  logic       update_block;
  logic       candidate_block;
  logic       dense_block;
  logic       last_block;

  always_ff @(posedge clk) begin
    if (rst)
      post_step <= 5'd31;
    else if (issuing && block_last)
      post_step <= 5'd0;
    else if (post_step != 5'd31)
      post_step <= post_step + 5'd1;
  end

  always_ff @(posedge clk)
    if (issuing && block_last)
      block <= dense_issue ? {2'b11, issue[6:5]} : issue[9:6];

  assign reset_block = (block[3:2] == 2'b00);
  assign update_block = (block[3:2] == 2'b01);
  assign candidate_block = (block[3:2] == 2'b10);
  assign dense_block = (block[3:2] == 2'b11);
  assign last_block = (block[1:0] == 2'b11);

  always_ff @(posedge clk) begin
    if (rst)
      rf_read_addr_b <= 5'd4;
    else if (candidate_block && post_step == 5'd2)
      rf_read_addr_b <= {3'b001, block[1:0]};
  end

  // lanes
  logic        lane_clk;
  logic [63:0] hidden_new;
  logic [7:0][15:0] activation;

  aec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    aec_gru_lane u_lane (
      .clk                    (lane_clk),
      .operand_next           (operand_next),
      .weight_load_next       (issue[1:0] == 2'd0),
      .sum_start_next         (start_next[1]),
      .input_sum_save_next    (save_next[1]),
      .slot_next              (block[1:0]),
      .candidate_select_next  (candidate_block),
      .dense_select_next      (dense_block),
      .shift_next             (dense_block ? dense_shift : gate_shift),
      .factor_high_next       (candidate_block && post_step == 5'd3),
      .merge_high_next        (candidate_block && post_step == 5'd5),
      .combine_load_next      (candidate_block && post_step == 5'd13),
      .reset_gate_store_next  (reset_block && post_step == 5'd9),
      .update_gate_store_next (update_block && post_step == 5'd9),
      .weight_row             ({gmem_rdata[8*(24+lane) +: 8], gmem_rdata[8*(16+lane) +: 8], gmem_rdata[8*(8+lane) +: 8], gmem_rdata[8*lane +: 8]}),
      .bias                   (gmem_rdata[32*lane +: 32]),
      .hidden                 (rf_read_data_b[8*lane +: 8]),
      .hidden_new             (hidden_new[8*lane +: 8]),
      .activation             (activation[lane])
    );
  end

  // register file writes
  // dense outputs of lanes 4 to 7 wait here for one cycle while lanes 0 to 3 are written
  logic [63:0] upper_outputs;

  always_ff @(posedge clk)
    upper_outputs <= {activation[7], activation[6], activation[5], activation[4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_write_en <= 1'b0;
      rf_write_addr <= 5'd0;
    end else begin
      rf_write_en <= (candidate_block && post_step == 5'd18) || (dense_block && (post_step == 5'd10 || post_step == 5'd11));
      if (candidate_block && post_step == 5'd18)
        rf_write_addr <= {3'b010, block[1:0]};
      else if (dense_block && post_step == 5'd10)
        rf_write_addr <= 5'd12 + {2'd0, block[1:0], 1'b0};
      else if (dense_block && post_step == 5'd11)
        rf_write_addr <= 5'd13 + {2'd0, block[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_block && post_step == 5'd18)
      rf_write_data <= hidden_new;
    else if (dense_block && post_step == 5'd10)
      rf_write_data <= {activation[3], activation[2], activation[1], activation[0]};
    else
      rf_write_data <= upper_outputs;
  end

  // phase status
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      combine_done <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~done);
      combine_done <= candidate_block & last_block & (post_step == 5'd19);
      done <= dense_block & last_block & (post_step == 5'd12);
    end
  end

endmodule
