module aec_regfile (
  input  logic             clk,
  input  logic [3:0][19:0] read_select_a,
  input  logic [4:0]       read_addr_b,
  input  logic [4:0]       read_addr_c,
  output logic [63:0]      read_data_a,
  output logic [63:0]      read_data_b,
  output logic [63:0]      read_data_c,
  input  logic             write_en_a,
  input  logic [4:0]       write_addr_a,
  input  logic [63:0]      write_data_a,
  input  logic             write_en_b,
  input  logic [4:0]       write_addr_b,
  input  logic [63:0]      write_data_b
);

  localparam int ENTRIES = 20;

  // packed rather than unpacked, so synthesis keeps plain flops and infers no memory
  logic [ENTRIES-1:0][63:0] entry;

  // write ports, a over b. The entries stay on the block clock: a gate for each entry, tried for
  // this release (run r7), made the entries' clocks arrive 40 to 110 ps after their writers', and
  // the hold buffers that this took crowded the register file's region until detailed routing
  // failed there, for a row of the power table (the register file) that holds 1.63 mW of 72.96
  // (Clock gating, Register file).
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_en_a && write_addr_a == 5'(e))
        entry[e] <= write_data_a;
      else if (write_en_b && write_addr_b == 5'(e))
        entry[e] <= write_data_b;
    end
  end

  // read ports as one-hot and-or trees; port a comes one-hot from its register, one copy for each 16 bits
  always_comb begin
    read_data_a = 64'd0;
    read_data_b = 64'd0;
    read_data_c = 64'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int copy = 0; copy < 4; copy++) begin
        read_data_a[16*copy +: 16] = read_data_a[16*copy +: 16] | (entry[e][16*copy +: 16] & {16{read_select_a[copy][e]}});
      end
      read_data_b = read_data_b | (entry[e] & {64{read_addr_b == 5'(e)}});
      read_data_c = read_data_c | (entry[e] & {64{read_addr_c == 5'(e)}});
    end
  end

endmodule
