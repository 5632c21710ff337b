// Fourth power and squared magnitude

module fourth_power (
  input             clk,
  input      [15:0] sample,
  input             magnitude,
  input      [31:0] point,
  output reg [31:0] result
);

  // Stage 1: squares and cross product of the sample
  wire [7:0] ci = sample[7:0];
  wire [7:0] cq = sample[15:8];

  wire [14:0] ci_square = $signed(ci) * $signed(ci);
  wire [14:0] cq_square = $signed(cq) * $signed(cq);
  wire signed [15:0] product = $signed(ci) * $signed(cq);

  reg [14:0] ci_square_1;
  reg [14:0] cq_square_1;
  reg [15:0] v_1;

  always @(posedge clk) begin
    ci_square_1 <= ci_square;
    cq_square_1 <= cq_square;
    v_1 <= product;
  end

  // Stage 2: with u = ci^2 - cq^2 and v = ci cq, x^4 = (u + 2v)(u - 2v) + j 4 u v
  // A final-pass point replaces the operands, so that the products give fr^2 and fi^2.
  wire [15:0] u = {1'b0, ci_square_1} - {1'b0, cq_square_1};
  wire [16:0] v_double = {v_1, 1'b0};
  wire [15:0] fr = point[15:0];
  wire [15:0] fi = point[31:16];

  reg [16:0] first_2;
  reg [16:0] second_2;
  reg [15:0] third_2;
  reg [15:0] fourth_2;
  reg        magnitude_2;

  always @(posedge clk) begin
    magnitude_2 <= magnitude;
    if (magnitude) begin
      first_2 <= {fr[15], fr};
      second_2 <= {fr[15], fr};
      third_2 <= fi;
      fourth_2 <= fi;
    end else begin
      first_2 <= {2'b00, ci_square_1} - {2'b00, cq_square_1} + v_double;
      second_2 <= {2'b00, ci_square_1} - {2'b00, cq_square_1} - v_double;
      third_2 <= u;
      fourth_2 <= v_1;
    end
  end

  // Stage 3: both products in carry-save form
  wire [31:0] p1_sum;
  wire [31:0] p1_carry;
  wire [31:0] p2_sum;
  wire [31:0] p2_carry;

  booth_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17),
    .WIDTH   (32)
  ) u_first (
    .multiplicand (first_2),
    .multiplier   (second_2),
    .sum          (p1_sum),
    .carry        (p1_carry)
  );

  booth_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_second (
    .multiplicand (third_2),
    .multiplier   (fourth_2),
    .sum          (p2_sum),
    .carry        (p2_carry)
  );

  // Compress x^4 + 2^14, or fr^2 + fi^2, to two rows
  wire [31:0] addend_sum = magnitude_2 ? p2_sum : 32'd16384;
  wire [31:0] addend_carry = magnitude_2 ? p2_carry : 32'd0;
  wire [31:0] first_sum = p1_sum ^ p1_carry ^ addend_sum;
  wire [31:0] first_carry = {(p1_sum[30:0] & p1_carry[30:0]) | (p1_sum[30:0] & addend_sum[30:0]) |
                             (p1_carry[30:0] & addend_sum[30:0]), 1'b0};
  wire [31:0] real_sum = first_sum ^ first_carry ^ addend_carry;
  wire [31:0] real_carry = {(first_sum[30:0] & first_carry[30:0]) | (first_sum[30:0] & addend_carry[30:0]) |
                            (first_carry[30:0] & addend_carry[30:0]), 1'b0};

  reg [31:0] real_sum_3;
  reg [31:0] real_carry_3;
  reg [28:0] p2_sum_3;
  reg [28:0] p2_carry_3;
  reg        magnitude_3;

  always @(posedge clk) begin
    magnitude_3 <= magnitude_2;
    real_sum_3 <= real_sum;
    real_carry_3 <= real_carry;
    p2_sum_3 <= p2_sum[28:0];
    p2_carry_3 <= p2_carry[28:0];
  end

  // Stage 4: round x^4 to 16 bits, or add the two squares
  // The rounded fourth power never leaves 16 bits, so it needs no saturation.
  wire [31:0] real_total = real_sum_3 + real_carry_3;
  wire [28:0] imaginary_total = p2_sum_3 + p2_carry_3 + 29'd4096;

  always @(posedge clk) begin
    if (magnitude_3) begin
      result <= real_total;
    end else begin
      result <= {imaginary_total[28:13], real_total[30:15]};
    end
  end

endmodule
