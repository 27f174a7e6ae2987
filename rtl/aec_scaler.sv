module aec_scaler (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [15:0] gain,
  input  logic [31:0] residual,
  output logic        valid_out,
  output logic [31:0] enhanced
);

  // E x g on one multiplier, the real part first and the imaginary part in the next cycle
  logic        second;
  logic [15:0] held_gain;
  logic [15:0] held_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    held_gain <= gain;
    held_im <= residual[31:16];
  end

  logic [31:0] part_sum;
  logic [31:0] part_carry;

  aec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_part (
    .a     (second ? held_im : residual[15:0]),
    .b     (second ? held_gain : gain),
    .sum   (part_sum),
    .carry (part_carry)
  );

  logic        pp_valid;
  logic        pp_second;
  logic [31:0] pp_sum;
  logic [31:0] pp_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= valid_in || second;
    end
  end

  always_ff @(posedge clk) begin
    pp_second <= second;
    pp_sum <= part_sum;
    pp_carry <= part_carry;
  end

  logic               product_valid;
  logic               product_second;
  logic signed [30:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pp_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_second <= pp_second;
    product <= 31'(pp_sum + pp_carry);
  end

  // S = sat16(rne(E x g, 15)), where g stays below 1.0, so the rounded product always fits 16 bits
  logic signed [15:0] quotient;
  logic [14:0]        remainder;
  logic               round_up;
  logic [15:0]        rounded;

  assign quotient = product[30:15];
  assign remainder = product[14:0];
  assign round_up = remainder > 15'h4000 || (remainder == 15'h4000 && quotient[0]);
  assign rounded = quotient + 16'(round_up);

  logic [15:0] real_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= product_valid && product_second;
    end
  end

  always_ff @(posedge clk) begin
    real_part <= rounded;
    enhanced <= {rounded, real_part};
  end

endmodule
