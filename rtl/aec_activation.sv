module aec_activation (
  input  logic        clk,
  input  logic        tanh_select,
  input  logic [15:0] value,
  output logic [15:0] result
);

  localparam logic [239:0] SIGMOID_BASE = {
    15'd32750, 15'd32738, 15'd32719, 15'd32687, 15'd32635, 15'd32549, 15'd32408, 15'd32179,
    15'd31807, 15'd31214, 15'd30282, 15'd28862, 15'd26790, 15'd23955, 15'd20397, 15'd16384
  };

  localparam logic [207:0] SIGMOID_SLOPE = {
    13'd7,    13'd12,   13'd19,   13'd32,   13'd52,   13'd86,   13'd141,  13'd229,
    13'd372,  13'd593,  13'd932,  13'd1420, 13'd2072, 13'd2835, 13'd3558, 13'd4013
  };

  localparam logic [239:0] TANH_BASE = {
    15'd32732, 15'd32708, 15'd32670, 15'd32606, 15'd32501, 15'd32329, 15'd32048, 15'd31589,
    15'd30847, 15'd29660, 15'd27797, 15'd24956, 15'd20813, 15'd15143, 15'd8025,  15'd0
  };

  localparam logic [207:0] TANH_SLOPE = {
    13'd14,   13'd24,   13'd38,   13'd64,   13'd105,  13'd172,  13'd281,  13'd459,
    13'd742,  13'd1187, 13'd1863, 13'd2841, 13'd4143, 13'd5670, 13'd7118, 13'd8025
  };

  localparam logic [14:0] TANH_LIMIT = 15'd32746;

  // segment lookup
  logic [15:0] negated;
  logic [14:0] magnitude;
  logic [3:0]  segment;
  logic        tanh_limit;

  assign negated = -value;
  assign magnitude = value[15] ? (negated[15] ? 15'h7fff : negated[14:0]) : value[14:0];
  assign segment = tanh_select ? magnitude[13:10] : magnitude[14:11];
  assign tanh_limit = tanh_select & magnitude[14];

  logic [3:0]  segment_1;
  logic [12:0] slope;
  logic [10:0] fraction;
  logic        limit_1;
  logic        negative_1;
  logic        tanh_1;

  always_ff @(posedge clk) begin
    segment_1 <= segment;
    slope <= tanh_limit ? 13'd0 : (tanh_select ? TANH_SLOPE[13*segment +: 13] : SIGMOID_SLOPE[13*segment +: 13]);
    fraction <= tanh_select ? {1'b0, magnitude[9:0]} : magnitude[10:0];
    limit_1 <= tanh_limit;
    negative_1 <= value[15];
    tanh_1 <= tanh_select;
  end

  // partial products
  logic [18:0] partial_low;
  logic [16:0] partial_high;
  logic [3:0]  segment_2;
  logic        limit_2;
  logic        negative_2;
  logic        tanh_2;

  always_ff @(posedge clk) begin
    partial_low <= slope * fraction[5:0];
    partial_high <= slope * fraction[10:6];
    segment_2 <= segment_1;
    limit_2 <= limit_1;
    negative_2 <= negative_1;
    tanh_2 <= tanh_1;
  end

  // interpolation product and mirrored base
  logic [14:0] base;
  logic [22:0] product;
  logic [15:0] signed_base;
  logic        negative_3;
  logic        tanh_3;

  assign base = limit_2 ? TANH_LIMIT : (tanh_2 ? TANH_BASE[15*segment_2 +: 15] : SIGMOID_BASE[15*segment_2 +: 15]);

  always_ff @(posedge clk) begin
    product <= {partial_high, 6'd0} + 23'(partial_low);
    signed_base <= negative_2 ? (tanh_2 ? -{1'b0, base} : 16'd32768 - {1'b0, base}) : {1'b0, base};
    negative_3 <= negative_2;
    tanh_3 <= tanh_2;
  end

  // round and apply the sign
  // a negative input subtracts the offset as base + ~offset + !round, so one adder serves both signs
  logic [12:0] offset;
  logic        round_up;

  assign offset = tanh_3 ? product[22:10] : {1'b0, product[22:11]};
  assign round_up = tanh_3 ? product[9] & (|product[8:0] | product[10]) : product[10] & (|product[9:0] | product[11]);

  always_ff @(posedge clk)
    result <= signed_base + ({3'd0, offset} ^ {16{negative_3}}) + 16'(negative_3 ^ round_up);

endmodule
