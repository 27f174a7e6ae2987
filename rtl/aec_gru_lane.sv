module aec_gru_lane (
  input  logic        clk,
  input  logic [7:0]  operand_next,
  input  logic        weight_load_next,
  input  logic        sum_start_next,
  input  logic        input_sum_save_next,
  input  logic [1:0]  slot_next,
  input  logic        candidate_select_next,
  input  logic        dense_select_next,
  input  logic [4:0]  shift_next,
  input  logic        factor_high_next,
  input  logic        merge_high_next,
  input  logic        combine_load_next,
  input  logic        reset_gate_store_next,
  input  logic        update_gate_store_next,
  input  logic [31:0] weight_row,
  input  logic [31:0] bias,
  input  logic [7:0]  hidden,
  output logic [7:0]  hidden_new,
  output logic [15:0] activation
);

  // local copies of the broadcast controls
  // every lane registers its own copy, to keep the fan-out to eight lanes out of the adder paths.
  // the copies are kept, because synthesis otherwise merges the eight equal flops into one.
  logic [7:0] operand;
  logic       weight_load;
  logic       sum_start;
  logic       input_sum_save;
  logic [1:0] slot;
  logic       candidate_select;
  logic       dense_select;
  logic [4:0] shift;
  logic       factor_high;
  logic       merge_high;
  logic       combine_load;
  logic       reset_gate_store;
  logic       update_gate_store;

  (* keep *)
  always_ff @(posedge clk) begin
    operand <= operand_next;
    weight_load <= weight_load_next;
    sum_start <= sum_start_next;
    input_sum_save <= input_sum_save_next;
    slot <= slot_next;
    candidate_select <= candidate_select_next;
    dense_select <= dense_select_next;
    shift <= shift_next;
    factor_high <= factor_high_next;
    merge_high <= merge_high_next;
    combine_load <= combine_load_next;
    reset_gate_store <= reset_gate_store_next;
    update_gate_store <= update_gate_store_next;
  end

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
    for (int neuron = 0; neuron < 4; neuron++) begin
      if (reset_gate_store && slot == 2'(neuron))
        reset_gate[neuron] <= activation[14:0];
      if (update_gate_store && slot == 2'(neuron))
        update_gate[neuron] <= activation[14:0];
    end
  end

  // gate multiplier
  // r x a_h takes two passes, the low half of a_h first and then its signed high half
  logic [15:0] sum_high;
  logic [7:0]  hidden_value;
  logic [14:0] gate_factor;
  logic [16:0] value_factor;
  logic [22:0] partial_low;
  logic [23:0] partial_high;
  logic [32:0] merged_low;
  logic        low_round;
  logic [32:0] multiple;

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

  // multiple holds twice each product, so a rounding by 15 bits reads it from bit 16. the high pass
  // adds the rounded low pass to its own doubled product, which leaves rne(r x a_h, 15) in multiple.
  // no sat32 follows, because r stays below 2^15 and that result always fits 32 bits.
  assign merged_low = merge_high ? {17'd0, multiple[31:16]} : 33'd0;
  assign low_round = merge_high & multiple[15] & (|multiple[14:1] | multiple[16]);

  always_ff @(posedge clk) begin
    partial_low <= gate_factor * value_factor[7:0];
    partial_high <= $signed({1'b0, gate_factor}) * $signed(value_factor[16:8]);
    multiple <= {partial_high, 9'd0} + {9'd0, partial_low, 1'b0} + merged_low + {32'd0, low_round};
  end

  // pre-activation value
  logic [32:0] value_sum;
  logic [32:0] value;

  assign value_sum = (dense_select ? 33'd0 : {input_sum[31], input_sum}) + (candidate_select ? multiple : {sum[31], sum});

  // the gate and dense sums wrap at 32 bits, the candidate sum q is exact
  always_ff @(posedge clk)
    value <= candidate_select ? value_sum : {value_sum[31], value_sum[31:0]};

  // quantize to Q3.12
  // the value is shifted first and rounded afterwards, so the increment is 16 bits wide.
  // an in-range 32767 that rounds up must saturate to itself and not wrap.
  logic [32:0] shifted;
  logic [32:0] sticky_mask;
  logic [31:0] round_source;
  logic        round_bit;
  logic        sticky;
  logic [15:0] truncated;
  logic        in_range;
  logic        negative;
  logic        round_up;

  assign shifted = $signed(value) >>> shift;
  assign sticky_mask = ((33'd1 << shift) - 33'd1) >> 1;
  assign round_source = {value[30:0], 1'b0};
  assign round_bit = round_source[shift];
  assign sticky = |(value & sticky_mask);

  always_ff @(posedge clk) begin
    truncated <= shifted[15:0];
    in_range <= &shifted[32:15] | ~|shifted[32:15];
    negative <= value[32];
    round_up <= round_bit & (sticky | shifted[0]);
  end

  logic        increment;
  logic [15:0] activation_value;

  assign increment = round_up & ~(~truncated[15] & (&truncated[14:0]));

  always_ff @(posedge clk)
    activation_value <= in_range ? truncated + {15'd0, increment} : {negative, {15{~negative}}};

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

  assign combine_round = multiple[15] & (|multiple[14:1] | multiple[16]);

  always_ff @(posedge clk)
    combined <= {candidate[15], candidate} + multiple[32:16] + {16'd0, combine_round};

  // h' lies in -128 to 128 before saturation, so only the top end is clamped
  assign hidden_rounded = combined[16:8] + {8'd0, combined[7] & (|combined[6:0] | combined[8])};
  assign hidden_new = (hidden_rounded[8:7] == 2'b01) ? 8'd127 : hidden_rounded[7:0];

endmodule
