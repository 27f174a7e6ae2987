module aec_stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         run,
  input  logic         buffers_free,
  output logic         record_start,
  output logic         record_done,
  output logic         record_error,
  output logic         weight_fill_en,
  output logic [7:0]   weight_fill_addr,
  output logic [127:0] weight_fill_data,
  output logic         reference_fill_en,
  output logic [7:0]   reference_fill_addr,
  output logic [127:0] reference_fill_data,
  output logic         bin_fill_en,
  output logic [6:0]   bin_fill_addr,
  output logic [63:0]  bin_fill_data,
  output logic [255:0] hidden_hold,
  output logic         hidden_full,
  input  logic         hidden_release
);

  // record sections, each counted from position 0
  localparam logic [1:0] HIDDEN = 2'd0;
  localparam logic [1:0] BINS = 2'd1;
  localparam logic [1:0] REFERENCE = 2'd2;
  localparam logic [1:0] WEIGHTS = 2'd3;

  logic         ready;
  logic         take;
  logic         accept;
  logic [1:0]   section;
  logic [7:0]   position;
  logic         discarding;
  logic         section_end;
  logic         last_beat;
  logic         record_start_now;
  logic         record_done_now;
  logic         hidden_full_next;
  logic         next_is_first;

  logic [127:0] beat_data;
  logic [7:0]   beat_position;
  logic         hidden_write;
  logic         bin_write;
  logic         bin_second;

  // TREADY from a flop, and low from the edge at which the aligned reset asserts
  assign s_axis_tready = ready && !rst;
  assign take = s_axis_tvalid && s_axis_tready;
  assign accept = take && !discarding;

  // record position

  always_comb begin
    case (section)
      HIDDEN: section_end = position[0];
      BINS: section_end = position[5:0] == 6'd63;
      REFERENCE, WEIGHTS: section_end = position == 8'd255;
    endcase
  end

  assign last_beat = section == WEIGHTS && position == 8'd255;
  assign record_start_now = accept && section == HIDDEN && position == 8'd0;
  assign record_done_now = accept && last_beat && s_axis_tlast;

  // A beat 577 without TLAST starts a discard that ends with the next TLAST, and every
  // other TLAST ends the record. Either way the next beat taken is beat 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      section <= HIDDEN;
      position <= 8'd0;
      discarding <= 1'b0;
    end else if (take) begin
      if (discarding) begin
        discarding <= !s_axis_tlast;
      end else if (s_axis_tlast || last_beat) begin
        section <= HIDDEN;
        position <= 8'd0;
        discarding <= !s_axis_tlast;
      end else if (section_end) begin
        section <= section + 2'd1;
        position <= 8'd0;
      end else begin
        position <= position + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_start <= 1'b0;
      record_done <= 1'b0;
      record_error <= 1'b0;
    end else begin
      record_start <= record_start_now;
      record_done <= record_done_now;
      record_error <= accept && s_axis_tlast != last_beat;
    end
  end

  // ready for the next cycle

  assign hidden_full_next = record_done_now || (hidden_full && !hidden_release);
  assign next_is_first = take ? s_axis_tlast : section == HIDDEN && position == 8'd0 && !discarding;

  // each bin beat takes two writes of the bin buffer, so the cycle after it takes no beat
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (accept && section == BINS) begin
      ready <= 1'b0;
    end else if (next_is_first) begin
      ready <= run && buffers_free && !hidden_full_next;
    end else begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hidden_full <= 1'b0;
    end else begin
      hidden_full <= hidden_full_next;
    end
  end

  // beat register beside the pins

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= s_axis_tdata;
      beat_position <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hidden_write <= 1'b0;
      bin_write <= 1'b0;
      bin_second <= 1'b0;
      reference_fill_en <= 1'b0;
      weight_fill_en <= 1'b0;
    end else begin
      hidden_write <= accept && section == HIDDEN;
      bin_write <= accept && section == BINS;
      bin_second <= bin_write;
      reference_fill_en <= accept && section == REFERENCE;
      weight_fill_en <= accept && section == WEIGHTS;
    end
  end

  always_ff @(posedge clk) begin
    if (hidden_write && beat_position[0]) begin
      hidden_hold[255:128] <= beat_data;
    end
    if (hidden_write && !beat_position[0]) begin
      hidden_hold[127:0] <= beat_data;
    end
  end

  // fill writes

  assign weight_fill_addr = beat_position;
  assign weight_fill_data = beat_data;
  assign reference_fill_addr = beat_position;
  assign reference_fill_data = beat_data;
  assign bin_fill_en = bin_write || bin_second;
  assign bin_fill_addr = {beat_position[5:0], bin_second};
  assign bin_fill_data = bin_second ? beat_data[127:64] : beat_data[63:0];

endmodule
