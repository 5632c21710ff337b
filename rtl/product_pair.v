// Rounded Booth product pair in carry-save form

module product_pair (
  input  [7:0]  first_sample,
  input  [8:0]  first_magnitude,
  input         first_negative,
  input  [7:0]  second_sample,
  input  [8:0]  second_magnitude,
  input         second_negative,
  output [17:0] sum,
  output [17:0] carry
);

  wire [17:0] row [0:8];
  wire [3:0]  first_negate;
  wire [3:0]  second_negate;
  wire [17:0] level1_sum [0:2];
  wire [17:0] level1_carry [0:2];
  wire [17:0] level2_sum [0:1];
  wire [17:0] level2_carry [0:1];
  wire [17:0] level3_sum;
  wire [17:0] level3_carry;

  // Recode both samples into radix-4 digits and form one row per digit
  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : booth_digit
      wire [2:0] first_bits;
      wire [2:0] second_bits;
      wire       first_one;
      wire       first_two;
      wire       second_one;
      wire       second_two;
      wire [9:0] first_row;
      wire [9:0] second_row;

      if (digit == 0) begin : lowest
        assign first_bits = {first_sample[1:0], 1'b0};
        assign second_bits = {second_sample[1:0], 1'b0};
      end else begin : upper
        assign first_bits = first_sample[2*digit+1:2*digit-1];
        assign second_bits = second_sample[2*digit+1:2*digit-1];
      end

      assign first_one = first_bits[1] ^ first_bits[0];
      assign first_two = (first_bits == 3'b100) | (first_bits == 3'b011);
      assign second_one = second_bits[1] ^ second_bits[0];
      assign second_two = (second_bits == 3'b100) | (second_bits == 3'b011);

      // Fold the multiplicand sign into the digit sign
      assign first_negate[digit] = first_bits[2] ^ first_negative;
      assign second_negate[digit] = second_bits[2] ^ second_negative;

      assign first_row = ({10{first_one}} & {1'b0, first_magnitude}) | ({10{first_two}} & {first_magnitude, 1'b0});
      assign second_row = ({10{second_one}} & {1'b0, second_magnitude}) | ({10{second_two}} & {second_magnitude, 1'b0});

      // Invert a negative row; its +1 sits two places lower in the next row, below that row's first bit
      if (digit == 0) begin : first_rows
        assign row[0] = {8'd0, first_row} ^ {18{first_negate[0]}};
        assign row[4] = {8'd0, second_row} ^ {18{second_negate[0]}};
      end else begin : next_rows
        wire [17:0] first_shifted;
        wire [17:0] second_shifted;

        assign first_shifted = ({8'd0, first_row} ^ {18{first_negate[digit]}}) << (2 * digit);
        assign second_shifted = ({8'd0, second_row} ^ {18{second_negate[digit]}}) << (2 * digit);
        assign row[digit] = first_shifted | ({17'd0, first_negate[digit-1]} << (2 * digit - 2));
        assign row[digit+4] = second_shifted | ({17'd0, second_negate[digit-1]} << (2 * digit - 2));
      end
    end
  endgenerate

  // Add the +1 of both top rows and the rounding constant 128 together, as 64 (a + b + 2)
  assign row[8] = {9'd0, first_negate[3] & second_negate[3], ~(first_negate[3] & second_negate[3]), first_negate[3] ^ second_negate[3], 6'd0};

  // Reduce nine rows to two
  genvar group;
  generate
    for (group = 0; group < 3; group = group + 1) begin : level1
      carry_save_adder #(
        .WIDTH (18)
      ) u_compress (
        .first    (row[3*group]),
        .second   (row[3*group+1]),
        .third    (row[3*group+2]),
        .carry_in (1'b0),
        .sum      (level1_sum[group]),
        .carry    (level1_carry[group])
      );
    end
  endgenerate

  carry_save_adder #(
    .WIDTH (18)
  ) u_level2_a (
    .first    (level1_sum[0]),
    .second   (level1_carry[0]),
    .third    (level1_sum[1]),
    .carry_in (1'b0),
    .sum      (level2_sum[0]),
    .carry    (level2_carry[0])
  );

  carry_save_adder #(
    .WIDTH (18)
  ) u_level2_b (
    .first    (level1_carry[1]),
    .second   (level1_sum[2]),
    .third    (level1_carry[2]),
    .carry_in (1'b0),
    .sum      (level2_sum[1]),
    .carry    (level2_carry[1])
  );

  carry_save_adder #(
    .WIDTH (18)
  ) u_level3 (
    .first    (level2_sum[0]),
    .second   (level2_carry[0]),
    .third    (level2_sum[1]),
    .carry_in (1'b0),
    .sum      (level3_sum),
    .carry    (level3_carry)
  );

  carry_save_adder #(
    .WIDTH (18)
  ) u_level4 (
    .first    (level3_sum),
    .second   (level3_carry),
    .third    (level2_carry[1]),
    .carry_in (1'b0),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
