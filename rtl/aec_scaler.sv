module aec_scaler (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [15:0] gain,
  input  logic [31:0] residual,
  output logic        valid_out,
  output logic [31:0] enhanced
);

  // partial products, gain split into high and low bytes
  logic               pp_valid;
  logic signed [23:0] re_high;
  logic signed [23:0] re_low;
  logic signed [23:0] im_high;
  logic signed [23:0] im_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    re_high <= 24'($signed(residual[15:0]) * $signed({1'b0, gain[15:8]}));
    re_low <= 24'($signed(residual[15:0]) * $signed({1'b0, gain[7:0]}));
    im_high <= 24'($signed(residual[31:16]) * $signed({1'b0, gain[15:8]}));
    im_low <= 24'($signed(residual[31:16]) * $signed({1'b0, gain[7:0]}));
  end

  logic               product_valid;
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
    product_re <= (32'(re_high) <<< 8) + 32'(re_low);
    product_im <= (32'(im_high) <<< 8) + 32'(im_low);
  end

  // S = sat16(rne(E x g, 15))
  function automatic logic [15:0] round_bin(input logic signed [31:0] value);
    logic signed [16:0] quotient;
    logic [14:0]        remainder;
    logic               round_up;
    logic signed [17:0] rounded;
    quotient = value[31:15];
    remainder = value[14:0];
    round_up = remainder > 15'h4000 || (remainder == 15'h4000 && quotient[0]);
    rounded = 18'(quotient) + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    enhanced <= {round_bin(product_im), round_bin(product_re)};
  end

endmodule
