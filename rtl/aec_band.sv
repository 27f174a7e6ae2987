module aec_band (
  input  logic [6:0]   bin,
  input  logic [104:0] band_start,
  output logic [3:0]   band
);

  // band(k) counts the starts at or below k, so it never falls as k rises
  always_comb begin
    band = 4'd0;
    for (int b = 0; b < 15; b++) begin
      band = band + 4'(band_start[7*b +: 7] <= bin);
    end
  end

endmodule
