module aec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic clear_n;
  logic first_stage;
  logic second_stage;
  logic assert_stage;
  logic aligned;

  // held cleared in test mode, so the domain leaves test mode in reset
  assign clear_n = rst_n & ~test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // two plain flops put the assertion on a clock edge as well
  always_ff @(posedge clk) begin
    assert_stage <= ~second_stage;
    aligned <= assert_stage;
  end

  assign reset = test_mode ? ~rst_n : aligned;

endmodule
