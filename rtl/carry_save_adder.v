// Carry-save adder

module carry_save_adder #(
  parameter WIDTH = 32
) (
  input  [WIDTH-1:0] first,
  input  [WIDTH-1:0] second,
  input  [WIDTH-1:0] third,
  input              carry_in,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  wire [WIDTH-2:0] majority;

  assign sum = first ^ second ^ third;

  // Shift the carries up one place; the free bit takes the carry in
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign carry = {majority, carry_in};

endmodule
