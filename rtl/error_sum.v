// Eight-lane error sum

module error_sum (
  input             clk,
  input             rst,
  input             clear,
  input             word_advance,
  input      [87:0] lane_error,
  input      [7:0]  lane_good,
  input             lane_error_valid,
  output reg [13:0] error_sum,
  output reg [3:0]  good_count,
  output reg        sum_valid
);

  reg  [5:0]  advance_delay;
  wire        accepted;
  wire [13:0] lane_value [0:7];
  wire [13:0] level1_sum_a;
  wire [13:0] level1_carry_a;
  wire [13:0] level1_sum_b;
  wire [13:0] level1_carry_b;
  wire [13:0] level2_sum_a;
  wire [13:0] level2_carry_a;
  wire [13:0] level2_sum_b;
  wire [13:0] level2_carry_b;
  wire [13:0] level3_sum;
  wire [13:0] level3_carry;
  wire [13:0] level4_sum;
  wire [13:0] level4_carry;

  // Follow each advanced word to the lane error stage
  // A clear drops the words already advanced, so errors of words that entered before it are discarded.
  always @(posedge clk) begin
    if (rst | clear) begin
      advance_delay <= 6'd0;
    end else begin
      advance_delay <= {advance_delay[4:0], word_advance};
    end
  end

  assign accepted = lane_error_valid & advance_delay[5];

  // Sign-extend the lane errors
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_extend
      assign lane_value[lane] = {{3{lane_error[11*lane+10]}}, lane_error[11*lane+10:11*lane]};
    end
  endgenerate

  // Reduce eight operands to two
  carry_save_adder #(
    .WIDTH (14)
  ) u_level1_a (
    .first    (lane_value[0]),
    .second   (lane_value[1]),
    .third    (lane_value[2]),
    .carry_in (1'b0),
    .sum      (level1_sum_a),
    .carry    (level1_carry_a)
  );

  carry_save_adder #(
    .WIDTH (14)
  ) u_level1_b (
    .first    (lane_value[3]),
    .second   (lane_value[4]),
    .third    (lane_value[5]),
    .carry_in (1'b0),
    .sum      (level1_sum_b),
    .carry    (level1_carry_b)
  );

  carry_save_adder #(
    .WIDTH (14)
  ) u_level2_a (
    .first    (level1_sum_a),
    .second   (level1_carry_a),
    .third    (level1_sum_b),
    .carry_in (1'b0),
    .sum      (level2_sum_a),
    .carry    (level2_carry_a)
  );

  carry_save_adder #(
    .WIDTH (14)
  ) u_level2_b (
    .first    (level1_carry_b),
    .second   (lane_value[6]),
    .third    (lane_value[7]),
    .carry_in (1'b0),
    .sum      (level2_sum_b),
    .carry    (level2_carry_b)
  );

  carry_save_adder #(
    .WIDTH (14)
  ) u_level3 (
    .first    (level2_sum_a),
    .second   (level2_carry_a),
    .third    (level2_sum_b),
    .carry_in (1'b0),
    .sum      (level3_sum),
    .carry    (level3_carry)
  );

  carry_save_adder #(
    .WIDTH (14)
  ) u_level4 (
    .first    (level3_sum),
    .second   (level3_carry),
    .third    (level2_carry_b),
    .carry_in (1'b0),
    .sum      (level4_sum),
    .carry    (level4_carry)
  );

  // Register the sum, the vote count and the valid bit
  always @(posedge clk) begin
    error_sum <= level4_sum + level4_carry;
    good_count <= {3'd0, lane_good[0]} + {3'd0, lane_good[1]} + {3'd0, lane_good[2]} + {3'd0, lane_good[3]}
                + {3'd0, lane_good[4]} + {3'd0, lane_good[5]} + {3'd0, lane_good[6]} + {3'd0, lane_good[7]};
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= accepted;
    end
  end

endmodule
