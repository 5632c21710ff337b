// Radix-2 butterfly

module butterfly (
  input             clk,
  input      [31:0] point_a,
  input      [31:0] point_b,
  input      [31:0] twiddle,
  input             rotate,
  output reg [31:0] upper,
  output     [31:0] lower
);

  // Operands
  wire [15:0] ar = point_a[15:0];
  wire [15:0] ai = point_a[31:16];
  wire [15:0] br = point_b[15:0];
  wire [15:0] bi = point_b[31:16];
  wire [15:0] wr = twiddle[15:0];
  wire [15:0] wi = twiddle[31:16];

  // Halve the sum with rounding
  wire [16:0] sum_r = {ar[15], ar} + {br[15], br} + 17'd1;
  wire [16:0] sum_i = {ai[15], ai} + {bi[15], bi} + 17'd1;

  // Turn the difference by -j where t >= 256, so that the stored W(t - 256) serves
  wire [15:0] x_plus  = rotate ? ai : ar;
  wire [15:0] x_minus = rotate ? bi : br;
  wire [15:0] y_plus  = rotate ? br : ai;
  wire [15:0] y_minus = rotate ? ar : bi;

  wire [16:0] x = {x_plus[15], x_plus} - {x_minus[15], x_minus};
  wire [16:0] y = {y_plus[15], y_plus} - {y_minus[15], y_minus};
  wire [17:0] z = {{2{x_plus[15]}}, x_plus} + {{2{y_plus[15]}}, y_plus}
                - {{2{x_minus[15]}}, x_minus} - {{2{y_minus[15]}}, y_minus};

  // Form the twiddle sums of the three-multiplier product
  wire [16:0] twiddle_sum = {wr[15], wr} + {wi[15], wi};
  wire [16:0] twiddle_difference = {wi[15], wi} - {wr[15], wr};

  // Stage 1
  reg [31:0] upper_1;
  reg [16:0] x_1;
  reg [16:0] y_1;
  reg [17:0] z_1;
  reg [15:0] wr_1;
  reg [16:0] sum_1;
  reg [16:0] difference_1;

  always @(posedge clk) begin
    upper_1 <= {sum_i[16:1], sum_r[16:1]};
    x_1 <= x;
    y_1 <= y;
    z_1 <= z;
    wr_1 <= wr;
    sum_1 <= twiddle_sum;
    difference_1 <= twiddle_difference;
  end

  // Stage 2: the three products in carry-save form
  // m1 = wr (x + y), m2 = y (wr + wi), m3 = x (wi - wr)
  wire [33:0] m1_sum;
  wire [33:0] m1_carry;
  wire [33:0] m2_sum;
  wire [33:0] m2_carry;
  wire [33:0] m3_sum;
  wire [33:0] m3_carry;

  booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_m1 (
    .multiplicand (z_1),
    .multiplier   (wr_1),
    .sum          (m1_sum),
    .carry        (m1_carry)
  );

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17),
    .WIDTH   (34)
  ) u_m2 (
    .multiplicand (y_1),
    .multiplier   (sum_1),
    .sum          (m2_sum),
    .carry        (m2_carry)
  );

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17),
    .WIDTH   (34)
  ) u_m3 (
    .multiplicand (x_1),
    .multiplier   (difference_1),
    .sum          (m3_sum),
    .carry        (m3_carry)
  );

  // Compress m1 - m2 and m1 + m3 to two rows each, taking the +1 of each
  // negated row in the free low bit of a carry row
  wire [33:0] real_first = m1_sum ^ m1_carry ^ ~m2_sum;
  wire [33:0] real_first_carry = {(m1_sum[32:0] & m1_carry[32:0]) | (m1_sum[32:0] & ~m2_sum[32:0]) |
                                  (m1_carry[32:0] & ~m2_sum[32:0]), 1'b1};
  wire [33:0] real_sum = real_first ^ real_first_carry ^ ~m2_carry;
  wire [33:0] real_carry = {(real_first[32:0] & real_first_carry[32:0]) | (real_first[32:0] & ~m2_carry[32:0]) |
                            (real_first_carry[32:0] & ~m2_carry[32:0]), 1'b1};

  wire [33:0] imaginary_first = m1_sum ^ m1_carry ^ m3_sum;
  wire [33:0] imaginary_first_carry = {(m1_sum[32:0] & m1_carry[32:0]) | (m1_sum[32:0] & m3_sum[32:0]) |
                                       (m1_carry[32:0] & m3_sum[32:0]), 1'b0};
  wire [33:0] imaginary_sum = imaginary_first ^ imaginary_first_carry ^ m3_carry;
  wire [33:0] imaginary_carry = {(imaginary_first[32:0] & imaginary_first_carry[32:0]) |
                                 (imaginary_first[32:0] & m3_carry[32:0]) |
                                 (imaginary_first_carry[32:0] & m3_carry[32:0]), 1'b0};

  reg [31:0] upper_2;
  reg [33:0] real_sum_2;
  reg [33:0] real_carry_2;
  reg [33:0] imaginary_sum_2;
  reg [33:0] imaginary_carry_2;

  always @(posedge clk) begin
    upper_2 <= upper_1;
    real_sum_2 <= real_sum;
    real_carry_2 <= real_carry;
    imaginary_sum_2 <= imaginary_sum;
    imaginary_carry_2 <= imaginary_carry;
  end

  // Stage 3: add the rows, rounding at bit 16
  wire [33:0] real_total = real_sum_2 + real_carry_2 + 34'd32768;
  wire [33:0] imaginary_total = imaginary_sum_2 + imaginary_carry_2 + 34'd32768;

  reg [17:0] real_3;
  reg [17:0] imaginary_3;

  always @(posedge clk) begin
    upper <= upper_2;
    real_3 <= real_total[33:16];
    imaginary_3 <= imaginary_total[33:16];
  end

  // Saturate the difference output to 16 bits
  function [15:0] saturate;
    input [17:0] value;
    begin
      if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
        saturate = value[15:0];
      end else begin
        saturate = {value[17], {15{~value[17]}}};
      end
    end
  endfunction

  assign lower = {saturate(imaginary_3), saturate(real_3)};

endmodule
