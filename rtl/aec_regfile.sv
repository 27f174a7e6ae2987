module aec_regfile (
  input  logic        clk,
  input  logic [4:0]  read_addr_a,
  input  logic [4:0]  read_addr_b,
  input  logic [4:0]  read_addr_c,
  output logic [63:0] read_data_a,
  output logic [63:0] read_data_b,
  output logic [63:0] read_data_c,
  input  logic        write_en_a,
  input  logic [4:0]  write_addr_a,
  input  logic [63:0] write_data_a,
  input  logic        write_en_b,
  input  logic [4:0]  write_addr_b,
  input  logic [63:0] write_data_b
);

  localparam int ENTRIES = 20;

  // packed rather than unpacked, so synthesis keeps plain flops and infers no memory
  logic [ENTRIES-1:0][63:0] entry;

  // write ports, a over b
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_en_a && write_addr_a == 5'(e))
        entry[e] <= write_data_a;
      else if (write_en_b && write_addr_b == 5'(e))
        entry[e] <= write_data_b;
    end
  end

  assign read_data_a = entry[read_addr_a];
  assign read_data_b = entry[read_addr_b];
  assign read_data_c = entry[read_addr_c];

endmodule
