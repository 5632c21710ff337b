// Lane phase generator

module phase_gen (
  input         clk,
  input  [23:0] nco_theta,
  input  [23:0] nco_omega,
  output [79:0] lane_phase
);

  reg  [23:0] theta;
  reg  [23:0] omega;
  wire [23:0] first_multiple [0:7];
  wire [23:0] second_multiple [0:7];
  wire [7:0]  carry_in;

  // Sample the NCO broadcast
  always @(posedge clk) begin
    theta <= nco_theta;
    omega <= nco_omega;
  end

  // Split k * W into two shifted copies of W
  assign first_multiple[0] = 24'd0;
  assign first_multiple[1] = omega;
  assign first_multiple[2] = {omega[22:0], 1'b0};
  assign first_multiple[3] = {omega[22:0], 1'b0};
  assign first_multiple[4] = {omega[21:0], 2'b00};
  assign first_multiple[5] = {omega[21:0], 2'b00};
  assign first_multiple[6] = {omega[21:0], 2'b00};
  assign first_multiple[7] = {omega[20:0], 3'b000};

  assign second_multiple[0] = 24'd0;
  assign second_multiple[1] = 24'd0;
  assign second_multiple[2] = 24'd0;
  assign second_multiple[3] = omega;
  assign second_multiple[4] = 24'd0;
  assign second_multiple[5] = omega;
  assign second_multiple[6] = {omega[22:0], 1'b0};
  assign second_multiple[7] = ~omega;

  // Lane 7 uses 8W - W, so its inverted copy needs a carry in
  assign carry_in = 8'b1000_0000;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_sum
      wire [23:0] partial_sum;
      wire [23:0] partial_carry;
      wire [9:0]  phase_next;
      wire [13:0] unused_fraction;
      reg  [9:0]  phase_top;

      carry_save_adder #(
        .WIDTH (24)
      ) u_compress (
        .first    (theta),
        .second   (first_multiple[lane]),
        .third    (second_multiple[lane]),
        .carry_in (carry_in[lane]),
        .sum      (partial_sum),
        .carry    (partial_carry)
      );

      // Keep the ten bits that address the table
      assign {phase_next, unused_fraction} = partial_sum + partial_carry;

      always @(posedge clk) begin
        phase_top <= phase_next;
      end

      assign lane_phase[10*lane+9:10*lane] = phase_top;
    end
  endgenerate

endmodule
