// Third-order loop filter

module loop_filter (
  input             clk,
  input             rst,
  input             clear,
  input      [13:0] error_sum,
  input             sum_valid,
  input      [4:0]  kp_shift,
  input             kp_on,
  input      [4:0]  ki_shift,
  input             ki_on,
  input      [4:0]  kr_shift,
  input             kr_on,
  output reg [31:0] phase_term,
  output reg [47:0] frequency_term,
  output reg [31:0] rate_term,
  output reg        term_valid
);

  wire               accepted;
  wire signed [31:0] phase_scaled;
  wire signed [47:0] frequency_scaled;
  wire signed [31:0] rate_scaled;

  // Scale E by each gain at full width
  assign phase_scaled = $signed({{2{error_sum[13]}}, error_sum, 16'd0}) >>> kp_shift;
  assign frequency_scaled = $signed({{10{error_sum[13]}}, error_sum, 24'd0}) >>> ki_shift;
  assign rate_scaled = $signed({{10{error_sum[13]}}, error_sum, 8'd0}) >>> kr_shift;

  // Drop the error of a word that a clear discards
  assign accepted = sum_valid & ~(rst | clear);

  // Zero a term while its gain is off or no error arrives
  // The NCO adds the phase and frequency terms without looking at the valid bit.
  always @(posedge clk) begin
    phase_term <= (accepted & kp_on) ? phase_scaled : 32'd0;
    frequency_term <= (accepted & ki_on) ? frequency_scaled : 48'd0;
    rate_term <= (accepted & kr_on) ? rate_scaled : 32'd0;
    term_valid <= accepted;
  end

endmodule
