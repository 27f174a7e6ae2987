module aec_step (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [15:0] step,
  input  logic [15:0] mantissa,
  input  logic [4:0]  shift,
  input  logic [31:0] residual,
  output logic        valid_out,
  output logic [31:0] normalized
);

  // t = rne(mu x m, 15)
  logic        scale_pp_valid;
  logic [4:0]  scale_pp_shift;
  logic [31:0] scale_pp_residual;
  logic [23:0] scale_high;
  logic [23:0] scale_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_pp_valid <= 1'b0;
    end else begin
      scale_pp_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    scale_pp_shift <= shift;
    scale_pp_residual <= residual;
    scale_high <= step * mantissa[15:8];
    scale_low <= step * mantissa[7:0];
  end

  logic        scale_product_valid;
  logic [4:0]  scale_product_shift;
  logic [31:0] scale_product_residual;
  logic [31:0] scale_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_product_valid <= 1'b0;
    end else begin
      scale_product_valid <= scale_pp_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_product_shift <= scale_pp_shift;
    scale_product_residual <= scale_pp_residual;
    scale_product <= (32'(scale_high) << 8) + 32'(scale_low);
  end

  logic [16:0] scale_quotient;
  logic [14:0] scale_remainder;
  logic        scale_round_up;

  assign scale_quotient = scale_product[31:15];
  assign scale_remainder = scale_product[14:0];
  assign scale_round_up = scale_remainder > 15'h4000 || (scale_remainder == 15'h4000 && scale_quotient[0]);

  // mu and m are below 2^15 and at most 2^15, so t stays within 15 bits
  logic        scale_valid;
  logic [4:0]  scale_shift;
  logic [31:0] scale_residual;
  logic [14:0] scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= scale_product_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_shift <= scale_product_shift;
    scale_residual <= scale_product_residual;
    scale <= 15'(scale_quotient + 17'(scale_round_up));
  end

  // t x E as carry-save vectors
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;

  aec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_re (
    .a     (scale_residual[15:0]),
    .b     ({1'b0, scale}),
    .sum   (re_sum),
    .carry (re_carry)
  );

  aec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_im (
    .a     (scale_residual[31:16]),
    .b     ({1'b0, scale}),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic        pp_valid;
  logic [4:0]  pp_shift;
  logic [31:0] pp_re_sum;
  logic [31:0] pp_re_carry;
  logic [31:0] pp_im_sum;
  logic [31:0] pp_im_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    pp_shift <= scale_shift;
    pp_re_sum <= re_sum;
    pp_re_carry <= re_carry;
    pp_im_sum <= im_sum;
    pp_im_carry <= im_carry;
  end

  logic               product_valid;
  logic [4:0]         product_shift;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pp_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_shift <= pp_shift;
    product_re <= pp_re_sum + pp_re_carry;
    product_im <= pp_im_sum + pp_im_carry;
  end

  // apply 2^n, keeping the low 32 bits and whether the value left the 32-bit range
  logic signed [62:0] shifted_re;
  logic signed [62:0] shifted_im;

  assign shifted_re = 63'(product_re) <<< product_shift;
  assign shifted_im = 63'(product_im) <<< product_shift;

  logic        aligned_valid;
  logic [31:0] aligned_re;
  logic [31:0] aligned_im;
  logic        over_re;
  logic        over_im;
  logic        sign_re;
  logic        sign_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_re <= shifted_re[31:0];
    aligned_im <= shifted_im[31:0];
    over_re <= shifted_re[62:31] != {32{shifted_re[62]}};
    over_im <= shifted_im[62:31] != {32{shifted_im[62]}};
    sign_re <= shifted_re[62];
    sign_im <= shifted_im[62];
  end

  // G = sat16(rne(t x E x 2^n, 16))
  function automatic logic [15:0] round_step(input logic [31:0] value, input logic over, input logic sign);
    logic signed [15:0] quotient;
    logic [15:0]        remainder;
    logic               round_up;
    quotient = value[31:16];
    remainder = value[15:0];
    round_up = remainder > 16'h8000 || (remainder == 16'h8000 && quotient[0]);
    if (over) begin
      return sign ? 16'h8000 : 16'h7fff;
    end else if (round_up && quotient == 16'sh7fff) begin
      return 16'h7fff;
    end
    return quotient + 16'(round_up);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    normalized <= {round_step(aligned_im, over_im, sign_im), round_step(aligned_re, over_re, sign_re)};
  end

endmodule
