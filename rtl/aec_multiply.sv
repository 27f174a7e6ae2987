module aec_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  localparam int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // signed a x signed b as two vectors whose sum modulo 2^WIDTH is the product
  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // sign bits of the rows are inverted, and the constant row takes back what that added
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (B_WIDTH - 1)) - ((WIDTH'(1) << (A_WIDTH - 1)) * ((WIDTH'(1) << B_WIDTH) - WIDTH'(1)));

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : products
      for (genvar j = 0; j < B_WIDTH; j++) begin : row
        logic [A_WIDTH-1:0] selected;
        logic [A_WIDTH-1:0] term;

        assign selected = b[j] ? a : '0;
        assign term = j == B_WIDTH - 1 ? ~selected : selected;
        assign rows[j] = WIDTH'({~term[A_WIDTH-1], term[A_WIDTH-2:0]}) << j;
      end
      assign rows[B_WIDTH] = CORRECTION;
    end else begin : compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = tree[level-1].rows[3*g];
        assign y = tree[level-1].rows[3*g+1];
        assign z = tree[level-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : pass
        assign rows[2*GROUPS+r] = tree[level-1].rows[3*GROUPS+r];
      end
    end
  end

  assign sum = tree[LEVELS].rows[0];
  assign carry = tree[LEVELS].rows[1];

endmodule
