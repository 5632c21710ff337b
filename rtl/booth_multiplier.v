// Booth multiplier in carry-save form

module booth_multiplier #(
  parameter A_WIDTH = 17,
  parameter B_WIDTH = 17,
  parameter WIDTH = 34
) (
  input  [A_WIDTH-1:0] multiplicand,
  input  [B_WIDTH-1:0] multiplier,
  output [WIDTH-1:0]   sum,
  output [WIDTH-1:0]   carry
);

  // Both operands are signed, and sum + carry equals the product modulo 2^WIDTH.
  // B_WIDTH must not exceed A_WIDTH, so that the last digit's +1 falls below
  // the sign constant in the last row.
  localparam DIGITS = (B_WIDTH + 1) / 2;
  localparam ROWS = DIGITS + 1;

  // Count the rows of each reduction level
  function integer level_rows;
    input integer level;
    integer count;
    integer index;
    begin
      count = ROWS;
      for (index = 0; index < level; index = index + 1) begin
        count = 2 * (count / 3) + count % 3;
      end
      level_rows = count;
    end
  endfunction

  function integer level_count;
    input integer unused;
    integer index;
    begin
      index = 0;
      while (level_rows(index) > 2) begin
        index = index + 1;
      end
      level_count = index;
    end
  endfunction

  localparam LEVELS = level_count(0);

  wire [ROWS*WIDTH-1:0] rows;

  // Recode the multiplier into radix-4 digits
  wire [2*DIGITS+1:0] extended = {{(2*DIGITS-B_WIDTH+1){multiplier[B_WIDTH-1]}}, multiplier, 1'b0};
  wire [DIGITS-1:0] negative;

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
      wire [2:0]       bits = extended[2*digit+2:2*digit];
      wire             one = bits[1] ^ bits[0];
      wire             two = (bits == 3'b011) || (bits == 3'b100);
      wire [A_WIDTH:0] magnitude = ({(A_WIDTH+1){one}} & {multiplicand[A_WIDTH-1], multiplicand}) |
                                   ({(A_WIDTH+1){two}} & {multiplicand, 1'b0});
      wire [A_WIDTH:0] row = magnitude ^ {(A_WIDTH+1){bits[2]}};
      wire [WIDTH-1:0] inverted_sign = {{(WIDTH-A_WIDTH-1){1'b0}}, ~row[A_WIDTH], row[A_WIDTH-1:0]};
      wire [WIDTH-1:0] placed;

      assign negative[digit] = bits[2];

      // Replace the sign extension by the inverted sign bit and a constant in
      // the last row; each +1 of a negated row sits in the next row's gap.
      if (digit == 0) begin : first
        assign placed = inverted_sign;
      end else begin : later
        assign placed = (inverted_sign << (2 * digit)) | ({{(WIDTH-1){1'b0}}, negative[digit-1]} << (2 * digit - 2));
      end

      assign rows[digit*WIDTH +: WIDTH] = placed;
    end
  endgenerate

  // Last row: minus one sign weight per digit, and the last digit's +1
  function [WIDTH-1:0] sign_constant;
    input integer unused;
    integer index;
    reg [2*WIDTH-1:0] total;
    begin
      total = 0;
      for (index = 0; index < DIGITS; index = index + 1) begin
        total = total + ({{(2*WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * index));
      end
      sign_constant = ~total[WIDTH-1:0] + 1'b1;
    end
  endfunction

  assign rows[DIGITS*WIDTH +: WIDTH] = sign_constant(0) |
                                       ({{(WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

  // Reduce three rows to two at each level
  genvar level;
  genvar group;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : reduce
      localparam COUNT = level_rows(level);
      wire [COUNT*WIDTH-1:0] level_rows_data;

      if (level == 0) begin : initial_rows
        assign level_rows_data = rows;
      end else begin : compressed
        localparam BEFORE = level_rows(level - 1);

        for (group = 0; group < BEFORE / 3; group = group + 1) begin : compress
          wire [WIDTH-1:0] first = reduce[level-1].level_rows_data[3 * group * WIDTH +: WIDTH];
          wire [WIDTH-1:0] second = reduce[level-1].level_rows_data[(3 * group + 1) * WIDTH +: WIDTH];
          wire [WIDTH-1:0] third = reduce[level-1].level_rows_data[(3 * group + 2) * WIDTH +: WIDTH];
          wire [WIDTH-2:0] majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) |
                                      (first[WIDTH-2:0] & third[WIDTH-2:0]) |
                                      (second[WIDTH-2:0] & third[WIDTH-2:0]);

          assign level_rows_data[2 * group * WIDTH +: WIDTH] = first ^ second ^ third;
          assign level_rows_data[(2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
        end

        if (BEFORE % 3 != 0) begin : spare
          assign level_rows_data[2 * (BEFORE / 3) * WIDTH +: (BEFORE % 3) * WIDTH] =
                 reduce[level-1].level_rows_data[3 * (BEFORE / 3) * WIDTH +: (BEFORE % 3) * WIDTH];
        end
      end
    end
  endgenerate

  assign sum = reduce[LEVELS].level_rows_data[0 +: WIDTH];
  assign carry = reduce[LEVELS].level_rows_data[WIDTH +: WIDTH];

endmodule
