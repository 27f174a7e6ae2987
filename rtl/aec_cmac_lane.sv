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

  // operand registers
  logic                op_valid;
  logic                op_update;
  logic                op_first;
  logic                op_last;
  logic [PB-1:0]       op_phase;
  logic signed [15:0]  a_re;
  logic signed [15:0]  a_im;
  logic signed [15:0]  b_re;
  logic signed [15:0]  b_im;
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
    a_re <= operand_a[15:0];
    a_im <= operand_a[31:16];
    b_re <= operand_b[15:0];
    b_im <= operand_b[31:16];
    op_weight <= weight;
  end

  // partial products compressed to two vectors a product
  logic [32:0] rr_sum;
  logic [32:0] rr_carry;
  logic [32:0] ii_sum;
  logic [32:0] ii_carry;
  logic [32:0] ri_sum;
  logic [32:0] ri_carry;
  logic [32:0] ir_sum;
  logic [32:0] ir_carry;

  aec_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_rr (
    .a     (17'(a_re)),
    .b     (b_re),
    .sum   (rr_sum),
    .carry (rr_carry)
  );

  aec_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_ii (
    .a     (17'(a_im)),
    .b     (b_im),
    .sum   (ii_sum),
    .carry (ii_carry)
  );

  aec_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_ri (
    .a     (17'(a_re)),
    .b     (b_im),
    .sum   (ri_sum),
    .carry (ri_carry)
  );

  aec_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_ir (
    .a     (17'(a_im)),
    .b     (b_re),
    .sum   (ir_sum),
    .carry (ir_carry)
  );

  logic                pp_valid;
  logic                pp_update;
  logic                pp_first;
  logic                pp_last;
  logic [PB-1:0]       pp_phase;
  logic [31:0]         pp_weight;
  logic [3:0][32:0]    pp_sum;
  logic [3:0][32:0]    pp_carry;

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
    pp_sum <= {ir_sum, ri_sum, ii_sum, rr_sum};
    pp_carry <= {ir_carry, ri_carry, ii_carry, rr_carry};
  end

  // a x b for the filter and a x conj(b) for the update, by exchanging the signs of ii and ri
  logic [32:0] ii_sign;
  logic [32:0] ri_sign;

  assign ii_sign = {33{!pp_update}};
  assign ri_sign = {33{pp_update}};

  logic                sum_valid;
  logic                sum_update;
  logic                sum_first;
  logic                sum_last;
  logic [PB-1:0]       sum_phase;
  logic [31:0]         sum_weight;
  logic signed [32:0]  sum_re;
  logic signed [32:0]  sum_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_update <= pp_update;
    sum_first <= pp_first;
    sum_last <= pp_last;
    sum_phase <= pp_phase;
    sum_weight <= pp_weight;
    sum_re <= pp_sum[0] + pp_carry[0] + (pp_sum[1] ^ ii_sign) + (pp_carry[1] ^ ii_sign) + {31'd0, !pp_update, 1'b0};
    sum_im <= pp_sum[3] + pp_carry[3] + (pp_sum[2] ^ ri_sign) + (pp_carry[2] ^ ri_sign) + {31'd0, pp_update, 1'b0};
  end

  // one filter sum per bin and phase
  logic signed [35:0] acc_re [PHASES];
  logic signed [35:0] acc_im [PHASES];
  logic               acc_done;
  logic [PB-1:0]      acc_phase;

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_update) begin
      if (sum_first) begin
        acc_re[sum_phase] <= 36'(sum_re);
        acc_im[sum_phase] <= 36'(sum_im);
      end else begin
        acc_re[sum_phase] <= acc_re[sum_phase] + 36'(sum_re);
        acc_im[sum_phase] <= acc_im[sum_phase] + 36'(sum_im);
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
    estimate <= {round_estimate(acc_im[acc_phase]), round_estimate(acc_re[acc_phase])};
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
