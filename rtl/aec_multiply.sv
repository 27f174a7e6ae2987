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
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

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
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  // the plus one of a negative digit goes into the free low bits of the next row, and that of the last digit into the constant row
  localparam logic [WIDTH-1:0] CONSTANT = correction();
  localparam logic [WIDTH-1:0] CONSTANT_LAST = correction() + (WIDTH'(1) << (2 * DIGITS - 2));

  logic [2*DIGITS:0] recoded;
  logic [DIGITS-1:0] negative_digit;

  assign recoded = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : products
      // radix-4 booth digits -2 to 2, a negative digit as the inverted row plus one
      for (genvar digit = 0; digit < DIGITS; digit++) begin : row
        logic [2:0]       bits;
        logic             one;
        logic             two;
        logic             negative;
        logic [A_WIDTH:0] magnitude;
        logic [A_WIDTH:0] term;

        assign bits = recoded[2*digit +: 3];
        assign one = bits[1] ^ bits[0];
        assign two = (bits == 3'b100) || (bits == 3'b011);
        assign negative = bits[2] && !(bits[1] && bits[0]);
        assign magnitude = ({(A_WIDTH + 1){one}} & {a[A_WIDTH-1], a}) | ({(A_WIDTH + 1){two}} & {a, 1'b0});
        assign term = negative ? ~magnitude : magnitude;
        assign negative_digit[digit] = negative;

        if (digit == 0) begin : first
          assign rows[digit] = WIDTH'({~term[A_WIDTH], term[A_WIDTH-1:0]});
        end else begin : next
          assign rows[digit] = (WIDTH'({~term[A_WIDTH], term[A_WIDTH-1:0]}) << (2 * digit)) | (WIDTH'(negative_digit[digit-1]) << (2 * digit - 2));
        end
      end
      assign rows[DIGITS] = negative_digit[DIGITS-1] ? CONSTANT_LAST : CONSTANT;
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
