// Complex derotator

module derotator (
  input             clk,
  input      [15:0] sample,
  input      [8:0]  sine_magnitude,
  input             sine_negative,
  input      [8:0]  cosine_magnitude,
  input             cosine_negative,
  output reg [19:0] derotated
);

  wire [17:0] partial_sum_i;
  wire [17:0] partial_carry_i;
  wire [17:0] partial_sum_q;
  wire [17:0] partial_carry_q;
  reg  [17:0] sum_i;
  reg  [17:0] carry_i;
  reg  [17:0] sum_q;
  reg  [17:0] carry_q;
  wire [9:0]  rounded_i;
  wire [9:0]  rounded_q;
  wire [7:0]  unused_fraction_i;
  wire [7:0]  unused_fraction_q;

  // Form xi c + xq s + 128 and xq c - xi s + 128 as partial sums
  product_pair u_product_i (
    .first_sample     (sample[7:0]),
    .first_magnitude  (cosine_magnitude),
    .first_negative   (cosine_negative),
    .second_sample    (sample[15:8]),
    .second_magnitude (sine_magnitude),
    .second_negative  (sine_negative),
    .sum              (partial_sum_i),
    .carry            (partial_carry_i)
  );

  product_pair u_product_q (
    .first_sample     (sample[15:8]),
    .first_magnitude  (cosine_magnitude),
    .first_negative   (cosine_negative),
    .second_sample    (sample[7:0]),
    .second_magnitude (sine_magnitude),
    .second_negative  (~sine_negative),
    .sum              (partial_sum_q),
    .carry            (partial_carry_q)
  );

  always @(posedge clk) begin
    sum_i <= partial_sum_i;
    carry_i <= partial_carry_i;
    sum_q <= partial_sum_q;
    carry_q <= partial_carry_q;
  end

  // Resolve the partial sums and keep bits 17:8
  // The sums fit 18 bits and the rounded result fits 10, so nothing saturates.
  assign {rounded_i, unused_fraction_i} = sum_i + carry_i;
  assign {rounded_q, unused_fraction_q} = sum_q + carry_q;

  always @(posedge clk) begin
    derotated <= {rounded_q, rounded_i};
  end

endmodule
