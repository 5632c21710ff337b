// Lane region

module lane_region (
  input          clk,
  input          rst,
  input  [127:0] in_data,
  input          in_valid,
  output [159:0] out_data,
  output         out_valid,
  input  [23:0]  nco_theta,
  input  [23:0]  nco_omega,
  output         word_advance,
  output [159:0] y_data,
  output         y_valid,
  output [87:0]  lane_error,
  output [7:0]   lane_good,
  output         lane_error_valid,
  input          lanes_mask,
  input          lanes_clear,
  output         lanes_busy
);

  reg  [127:0] input_data;
  reg  [127:0] sample_delay_1;
  reg  [127:0] sample_delay_2;
  reg  [127:0] sample_delay_3;
  reg  [159:0] output_data;
  reg  [6:0]   stage_valid;
  wire [79:0]  lane_phase;

  // Word valid through the six stages
  always @(posedge clk) begin
    if (rst | lanes_clear) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[5:0], in_valid & ~lanes_mask};
    end
  end

  // Input register and the sample delay line
  always @(posedge clk) begin
    input_data <= in_data;
    sample_delay_1 <= input_data;
    sample_delay_2 <= sample_delay_1;
    sample_delay_3 <= sample_delay_2;
  end

  assign word_advance = stage_valid[0];

  // Lane phases
  phase_gen u_phase_gen (
    .clk        (clk),
    .nco_theta  (nco_theta),
    .nco_omega  (nco_omega),
    .lane_phase (lane_phase)
  );

  // Lanes
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_slice
      wire [8:0] sine_magnitude;
      wire       sine_negative;
      wire [8:0] cosine_magnitude;
      wire       cosine_negative;

      sincos_table u_sincos_table (
        .clk              (clk),
        .phase            (lane_phase[10*lane+9:10*lane]),
        .sine_magnitude   (sine_magnitude),
        .sine_negative    (sine_negative),
        .cosine_magnitude (cosine_magnitude),
        .cosine_negative  (cosine_negative)
      );

      derotator u_derotator (
        .clk              (clk),
        .sample           (sample_delay_3[16*lane+15:16*lane]),
        .sine_magnitude   (sine_magnitude),
        .sine_negative    (sine_negative),
        .cosine_magnitude (cosine_magnitude),
        .cosine_negative  (cosine_negative),
        .derotated        (y_data[20*lane+19:20*lane])
      );

      lane_detector u_lane_detector (
        .clk       (clk),
        .derotated (y_data[20*lane+19:20*lane]),
        .error     (lane_error[11*lane+10:11*lane]),
        .good      (lane_good[lane])
      );
    end
  endgenerate

  assign y_valid = stage_valid[5];

  // Output register
  always @(posedge clk) begin
    output_data <= y_data;
  end

  assign out_data = output_data;
  assign out_valid = stage_valid[6];
  assign lane_error_valid = stage_valid[6];
  assign lanes_busy = |stage_valid;

endmodule
