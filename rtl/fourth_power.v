// Fourth power and squared magnitude

module fourth_power (
  input             clk,
  input      [15:0] sample,
  input             magnitude,
  input      [31:0] point,
  output reg [31:0] result
);

  // Stage 1: x^2 = (ci + cq)(ci - cq) + j 2 ci cq
  wire [7:0] ci = sample[7:0];
  wire [7:0] cq = sample[15:8];
  wire [8:0] input_sum = {ci[7], ci} + {cq[7], cq};
  wire [8:0] input_difference = {ci[7], ci} - {cq[7], cq};

  wire signed [15:0] u = $signed(input_sum) * $signed(input_difference);
  wire signed [15:0] v = $signed(ci) * $signed(cq);

  reg [15:0] u_1;
  reg [15:0] v_1;

  always @(posedge clk) begin
    u_1 <= u;
    v_1 <= v;
  end

  // Stage 2: operands of x^4 = (u + 2v)(u - 2v) + j 4 u v
  // A final-pass point replaces them, so that the same products give fr^2 and fi^2.
  wire [16:0] u_wide = {u_1[15], u_1};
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
      first_2 <= u_wide + v_double;
      second_2 <= u_wide - v_double;
      third_2 <= u_1;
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

  reg [31:0] p1_sum_3;
  reg [31:0] p1_carry_3;
  reg [31:0] p2_sum_3;
  reg [31:0] p2_carry_3;
  reg        magnitude_3;

  always @(posedge clk) begin
    magnitude_3 <= magnitude_2;
    p1_sum_3 <= p1_sum;
    p1_carry_3 <= p1_carry;
    p2_sum_3 <= p2_sum;
    p2_carry_3 <= p2_carry;
  end

  // Stage 4: round x^4 to 16 bits, or add the two squares
  // The rounded fourth power never leaves 16 bits, so it needs no saturation.
  wire [31:0] real_sum = p1_sum_3 + p1_carry_3
                       + (magnitude_3 ? p2_sum_3 : 32'd16384)
                       + (magnitude_3 ? p2_carry_3 : 32'd0);
  wire [28:0] imaginary_sum = p2_sum_3[28:0] + p2_carry_3[28:0] + 29'd4096;

  always @(posedge clk) begin
    if (magnitude_3) begin
      result <= real_sum;
    end else begin
      result <= {imaginary_sum[28:13], real_sum[30:15]};
    end
  end

endmodule
