module aec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Each bit of the first stage takes the input of this edge or of the edge before, with equal
  // chance, as a flop that misses its setup time or resolves late would.
  always_ff @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      first_stage[index] <= $urandom_range(1) == 1 ? d[index] : previous[index];
    end
    previous <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
