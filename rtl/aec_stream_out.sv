module aec_stream_out (
  input  logic         clk,
  input  logic         rst,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         record_begin,
  output logic [4:0]   rf_read_addr_c,
  input  logic [63:0]  rf_read_data_c,
  input  logic         bin_valid,
  input  logic [31:0]  bin_data,
  input  logic         drain_start,
  output logic         drain_en,
  output logic [7:0]   drain_addr,
  input  logic [127:0] drain_rdata,
  output logic         frame_done,
  output logic         drain_done
);

  logic           hidden_reading;
  logic [1:0]     hidden_entry;
  logic [63:0]    hidden_low;
  logic           hidden_beat;

  logic [3:0][31:0] bin_words;
  logic [6:0]     bin_count;
  logic           bin_group_end;
  logic           bin_beat;
  logic           bin_last_beat;
  logic           bins_complete;

  logic           drain_pending;
  logic           drain_begin;
  logic [7:0]     drain_row;
  logic [2:0]     fetch_valid;
  logic [2:0]     fetch_last;

  logic           beat_valid;
  logic [127:0]   beat_data;
  logic           beat_last;
  logic           beat_first;

  // new hidden state, entries 8 to 11 in the four cycles after record_begin

  assign rf_read_addr_c = {3'b010, hidden_entry};
  assign hidden_beat = hidden_reading && hidden_entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      hidden_reading <= 1'b0;
      hidden_entry <= 2'd0;
    end else if (record_begin) begin
      hidden_reading <= 1'b1;
      hidden_entry <= 2'd0;
    end else if (hidden_reading) begin
      hidden_reading <= hidden_entry != 2'd3;
      hidden_entry <= hidden_entry + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hidden_reading && !hidden_entry[0]) begin
      hidden_low <= rf_read_data_c;
    end
  end

  // enhanced bins, four to a beat

  // Beat 33 is held back until the cycle before the first weight row, so that the
  // output runs without a gap from beat 33 to beat 289.
  assign bin_group_end = bin_valid && bin_count[1:0] == 2'd3;
  assign bin_beat = bin_group_end && bin_count[6:2] != 5'd31;
  assign bin_last_beat = fetch_valid[1] && !fetch_valid[2];

  always_ff @(posedge clk) begin
    if (bin_valid && !bin_beat) begin
      bin_words[bin_count[1:0]] <= bin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_count <= 7'd0;
    end else if (bin_valid) begin
      bin_count <= bin_count + 7'd1;
    end
  end

  // weight drain

  assign drain_begin = drain_pending && bins_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= 1'b0;
      bins_complete <= 1'b0;
      drain_en <= 1'b0;
      drain_row <= 8'd0;
      fetch_valid <= 3'd0;
      fetch_last <= 3'd0;
      frame_done <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_pending <= 1'b1;
      end else if (drain_begin) begin
        drain_pending <= 1'b0;
      end
      if (bin_group_end && bin_count[6:2] == 5'd31) begin
        bins_complete <= 1'b1;
      end else if (drain_begin) begin
        bins_complete <= 1'b0;
      end
      if (drain_begin) begin
        drain_en <= 1'b1;
      end else if (drain_row == 8'd255) begin
        drain_en <= 1'b0;
      end
      if (drain_en) begin
        drain_row <= drain_row + 8'd1;
      end
      fetch_valid <= {fetch_valid[1:0], drain_en};
      fetch_last <= {fetch_last[1:0], drain_en && drain_row == 8'd255};
      frame_done <= fetch_last[2];
    end
  end

  assign drain_addr = drain_row;
  assign drain_done = fetch_last[2];

  // output register

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= hidden_beat || bin_beat || bin_last_beat || fetch_valid[2];
    end
  end

  // the beat fields are cleared in every cycle without a beat, so the ports need only the reset to gate them
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else if (hidden_beat) begin
      beat_data <= {rf_read_data_c, hidden_low};
      beat_first <= !hidden_entry[1];
      beat_last <= 1'b0;
    end else if (bin_beat) begin
      beat_data <= {bin_data, bin_words[2:0]};
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else if (bin_last_beat) begin
      beat_data <= bin_words;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else if (fetch_valid[2]) begin
      beat_data <= drain_rdata;
      beat_first <= 1'b0;
      beat_last <= fetch_last[2];
    end else begin
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end
  end

  // TVALID low from the edge at which the aligned reset asserts, and the rest zero with it
  assign m_axis_tvalid = beat_valid && !rst;
  assign m_axis_tdata = beat_data & {128{!rst}};
  assign m_axis_tlast = beat_last && !rst;
  assign m_axis_tuser = beat_first && !rst;

endmodule
