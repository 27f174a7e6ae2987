module aec_gru_lane (
  input  logic        clk,
  input  logic [7:0]  operand,
  input  logic [31:0] weight_row,
  input  logic        weight_load,
  input  logic [1:0]  weight_select,
  input  logic [31:0] bias,
  input  logic        bias_add,
  input  logic        sum_clear,
  input  logic        input_sum_save,
  input  logic [1:0]  slot,
  input  logic        multiply_high,
  input  logic        multiply_combine,
  input  logic        quantize_candidate,
  input  logic [4:0]  shift,
  input  logic        tanh_select,
  input  logic        reset_gate_store,
  input  logic        update_gate_store,
  input  logic        candidate_store,
  input  logic [7:0]  hidden,
  output logic [7:0]  hidden_new,
  output logic [15:0] activation
);

  // multiply and accumulate
  logic [31:0] weights;
  logic [7:0]  weight;
  logic [15:0] product;
  logic [31:0] sum;
  logic [31:0] input_sum;

  always_ff @(posedge clk)
    if (weight_load)
      weights <= weight_row;

  assign weight = weights[8*weight_select +: 8];

  always_ff @(posedge clk) begin
    product <= $signed(operand) * $signed(weight);
    sum <= (sum_clear ? 32'd0 : sum) + {{16{product[15]}}, product} + (bias_add ? bias : 32'd0);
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
  logic [16:0] difference;
  logic [14:0] factor_gate;
  logic [16:0] factor_value;
  logic [22:0] partial_low;
  logic [23:0] partial_high;
  logic [31:0] multiple;

  assign factor_gate = multiply_combine ? update_gate[slot] : reset_gate[slot];
  assign factor_value = multiply_combine ? difference : (multiply_high ? {sum_high[15], sum_high} : {1'b0, sum[15:0]});

  always_ff @(posedge clk) begin
    sum_high <= sum[31:16];
    partial_low <= factor_gate * factor_value[7:0];
    partial_high <= $signed({1'b0, factor_gate}) * $signed(factor_value[16:8]);
    multiple <= {partial_high, 8'd0} + {9'd0, partial_low};
  end

  // candidate sum q
  // no sat32 here, because r stays below 2^15 and the rounded product always fits 32 bits
  logic [30:0] multiple_low;
  logic [31:0] gated_sum;
  logic [32:0] candidate_sum;
  logic        gated_round;

  assign gated_round = multiple_low[14] & (|multiple_low[13:0] | multiple_low[15]);

  always_ff @(posedge clk) begin
    multiple_low <= multiple[30:0];
    gated_sum <= {multiple[30:0], 1'b0} + {16'd0, multiple_low[30:15]} + {31'd0, gated_round};
    candidate_sum <= {input_sum[31], input_sum} + {gated_sum[31], gated_sum};
  end

  // quantize to Q3.12
  logic [32:0] quantize_value;
  logic [33:0] round_mask;
  logic        round_even;
  logic [33:0] rounded;
  logic [33:0] shifted;
  logic [15:0] activation_value;

  assign quantize_value = quantize_candidate ? candidate_sum : {sum[31], sum};
  assign round_mask = ((34'd1 << shift) - 34'd1) >> 1;
  assign round_even = |shift & quantize_value[{1'b0, shift}];
  assign shifted = $signed(rounded) >>> shift;

  always_ff @(posedge clk) begin
    rounded <= {quantize_value[32], quantize_value} + round_mask + {33'd0, round_even};
    activation_value <= (&shifted[33:15] | ~|shifted[33:15]) ? shifted[15:0] : {shifted[33], {15{~shifted[33]}}};
  end

  aec_activation u_activation (
    .clk         (clk),
    .tanh_select (tanh_select),
    .value       (activation_value),
    .result      (activation)
  );

  // combine
  logic [7:0]  hidden_value;
  logic [15:0] candidate;
  logic [16:0] combined;
  logic        combine_round;
  logic [8:0]  hidden_rounded;

  always_ff @(posedge clk) begin
    hidden_value <= hidden;
    difference <= {hidden_value[7], hidden_value, 8'd0} - {activation[15], activation};
  end

  always_ff @(posedge clk)
    if (candidate_store)
      candidate <= activation;

  assign combine_round = multiple[14] & (|multiple[13:0] | multiple[15]);

  always_ff @(posedge clk)
    combined <= {candidate[15], candidate} + multiple[31:15] + {16'd0, combine_round};

  // h' lies in -128 to 128 before saturation, so only the top end is clamped
  assign hidden_rounded = combined[16:8] + {8'd0, combined[7] & (|combined[6:0] | combined[8])};
  assign hidden_new = (hidden_rounded[8:7] == 2'b01) ? 8'd127 : hidden_rounded[7:0];

endmodule
