module aec_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [31:0] power,
  output logic        valid_out,
  output logic [4:0]  shift,
  output logic [15:0] mantissa
);

  // leading-zero normalize, shifts of 16 and 8 first
  logic [31:0] coarse_value [3];
  logic [1:0]  coarse_zeros;

  always_comb begin
    coarse_value[0] = power;
    coarse_zeros[1] = coarse_value[0][31:16] == 16'd0;
    coarse_value[1] = coarse_zeros[1] ? coarse_value[0] << 16 : coarse_value[0];
    coarse_zeros[0] = coarse_value[1][31:24] == 8'd0;
    coarse_value[2] = coarse_zeros[0] ? coarse_value[1] << 8 : coarse_value[1];
  end

  logic        coarse_valid;
  logic        coarse_zero;
  logic [1:0]  coarse_shift;
  logic [31:0] coarse;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    coarse_zero <= power == 32'd0;
    coarse_shift <= coarse_zeros;
    coarse <= coarse_value[2];
  end

  // then shifts of 4, 2 and 1
  logic [31:0] fine_value [4];
  logic [2:0]  fine_zeros;

  always_comb begin
    fine_value[0] = coarse;
    fine_zeros[2] = fine_value[0][31:28] == 4'd0;
    fine_value[1] = fine_zeros[2] ? fine_value[0] << 4 : fine_value[0];
    fine_zeros[1] = fine_value[1][31:30] == 2'd0;
    fine_value[2] = fine_zeros[1] ? fine_value[1] << 2 : fine_value[1];
    fine_zeros[0] = !fine_value[2][31];
    fine_value[3] = fine_zeros[0] ? fine_value[2] << 1 : fine_value[2];
  end

  logic        norm_valid;
  logic        norm_zero;
  logic [4:0]  norm_shift;
  logic [3:0]  norm_segment;
  logic [11:0] norm_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_zero <= coarse_zero;
    norm_shift <= {coarse_shift, fine_zeros};
    norm_segment <= fine_value[3][30:27];
    norm_fraction <= fine_value[3][26:15];
  end

  // segment lookup and slope product as carry-save vectors
  logic [15:0] base;
  logic [10:0] slope;

  localparam logic [255:0] BASE = {
    16'd16913, 16'd17476, 16'd18079, 16'd18725, 16'd19418, 16'd20165, 16'd20972, 16'd21845,
    16'd22795, 16'd23831, 16'd24966, 16'd26214, 16'd27594, 16'd29127, 16'd30840, 16'd32768
  };

  localparam logic [175:0] SLOPE = {
    11'd529, 11'd563, 11'd603, 11'd646, 11'd693, 11'd747, 11'd807, 11'd873,
    11'd950, 11'd1036, 11'd1135, 11'd1248, 11'd1380, 11'd1533, 11'd1713, 11'd1928
  };

  assign base = BASE[16*norm_segment +: 16];
  assign slope = SLOPE[11*norm_segment +: 11];

  logic [24:0] slope_sum;
  logic [24:0] slope_carry;

  aec_multiply #(
    .A_WIDTH (12),
    .B_WIDTH (13)
  ) u_slope (
    .a     ({1'b0, slope}),
    .b     ({1'b0, norm_fraction}),
    .sum   (slope_sum),
    .carry (slope_carry)
  );

  logic        pp_valid;
  logic        pp_zero;
  logic [4:0]  pp_shift;
  logic [15:0] pp_base;
  logic [24:0] pp_sum;
  logic [24:0] pp_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    pp_zero <= norm_zero;
    pp_shift <= norm_shift;
    pp_base <= base;
    pp_sum <= slope_sum;
    pp_carry <= slope_carry;
  end

  logic        product_valid;
  logic        product_zero;
  logic [4:0]  product_shift;
  logic [15:0] product_base;
  logic [22:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pp_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_zero <= pp_zero;
    product_shift <= pp_shift;
    product_base <= pp_base;
    product <= 23'(pp_sum + pp_carry);
  end

  // round to nearest even and subtract
  logic [10:0] quotient;
  logic [11:0] remainder;
  logic        round_up;

  assign quotient = product[22:12];
  assign remainder = product[11:0];
  assign round_up = remainder > 12'h800 || (remainder == 12'h800 && quotient[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_zero) begin
      shift <= 5'd0;
      mantissa <= 16'd0;
    end else begin
      shift <= product_shift;
      mantissa <= product_base - 16'(quotient) - 16'(round_up);
    end
  end

endmodule
