module aec_seq #(
  parameter int LANES = 2,
  localparam int PHASES = 4 / LANES,
  localparam int PB = PHASES > 2 ? 2 : 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          record_start,
  input  logic          record_done,
  input  logic          hidden_full,
  input  logic          feature_done,
  input  logic          feature_write,
  input  logic          gmem_idle,
  input  logic          gru_combine_done,
  input  logic          gru_done,
  input  logic          weight_write,
  input  logic          drain_done,
  output logic          buffers_free,
  output logic [1:0]    fill_weight,
  output logic          fill_bank,
  output logic [1:0]    compute_weight,
  output logic          compute_bank,
  output logic [1:0]    update_weight,
  output logic          compute_busy,
  output logic          drain_busy,
  output logic          gru_hold,
  output logic          gru_running,
  output logic          gru_start,
  output logic          hidden_write,
  output logic [1:0]    hidden_entry,
  output logic          hidden_release,
  output logic          row_read,
  output logic [7:0]    row_addr,
  output logic          bin_read,
  output logic          bin_update,
  output logic [6:0]    bin_addr,
  output logic          lane_issue,
  output logic          lane_first,
  output logic          lane_last,
  output logic          lane_update_next,
  output logic          lane_parity_next,
  output logic [PB-1:0] lane_phase_next,
  output logic          update_active,
  output logic          stream_port,
  output logic          feature_start,
  output logic          feature_enable,
  output logic          lane_enable,
  output logic          record_begin,
  output logic          drain_start,
  output logic [7:0]    write_addr
);

  // cycles that the output unit holds register-file port c at the update start
  localparam int HEAD = 5;
  // first bin-buffer read to first weight read of the update, enough for the step of bins 0 to 3
  localparam int LEAD = 15;
  localparam int ROW_CYCLES = 256 * PHASES;

  typedef enum logic [2:0] {
    IDLE,
    FILTER,
    GRU_WAIT,
    GRU_RUN,
    UPDATE
  } state_t;

  state_t state;
  logic [10:0] count;
  logic       ready;
  logic       hidden_loaded;
  logic       copying;

  // a frame starts from idle, or in the last slot of the previous update, which is then no longer in compute
  logic frame_end;
  logic frame_start;

  assign frame_start = ready && (state == IDLE || frame_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 11'd0;
      gru_start <= 1'b0;
      feature_start <= 1'b0;
      record_begin <= 1'b0;
    end else begin
      count <= count + 11'd1;
      gru_start <= 1'b0;
      feature_start <= frame_start;
      record_begin <= 1'b0;
      if (frame_start) begin
        state <= FILTER;
        count <= 11'd0;
      end else begin
        case (state)
          FILTER: begin
            if (feature_done) begin
              state <= GRU_WAIT;
            end
          end
          GRU_WAIT: begin
            if (hidden_loaded && gmem_idle) begin
              state <= GRU_RUN;
              gru_start <= 1'b1;
            end
          end
          GRU_RUN: begin
            if (gru_done) begin
              state <= UPDATE;
              count <= 11'd0;
              record_begin <= 1'b1;
            end
          end
          default: begin
            if (frame_end) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  assign compute_busy = state != IDLE && !frame_end;
  assign gru_hold = state == GRU_WAIT || state == GRU_RUN;
  assign gru_running = state == GRU_RUN;
  assign update_active = state == UPDATE;
  assign feature_enable = state == FILTER;

  // read timeline: the filter reads rows from the first cycle, the update after its head and lead
  logic [10:0] row_count;
  logic [10:0] bin_count;
  logic       row_window;
  logic       bin_window;

  assign row_count = state == UPDATE ? count - 11'(HEAD + LEAD) : count;
  assign bin_count = count - 11'(HEAD);
  assign row_window = (state == FILTER || (state == UPDATE && count >= 11'(HEAD + LEAD))) && row_count < 11'(ROW_CYCLES);
  assign bin_window = state == UPDATE && count >= 11'(HEAD) && bin_count < 11'(ROW_CYCLES);

  // the last slot is flagged from the cycle before, so that compute_busy, which enables the configuration copy, comes from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= state == UPDATE && row_count == 11'(ROW_CYCLES - 2);
    end
  end
  assign stream_port = state == UPDATE && count < 11'(HEAD);

  // rows in bin-major order, partitions 0 to 7 of each group of four bins
  logic [PB-1:0] row_phase;
  logic [2:0]    row_partition;
  logic [4:0]    row_group;

  assign row_phase = row_count[PB-1:0];
  assign row_partition = row_count[PB +: 3];
  assign row_group = row_count[PB+3 +: 5];
  assign row_read = row_window && row_phase == '0;
  assign row_addr = {row_partition, row_group};

  // bin reads in the second half of each filter group, and four reads two cycles apart per update group
  always_comb begin
    if (state == UPDATE) begin
      bin_read = bin_window && bin_count[PB+2:3] == '0 && !bin_count[0];
      bin_addr = {bin_count[PB+3 +: 5], bin_count[2:1]};
    end else begin
      bin_read = row_window && row_phase == '0 && row_partition[2];
      bin_addr = {row_group, row_partition[1:0]};
    end
  end

  assign bin_update = state == UPDATE;

  // lane controls follow the reads by the memory latency of three cycles
  logic [2:0]          slot_issue;
  logic [1:0]          slot_update;
  logic [2:0]          slot_first;
  logic [2:0]          slot_last;
  logic [1:0]          slot_parity;
  logic [1:0][PB-1:0]  slot_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_issue <= 3'd0;
    end else begin
      slot_issue <= {slot_issue[1:0], row_window};
    end
  end

  always_ff @(posedge clk) begin
    slot_update <= {slot_update[0], state == UPDATE};
    slot_first <= {slot_first[1:0], row_partition == 3'd0};
    slot_last <= {slot_last[1:0], row_partition == 3'd7};
    slot_parity <= {slot_parity[0], row_group[0]};
    slot_phase <= {slot_phase[0], row_phase};
  end

  assign lane_issue = slot_issue[2];
  assign lane_first = slot_first[2];
  assign lane_last = slot_last[2];

  // the operand selects are registered in each lane, so they leave here one cycle early
  assign lane_update_next = slot_update[1];
  assign lane_parity_next = slot_parity[1];
  assign lane_phase_next = slot_phase[1];

  // update write-back rows and the hand-over to the drain
  logic [7:0] write_count;
  logic       tail;
  logic       draining;

  assign write_addr = {write_count[2:0], write_count[7:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 8'd0;
      tail <= 1'b0;
      draining <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= weight_write && write_count == 8'd255;
      if (weight_write) begin
        write_count <= write_count + 8'd1;
      end
      if (frame_end) begin
        tail <= 1'b1;
      end else if (drain_start) begin
        tail <= 1'b0;
      end
      if (drain_start) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

  // the last update slot counts too, since compute_busy is already low in it
  assign drain_busy = frame_end || tail || draining;
  assign lane_enable = state == FILTER || state == UPDATE || tail;

  // records take the weight buffers in turn and the two banks of reference and bin buffers alternately
  logic [1:0] alloc_weight;
  logic       alloc_bank;
  logic [1:0] ready_weight;
  logic       ready_bank;
  logic [1:0] weights_used;
  logic [1:0] banks_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_weight <= 2'd0;
      alloc_bank <= 1'b0;
      ready <= 1'b0;
      weights_used <= 2'd0;
      banks_used <= 2'd0;
    end else begin
      if (record_done) begin
        alloc_weight <= alloc_weight == 2'd2 ? 2'd0 : alloc_weight + 2'd1;
        alloc_bank <= !alloc_bank;
      end
      ready <= record_done || (ready && !frame_start);
      weights_used <= weights_used + 2'(record_done) - 2'(drain_done);
      banks_used <= banks_used + 2'(record_done) - 2'(drain_start);
    end
  end

  always_ff @(posedge clk) begin
    if (record_start) begin
      fill_weight <= alloc_weight;
      fill_bank <= alloc_bank;
    end
    if (record_done) begin
      ready_weight <= fill_weight;
      ready_bank <= fill_bank;
    end
    if (frame_start) begin
      compute_weight <= ready_weight;
      compute_bank <= ready_bank;
    end
    if (state == GRU_RUN) begin
      update_weight <= compute_weight;
    end
  end

  assign buffers_free = weights_used != 2'd3 && banks_used != 2'd2;

  // hidden state into entries 4 to 7 once the previous frame's combine has finished with them

  always_ff @(posedge clk) begin
    if (rst) begin
      hidden_loaded <= 1'b0;
      copying <= 1'b0;
      hidden_entry <= 2'd0;
    end else begin
      if (hidden_write) begin
        hidden_entry <= hidden_entry + 2'd1;
      end
      if (hidden_release) begin
        copying <= 1'b0;
      end else if (hidden_full && !hidden_loaded) begin
        copying <= 1'b1;
      end
      if (hidden_release) begin
        hidden_loaded <= 1'b1;
      end else if (gru_combine_done) begin
        hidden_loaded <= 1'b0;
      end
    end
  end

  assign hidden_write = copying && !feature_write;
  assign hidden_release = hidden_write && hidden_entry == 2'd3;

endmodule
