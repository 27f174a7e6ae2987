module aec_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,
  // the slave answers unaligned transfers itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  request_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         reply,
  output logic [31:0]  reply_rdata,
  output logic         reply_error,
  output logic         gmem_en,
  output logic         gmem_write,
  output logic [7:0]   gmem_addr,
  output logic [255:0] gmem_wdata,
  input  logic [255:0] gmem_rdata,
  input  logic         gru_hold,
  output logic         gmem_idle,
  input  logic         compute_busy,
  input  logic         frame_done,
  input  logic         record_error,
  input  logic         drain_busy,
  input  logic         gru_active,
  output logic         run,
  output logic         commit_pending,
  output logic [104:0] band_start,
  output logic [4:0]   gate_shift,
  output logic [4:0]   dense_shift,
  output logic [3:0]   log_shift_e,
  output logic [3:0]   log_shift_x,
  output logic [15:0]  log_offset_e,
  output logic [15:0]  log_offset_x
);

  localparam logic [31:0] BLOCK_ID = 32'h0AEC_0100;

  // register indices, address bits 5:2
  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] RECORD_ERRORS = 4'd3;
  localparam logic [3:0] FRAME_COUNT = 4'd4;
  localparam logic [3:0] GRU_SHIFT = 4'd5;
  localparam logic [3:0] LOG_SHIFT = 4'd6;
  localparam logic [3:0] LOG_OFFSET = 4'd7;
  localparam logic [3:0] BAND_START0 = 4'd8;
  localparam logic [3:0] BAND_START3 = 4'd11;

  logic [3:0]   index;
  logic         register_page;
  logic         gmem_page;
  logic         staged_write;
  logic         register_write;
  logic         register_reply;
  logic         register_error;
  logic [31:0]  register_rdata;

  logic         commit_copy;
  logic [15:0]  record_errors;
  logic [31:0]  frame_count;

  logic [4:0]   staged_gate_shift;
  logic [4:0]   staged_dense_shift;
  logic [3:0]   staged_log_shift_e;
  logic [3:0]   staged_log_shift_x;
  logic [15:0]  staged_log_offset_e;
  logic [15:0]  staged_log_offset_x;
  logic [104:0] staged_band_start;
  logic [127:0] band_words;
  logic [31:0]  band_word;

  logic         gmem_waiting;
  logic         gmem_issue;
  logic [2:0]   gmem_pipe;
  logic [2:0]   word;
  logic [31:0]  gmem_word;

  // address decode

  assign index = request_addr[5:2];
  assign register_page = request_addr[15:6] == 10'd0 && index <= BAND_START3;
  assign gmem_page = request_addr[15:13] == 3'b001;
  assign staged_write = request_write && index >= GRU_SHIFT;
  assign register_error = !register_page || (staged_write && commit_pending);
  assign register_reply = request && !gmem_page;
  assign register_write = register_reply && request_write && !register_error;

  // control and counters

  assign commit_copy = commit_pending && !compute_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (commit_copy) begin
        commit_pending <= 1'b0;
      end
      if (register_write && index == CTRL) begin
        run <= request_wdata[0];
        if (request_wdata[1]) begin
          commit_pending <= 1'b1;
        end
      end
    end
  end

  // a write in the cycle of a discarded record still clears the count
  always_ff @(posedge clk) begin
    if (rst) begin
      record_errors <= 16'd0;
    end else if (register_write && index == RECORD_ERRORS) begin
      record_errors <= 16'd0;
    end else if (record_error && record_errors != 16'hFFFF) begin
      record_errors <= record_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 32'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // staged set

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_gate_shift <= 5'd4;
      staged_dense_shift <= 5'd4;
      staged_log_shift_e <= 4'd5;
      staged_log_shift_x <= 4'd5;
      staged_log_offset_e <= 16'h1400;
      staged_log_offset_x <= 16'h1400;
      for (int b = 1; b < 16; b++) begin
        staged_band_start[7*(b-1) +: 7] <= 7'(8 * b);
      end
    end else if (register_write) begin
      if (index == GRU_SHIFT) begin
        staged_gate_shift <= request_wdata[4:0];
        staged_dense_shift <= request_wdata[12:8];
      end
      if (index == LOG_SHIFT) begin
        staged_log_shift_e <= request_wdata[3:0];
        staged_log_shift_x <= request_wdata[11:8];
      end
      if (index == LOG_OFFSET) begin
        staged_log_offset_e <= request_wdata[15:0];
        staged_log_offset_x <= request_wdata[31:16];
      end
      for (int b = 1; b < 16; b++) begin
        if (index == BAND_START0 + 4'(b / 4)) begin
          staged_band_start[7*(b-1) +: 7] <= request_wdata[8*(b%4) +: 7];
        end
      end
    end
  end

  // working set

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_shift <= 5'd4;
      dense_shift <= 5'd4;
      log_shift_e <= 4'd5;
      log_shift_x <= 4'd5;
      log_offset_e <= 16'h1400;
      log_offset_x <= 16'h1400;
      for (int b = 1; b < 16; b++) begin
        band_start[7*(b-1) +: 7] <= 7'(8 * b);
      end
    end else if (commit_copy) begin
      gate_shift <= staged_gate_shift;
      dense_shift <= staged_dense_shift;
      log_shift_e <= staged_log_shift_e;
      log_shift_x <= staged_log_shift_x;
      log_offset_e <= staged_log_offset_e;
      log_offset_x <= staged_log_offset_x;
      band_start <= staged_band_start;
    end
  end

  // register read

  always_comb begin
    band_words[7:0] = 8'd0;
    for (int b = 1; b < 16; b++) begin
      band_words[8*b +: 8] = {1'b0, staged_band_start[7*(b-1) +: 7]};
    end
  end

  assign band_word = band_words[32*index[1:0] +: 32];

  always_comb begin
    unique case (index)
      ID: register_rdata = BLOCK_ID;
      CTRL: register_rdata = {30'd0, commit_pending, run};
      STATUS: register_rdata = {28'd0, gru_active, compute_busy || drain_busy, commit_pending, run};
      RECORD_ERRORS: register_rdata = {16'd0, record_errors};
      FRAME_COUNT: register_rdata = frame_count;
      GRU_SHIFT: register_rdata = {19'd0, staged_dense_shift, 3'd0, staged_gate_shift};
      LOG_SHIFT: register_rdata = {20'd0, staged_log_shift_x, 4'd0, staged_log_shift_e};
      LOG_OFFSET: register_rdata = {staged_log_offset_x, staged_log_offset_e};
      default: register_rdata = band_word;
    endcase
  end

  // GRU memory read-modify-write

  // A core reset that asserts while the write is presented clears the wrapper's enable, so
  // the row is either written whole or not at all.
  assign gmem_issue = gmem_waiting && !gru_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      gmem_waiting <= 1'b0;
      gmem_pipe <= 3'd0;
    end else begin
      if (request && gmem_page) begin
        gmem_waiting <= 1'b1;
      end else if (gmem_issue) begin
        gmem_waiting <= 1'b0;
      end
      gmem_pipe <= {gmem_pipe[1:0], gmem_issue};
    end
  end

  assign word = request_addr[4:2];
  assign gmem_word = gmem_rdata[32*word +: 32];

  // one select per word, since the design as yosys reads it simulates a variable part-select write wrongly
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (word == 3'(w))
        gmem_wdata[32*w +: 32] = request_wdata;
      else
        gmem_wdata[32*w +: 32] = gmem_rdata[32*w +: 32];
    end
  end

  assign gmem_en = gmem_issue || (gmem_pipe[2] && request_write);
  assign gmem_write = gmem_pipe[2];
  assign gmem_addr = request_addr[12:5];
  assign gmem_idle = !gmem_issue && gmem_pipe == 3'd0;

  // reply

  assign reply = register_reply || gmem_pipe[2];
  assign reply_rdata = gmem_pipe[2] ? gmem_word : register_rdata;
  assign reply_error = register_reply && register_error;

endmodule
