module aec_gru_lane (
  input  logic        clk,
  input  logic [7:0]  operand,
  input  logic [31:0] weight_row,
  input  logic        weight_load,
  input  logic [31:0] bias,
  input  logic        sum_start,
  input  logic        input_sum_save,
  input  logic [1:0]  slot,
  input  logic        candidate_select,
  input  logic        dense_select,
  input  logic [4:0]  shift,
  input  logic        factor_high,
  input  logic        merge_high,
  input  logic        combine_load,
  input  logic        reset_gate_store,
  input  logic        update_gate_store,
  input  logic [7:0]  hidden,
  output logic [7:0]  hidden_new,
  output logic [15:0] activation
);

  // multiply and accumulate
  // every gate row sums its x part and its h part separately, each from its own bias,
  // to keep the accumulate loop to one two-input adder
  logic [31:0] weights;
  logic [15:0] product;
  logic [31:0] sum;
  logic [31:0] input_sum;

  always_ff @(posedge clk) begin
    weights <= weight_load ? weight_row : {8'd0, weights[31:8]};
    product <= $signed(operand) * $signed(weights[7:0]);
    sum <= (sum_start ? bias : sum) + {{16{product[15]}}, product};
  end

  always_ff @(posedge clk)
    if (input_sum_save)
      input_sum <= sum;

  // gate storage
  logic [3:0][14:0] reset_gate;
  logic [3:0][14:0] update_gate;

  always_ff @(posedge clk) begin
    if (reset_gate_store)
      reset_gate[slot] <= activation[14:0];
    if (update_gate_store)
      update_gate[slot] <= activation[14:0];
  end

  // gate multiplier
  // r x a_h takes two passes, the low half of a_h first and then its signed high half
  logic [15:0] sum_high;
  logic [7:0]  hidden_value;
  logic [14:0] gate_factor;
  logic [16:0] value_factor;
  logic [22:0] partial_low;
  logic [23:0] partial_high;
  logic [31:0] high_term;
  logic [31:0] low_term;
  logic [31:0] merged_low;
  logic        low_round;
  logic [31:0] multiple;

  always_ff @(posedge clk) begin
    sum_high <= sum[31:16];
    hidden_value <= hidden;
    gate_factor <= combine_load ? update_gate[slot] : reset_gate[slot];
    if (combine_load)
      value_factor <= {hidden_value[7], hidden_value, 8'd0} - {activation[15], activation};
    else if (factor_high)
      value_factor <= {sum_high[15], sum_high};
    else
      value_factor <= {1'b0, sum[15:0]};
  end

  // the high pass adds the low pass to its doubled product, leaving rne(r x a_h, 15) in multiple.
  // no sat32 follows, because r stays below 2^15 and the result always fits 32 bits.
  assign high_term = merge_high ? {partial_high[22:0], 9'd0} : {partial_high, 8'd0};
  assign low_term = merge_high ? {8'd0, partial_low, 1'b0} : {9'd0, partial_low};
  assign merged_low = merge_high ? {16'd0, multiple[30:15]} : 32'd0;
  assign low_round = merge_high & multiple[14] & (|multiple[13:0] | multiple[15]);

  always_ff @(posedge clk) begin
    partial_low <= gate_factor * value_factor[7:0];
    partial_high <= $signed({1'b0, gate_factor}) * $signed(value_factor[16:8]);
    multiple <= high_term + low_term + merged_low + {31'd0, low_round};
  end

  // pre-activation value
  logic [32:0] value_sum;
  logic [32:0] value;

  assign value_sum = (dense_select ? 33'd0 : {input_sum[31], input_sum}) + (candidate_select ? {multiple[31], multiple} : {sum[31], sum});

  // the gate and dense sums wrap at 32 bits, the candidate sum q is exact
  always_ff @(posedge clk)
    value <= candidate_select ? value_sum : {value_sum[31], value_sum[31:0]};

  // quantize to Q3.12
  // rounding adds half and clears the last bit on a tie, which gives ties to even
  logic [33:0] rounded;
  logic [33:0] shifted;
  logic [33:0] low_mask;
  logic        tie;
  logic [15:0] activation_value;

  assign low_mask = (34'd1 << shift) - 34'd1;
  assign shifted = $signed(rounded) >>> shift;
  assign tie = (|shift) & ~|(rounded & low_mask);

  always_ff @(posedge clk) begin
    rounded <= {value[32], value} + (low_mask >> 1) + {33'd0, |shift};
    activation_value <= (&shifted[33:15] | ~|shifted[33:15]) ? {shifted[15:1], shifted[0] & ~tie} : {shifted[33], {15{~shifted[33]}}};
  end

  aec_activation u_activation (
    .clk         (clk),
    .tanh_select (candidate_select),
    .value       (activation_value),
    .result      (activation)
  );

  // combine
  logic [15:0] candidate;
  logic [16:0] combined;
  logic        combine_round;
  logic [8:0]  hidden_rounded;

  always_ff @(posedge clk)
    if (combine_load)
      candidate <= activation;

  assign combine_round = multiple[14] & (|multiple[13:0] | multiple[15]);

  always_ff @(posedge clk)
    combined <= {candidate[15], candidate} + multiple[31:15] + {16'd0, combine_round};

  // h' lies in -128 to 128 before saturation, so only the top end is clamped
  assign hidden_rounded = combined[16:8] + {8'd0, combined[7] & (|combined[6:0] | combined[8])};
  assign hidden_new = (hidden_rounded[8:7] == 2'b01) ? 8'd127 : hidden_rounded[7:0];

endmodule
