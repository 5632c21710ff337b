// QPSK lane detector

module lane_detector (
  input             clk,
  input      [19:0] derotated,
  output reg [10:0] error,
  output reg        good
);

  wire [9:0]  sample_i;
  wire [9:0]  sample_q;
  wire        negative_i;
  wire        negative_q;
  wire [10:0] rotated_q;
  wire [10:0] rotated_i;
  wire [10:0] error_value;
  wire [8:0]  magnitude_i;
  wire [8:0]  magnitude_q;
  wire [12:0] margin_i;
  wire [12:0] margin_q;

  assign sample_i = derotated[9:0];
  assign sample_q = derotated[19:10];
  assign negative_i = sample_i[9];
  assign negative_q = sample_q[9];

  // Form di * yq - dq * yi with the two negations done as inversions and their carries added at the end
  assign rotated_q = {sample_q[9], sample_q} ^ {11{negative_i}};
  assign rotated_i = {sample_i[9], sample_i} ^ {11{~negative_q}};
  assign error_value = rotated_q + rotated_i + {10'd0, negative_i} + {10'd0, ~negative_q};

  // Vote good when 4 |e| < |yi| + |yq|
  // Since |e| = ||yq| - |yi||, this holds when both 5 |yi| - 3 |yq| and 5 |yq| - 3 |yi| are positive.
  // |y| <= 362, so nine bits hold each magnitude.
  assign magnitude_i = negative_i ? -sample_i[8:0] : sample_i[8:0];
  assign magnitude_q = negative_q ? -sample_q[8:0] : sample_q[8:0];
  assign margin_i = {2'b00, magnitude_i, 2'b00} + {4'd0, magnitude_i} - {3'b000, magnitude_q, 1'b0} - {4'd0, magnitude_q};
  assign margin_q = {2'b00, magnitude_q, 2'b00} + {4'd0, magnitude_q} - {3'b000, magnitude_i, 1'b0} - {4'd0, magnitude_i};

  always @(posedge clk) begin
    error <= error_value;
    good <= ~margin_i[12] & (|margin_i) & ~margin_q[12] & (|margin_q);
  end

endmodule
