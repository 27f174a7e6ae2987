module aec_cmac_lane #(
  parameter int PHASES = 2,
  localparam int PB = PHASES > 2 ? 2 : 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          issue,
  input  logic          update,
  input  logic          first,
  input  logic          last,
  input  logic [PB-1:0] phase,
  input  logic [31:0]   operand_a,
  input  logic [31:0]   operand_b,
  input  logic [31:0]   weight,
  output logic          estimate_valid,
  output logic [PB-1:0] estimate_phase,
  output logic [31:0]   estimate,
  output logic          weight_valid,
  output logic [PB-1:0] weight_phase,
  output logic [31:0]   weight_out
);

  // three real products give the complex one: k1 = br (ar + ai), k2 = ar (br - bi), k3 = ai (br + bi), re = k1 - k3, im = k1 - k2
  // the update takes conj(b) by exchanging the two pre-sums of b, so no operand is ever negated
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  logic signed [17:0] sum_a;
  logic signed [17:0] sum_b;
  logic signed [17:0] difference_b;

  assign sum_a = 18'(a_re) + 18'(a_im);
  assign sum_b = 18'(b_re) + 18'(b_im);
  assign difference_b = 18'(b_re) - 18'(b_im);

  // operand registers
  logic                op_valid;
  logic                op_update;
  logic                op_first;
  logic                op_last;
  logic [PB-1:0]       op_phase;
  logic [2:0][17:0]    multiplicand;
  logic [2:0][15:0]    multiplier;
  logic [31:0]         op_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    op_update <= update;
    op_first <= first;
    op_last <= last;
    op_phase <= phase;
    multiplicand[0] <= sum_a;
    multiplicand[1] <= update ? sum_b : difference_b;
    multiplicand[2] <= update ? difference_b : sum_b;
    multiplier <= {a_im, a_re, b_re};
    op_weight <= weight;
  end

  // partial products compressed to two vectors a product
  logic [2:0][33:0] product_sum;
  logic [2:0][33:0] product_carry;

  for (genvar k = 0; k < 3; k++) begin : products
    aec_multiply #(
      .A_WIDTH (18),
      .B_WIDTH (16)
    ) u_product (
      .a     (multiplicand[k]),
      .b     (multiplier[k]),
      .sum   (product_sum[k]),
      .carry (product_carry[k])
    );
  end

  // both carry-save levels of the complex sums, with the subtracted product inverted and the ones that complete its negation in the free low carry bits
  logic [33:0] re_first_sum;
  logic [33:0] re_first_carry;
  logic [33:0] im_first_sum;
  logic [33:0] im_first_carry;
  logic [33:0] re_sum;
  logic [33:0] re_carry;
  logic [33:0] im_sum;
  logic [33:0] im_carry;

  assign re_first_sum = product_sum[0] ^ product_carry[0] ^ ~product_sum[2];
  assign re_first_carry = {(product_sum[0][32:0] & product_carry[0][32:0]) | (product_sum[0][32:0] & ~product_sum[2][32:0]) | (product_carry[0][32:0] & ~product_sum[2][32:0]), 1'b1};
  assign im_first_sum = product_sum[0] ^ product_carry[0] ^ ~product_sum[1];
  assign im_first_carry = {(product_sum[0][32:0] & product_carry[0][32:0]) | (product_sum[0][32:0] & ~product_sum[1][32:0]) | (product_carry[0][32:0] & ~product_sum[1][32:0]), 1'b1};
  assign re_sum = re_first_sum ^ re_first_carry ^ ~product_carry[2];
  assign re_carry = {(re_first_sum[32:0] & re_first_carry[32:0]) | (re_first_sum[32:0] & ~product_carry[2][32:0]) | (re_first_carry[32:0] & ~product_carry[2][32:0]), 1'b1};
  assign im_sum = im_first_sum ^ im_first_carry ^ ~product_carry[1];
  assign im_carry = {(im_first_sum[32:0] & im_first_carry[32:0]) | (im_first_sum[32:0] & ~product_carry[1][32:0]) | (im_first_carry[32:0] & ~product_carry[1][32:0]), 1'b1};

  logic                pp_valid;
  logic                pp_update;
  logic                pp_first;
  logic                pp_last;
  logic [PB-1:0]       pp_phase;
  logic [31:0]         pp_weight;
  logic [1:0][33:0]    pp_re;
  logic [1:0][33:0]    pp_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    pp_update <= op_update;
    pp_first <= op_first;
    pp_last <= op_last;
    pp_phase <= op_phase;
    pp_weight <= op_weight;
    pp_re <= {re_carry, re_sum};
    pp_im <= {im_carry, im_sum};
  end

  // the complex result fits 33 bits, so the sums are taken modulo 2^33
  logic                sum_valid;
  logic                sum_update;
  logic                sum_first;
  logic                sum_last;
  logic [PB-1:0]       sum_phase;
  logic [31:0]         sum_weight;
  logic signed [32:0]  sum_re;
  logic signed [32:0]  sum_im;

  // the controls of this stage drive the accumulators of the lane, so every lane keeps its own flops
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pp_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sum_update <= pp_update;
    sum_first <= pp_first;
  end

  always_ff @(posedge clk) begin
    sum_last <= pp_last;
    sum_phase <= pp_phase;
    sum_weight <= pp_weight;
    sum_re <= 33'(pp_re[0] + pp_re[1]);
    sum_im <= 33'(pp_im[0] + pp_im[1]);
  end

  // one filter sum per phase, kept in a ring that turns with the phases, because the filter issues a bin every cycle
  logic signed [35:0] acc_re [PHASES];
  logic signed [35:0] acc_im [PHASES];
  logic               acc_done;
  logic [PB-1:0]      acc_phase;
  logic signed [35:0] carried_re;
  logic signed [35:0] carried_im;

  assign carried_re = sum_first ? 36'sd0 : acc_re[PHASES-1];
  assign carried_im = sum_first ? 36'sd0 : acc_im[PHASES-1];

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_update) begin
      acc_re[0] <= carried_re + 36'(sum_re);
      acc_im[0] <= carried_im + 36'(sum_im);
      for (int older = 1; older < PHASES; older++) begin
        acc_re[older] <= acc_re[older-1];
        acc_im[older] <= acc_im[older-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= sum_valid && !sum_update && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    acc_phase <= sum_phase;
  end

  // echo estimate Y = sat16(rne(acc, 14))
  function automatic logic [15:0] round_estimate(input logic signed [35:0] value);
    logic signed [21:0] quotient;
    logic [13:0]        remainder;
    logic               round_up;
    logic signed [22:0] rounded;
    quotient = value[35:14];
    remainder = value[13:0];
    round_up = remainder > 14'h2000 || (remainder == 14'h2000 && quotient[0]);
    rounded = 23'(quotient) + 23'(round_up);
    if (rounded > 23'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -23'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    estimate_phase <= acc_phase;
    estimate <= {round_estimate(acc_im[0]), round_estimate(acc_re[0])};
  end

  // W' = sat16(rne(2^16 W + U, 16)) needs an adder only above bit 16
  function automatic logic [15:0] round_weight(input logic signed [15:0] old_weight, input logic signed [32:0] step);
    logic [15:0]        remainder;
    logic               odd;
    logic               round_up;
    logic signed [17:0] sum;
    remainder = step[15:0];
    odd = old_weight[0] ^ step[16];
    round_up = remainder > 16'h8000 || (remainder == 16'h8000 && odd);
    sum = 18'(old_weight) + 18'($signed(step[32:16])) + 18'(round_up);
    if (sum > 18'sd32767) begin
      return 16'h7fff;
    end else if (sum < -18'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= sum_valid && sum_update;
    end
  end

  always_ff @(posedge clk) begin
    weight_phase <= sum_phase;
    weight_out <= {round_weight(sum_weight[31:16], sum_im), round_weight(sum_weight[15:0], sum_re)};
  end

endmodule
