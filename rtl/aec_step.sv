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

  // t = rne(mu x m, 15), with mu below 2^15 passed as a signed operand
  logic [32:0] scale_sum;
  logic [32:0] scale_carry;

  aec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_scale (
    .a     (step),
    .b     ({1'b0, mantissa}),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  logic        scale_pp_valid;
  logic [4:0]  scale_pp_shift;
  logic [31:0] scale_pp_residual;
  logic [32:0] scale_pp_sum;
  logic [32:0] scale_pp_carry;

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
    scale_pp_sum <= scale_sum;
    scale_pp_carry <= scale_carry;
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
    scale_product <= 32'(scale_pp_sum + scale_pp_carry);
  end

  logic [16:0] scale_quotient;
  logic [14:0] scale_remainder;
  logic        scale_round_up;

  assign scale_quotient = scale_product[31:15];
  assign scale_remainder = scale_product[14:0];
  assign scale_round_up = scale_remainder > 15'h4000 || (scale_remainder == 15'h4000 && scale_quotient[0]);

  // mu x m is at most 32767 x 2^15, so t stays within 15 bits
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

  // t x E on one multiplier, the real part first and the imaginary part in the next cycle
  logic        second;
  logic [14:0] held_scale;
  logic [15:0] held_im;
  logic [4:0]  held_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_scale <= scale;
    held_im <= scale_residual[31:16];
    held_shift <= scale_shift;
  end

  logic [31:0] part_sum;
  logic [31:0] part_carry;

  aec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_part (
    .a     (second ? held_im : scale_residual[15:0]),
    .b     ({1'b0, second ? held_scale : scale}),
    .sum   (part_sum),
    .carry (part_carry)
  );

  logic        pp_valid;
  logic        pp_second;
  logic [4:0]  pp_shift;
  logic [31:0] pp_sum;
  logic [31:0] pp_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= scale_valid || second;
    end
  end

  always_ff @(posedge clk) begin
    pp_second <= second;
    pp_shift <= second ? held_shift : scale_shift;
    pp_sum <= part_sum;
    pp_carry <= part_carry;
  end

  logic               product_valid;
  logic               product_second;
  logic [4:0]         product_shift;
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pp_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_second <= pp_second;
    product_shift <= pp_shift;
    product <= pp_sum + pp_carry;
  end

  // apply 2^n, keeping the low 32 bits and whether the value left the 32-bit range
  logic signed [62:0] shifted;

  assign shifted = 63'(product) <<< product_shift;

  logic        aligned_valid;
  logic        aligned_second;
  logic [31:0] aligned;
  logic        over;
  logic        sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_second <= product_second;
    aligned <= shifted[31:0];
    over <= shifted[62:31] != {32{shifted[62]}};
    sign <= shifted[62];
  end

  // G = sat16(rne(t x E x 2^n, 16))
  logic signed [15:0] quotient;
  logic [15:0]        remainder;
  logic               round_up;
  logic [15:0]        rounded;

  assign quotient = aligned[31:16];
  assign remainder = aligned[15:0];
  assign round_up = remainder > 16'h8000 || (remainder == 16'h8000 && quotient[0]);

  always_comb begin
    if (over || (round_up && quotient == 16'sh7fff)) begin
      rounded = sign ? 16'h8000 : 16'h7fff;
    end else begin
      rounded = quotient + 16'(round_up);
    end
  end

  logic [15:0] real_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= aligned_valid && aligned_second;
    end
  end

  always_ff @(posedge clk) begin
    real_part <= rounded;
    normalized <= {rounded, real_part};
  end

endmodule
