module aec_regfile (
  input  logic        clk,
  input  logic [19:0] read_select_a,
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

  // read ports as one-hot and-or trees; port a comes one-hot from its register
  always_comb begin
    read_data_a = 64'd0;
    read_data_b = 64'd0;
    read_data_c = 64'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data_a = read_data_a | (entry[e] & {64{read_select_a[e]}});
      read_data_b = read_data_b | (entry[e] & {64{read_addr_b == 5'(e)}});
      read_data_c = read_data_c | (entry[e] & {64{read_addr_c == 5'(e)}});
    end
  end

endmodule
