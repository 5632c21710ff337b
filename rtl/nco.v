// Numerically controlled oscillator

module nco (
  input             clk,
  input             rst,
  input             word_advance,
  input      [31:0] phase_term,
  input      [47:0] frequency_term,
  input      [31:0] rate_term,
  input             term_valid,
  input             clear,
  input             search_apply,
  input      [10:0] search_bin,
  input             load,
  input      [47:0] omega_preload,
  input      [31:0] rho_preload,
  output     [23:0] theta_whole,
  output     [31:0] omega_high,
  output reg [31:0] rho
);

  reg  [31:0] theta;
  reg  [47:0] omega;
  wire [31:0] phase_used;
  wire [47:0] frequency_used;
  wire [31:0] rate_used;
  wire [31:0] advance;
  wire [31:0] theta_sum;
  wire [31:0] theta_carry;
  wire [47:0] rate;
  wire [47:0] search_step;
  wire [47:0] omega_sum_a;
  wire [47:0] omega_carry_a;
  wire [47:0] omega_sum_b;
  wire [47:0] omega_carry_b;

  // Ignore the filter's terms on a restart edge
  // At an opening they still hold the last error from before the stop, which the opening discards.
  assign phase_used = clear ? 32'd0 : phase_term;
  assign frequency_used = clear ? 48'd0 : frequency_term;
  assign rate_used = clear ? 32'd0 : rate_term;

  // Advance eight samples, omega >>> 13 taken mod 2^32
  assign advance = word_advance ? omega[44:13] : 32'd0;

  // Sum the advance and the proportional term in one add
  carry_save_adder #(
    .WIDTH (32)
  ) u_theta_compress (
    .first    (theta),
    .second   (advance),
    .third    (phase_used),
    .carry_in (1'b0),
    .sum      (theta_sum),
    .carry    (theta_carry)
  );

  // Sum the rate, the integral term and the search step in one add
  assign rate = (term_valid & ~clear) ? {{16{rho[31]}}, rho} : 48'd0;
  assign search_step = search_apply ? {search_bin[10], search_bin, 36'd0} : 48'd0;

  carry_save_adder #(
    .WIDTH (48)
  ) u_omega_compress_a (
    .first    (omega),
    .second   (rate),
    .third    (frequency_used),
    .carry_in (1'b0),
    .sum      (omega_sum_a),
    .carry    (omega_carry_a)
  );

  carry_save_adder #(
    .WIDTH (48)
  ) u_omega_compress_b (
    .first    (omega_sum_a),
    .second   (omega_carry_a),
    .third    (search_step),
    .carry_in (1'b0),
    .sum      (omega_sum_b),
    .carry    (omega_carry_b)
  );

  // Update the three accumulators; a load overrides every term
  always @(posedge clk) begin
    if (rst) begin
      theta <= 32'd0;
      omega <= 48'd0;
      rho <= 32'd0;
    end else if (load) begin
      theta <= 32'd0;
      omega <= omega_preload;
      rho <= rho_preload;
    end else begin
      theta <= theta_sum + theta_carry;
      omega <= omega_sum_b + omega_carry_b;
      rho <= rho + rate_used;
    end
  end

  assign theta_whole = theta[31:8];
  assign omega_high = omega[47:16];

endmodule
