// Peak picker

module peak_picker #(
  parameter BUTTERFLIES = 1
) (
  input                           clk,
  input                           rst,
  input                           cfg_load,
  input      [5:0]                cfg_addr,
  input      [31:0]               cfg_data,
  input                           ahead,
  input                           arrive,
  input      [64*BUTTERFLIES-1:0] magnitudes,
  output reg                      done,
  output reg                      apply,
  output reg [10:0]               peak_bin,
  output reg                      peak_applied,
  output reg [31:0]               peak_magnitude,
  output                          busy
);

  localparam LANES = 2 * BUTTERFLIES;
  localparam [8:0] LAST_STEP = BUTTERFLIES == 1 ? 9'd511 : 9'd255;

  // Configuration
  reg [9:0]  window;
  reg [31:0] threshold;

  always @(posedge clk) begin
    if (cfg_load && cfg_addr == 6'h08) begin
      window <= cfg_data[9:0];
    end
    if (cfg_load && cfg_addr == 6'h09) begin
      threshold <= cfg_data;
    end
  end

  // Count final-pass steps one stage ahead of the magnitudes
  reg [8:0] step;
  reg       last_0;
  reg       scanning;

  always @(posedge clk) begin
    if (rst) begin
      step <= 9'd0;
      scanning <= 1'b0;
    end else begin
      if (ahead) begin
        step <= step == LAST_STEP ? 9'd0 : step + 9'd1;
      end
      if (ahead) begin
        scanning <= step != LAST_STEP;
      end
    end
  end

  // Hold the window through the final pass, so that a SEARCH_WINDOW write
  // during a search takes effect for the whole of it or not at all
  reg [9:0] window_used;

  always @(posedge clk) begin
    if (!scanning && !ahead) begin
      window_used <= window;
    end
  end

  always @(posedge clk) begin
    last_0 <= step == LAST_STEP;
  end

  // Number the bins and test them against the window
  // Lane l carries point LANES * step + l, which holds bin bitreverse10 of it.
  reg [10*LANES-1:0] bins_0;
  reg [LANES-1:0]    inside_0;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : number
      localparam [9:0] OFFSET = lane;
      wire [9:0] scaled = {1'b0, step} << BUTTERFLIES;
      wire [9:0] point = scaled | OFFSET;
      wire [9:0] bin = {point[0], point[1], point[2], point[3], point[4],
                        point[5], point[6], point[7], point[8], point[9]};
      wire [9:0] distance = bin[9] ? 10'd0 - bin : bin;

      always @(posedge clk) begin
        bins_0[10*lane+9:10*lane] <= bin;
        inside_0[lane] <= distance <= window_used;
      end
    end
  endgenerate

  // Keep M(513) and compare M(511) with it, which settle the sign of bin 512
  reg [31:0] magnitude_513;
  reg        edge_positive;

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < LANES; index = index + 1) begin
      if (arrive && bins_0[10*index +: 10] == 10'd513) begin
        magnitude_513 <= magnitudes[32*index +: 32];
      end
      if (arrive && bins_0[10*index +: 10] == 10'd511) begin
        edge_positive <= magnitudes[32*index +: 32] > magnitude_513;
      end
    end
  end

  // Compare two candidates: larger magnitude, then lower bin
  function better;
    input        valid_a;
    input [31:0] magnitude_a;
    input [9:0]  bin_a;
    input        valid_b;
    input [31:0] magnitude_b;
    input [9:0]  bin_b;
    begin
      better = valid_a && (!valid_b || magnitude_a > magnitude_b ||
                           (magnitude_a == magnitude_b && bin_a < bin_b));
    end
  endfunction

  // Pick the better of each lane pair
  localparam PAIRS = LANES / 2;

  reg [PAIRS-1:0]    valid_1;
  reg [32*PAIRS-1:0] magnitude_1;
  reg [10*PAIRS-1:0] bin_1;
  reg                strobe_1;
  reg                last_1;

  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : lane_pair
      wire        valid_a = inside_0[2*pair];
      wire [31:0] magnitude_a = magnitudes[64*pair +: 32];
      wire [9:0]  bin_a = bins_0[20*pair +: 10];
      wire        valid_b = inside_0[2*pair+1];
      wire [31:0] magnitude_b = magnitudes[64*pair+32 +: 32];
      wire [9:0]  bin_b = bins_0[20*pair+10 +: 10];
      wire        take_b = better(valid_b, magnitude_b, bin_b, valid_a, magnitude_a, bin_a);

      always @(posedge clk) begin
        valid_1[pair] <= valid_a || valid_b;
        magnitude_1[32*pair +: 32] <= take_b ? magnitude_b : magnitude_a;
        bin_1[10*pair +: 10] <= take_b ? bin_b : bin_a;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      strobe_1 <= 1'b0;
    end else begin
      strobe_1 <= arrive;
    end
    last_1 <= last_0;
  end

  // Pick the better pair with two butterflies
  wire        candidate_strobe;
  wire        candidate_inside;
  wire [31:0] candidate_magnitude;
  wire [9:0]  candidate_bin;
  wire        candidate_last;

  generate
    if (BUTTERFLIES == 1) begin : one_pair
      assign candidate_strobe = strobe_1;
      assign candidate_inside = valid_1[0];
      assign candidate_magnitude = magnitude_1;
      assign candidate_bin = bin_1;
      assign candidate_last = last_1;
    end else begin : two_pairs
      wire take_b = better(valid_1[1], magnitude_1[63:32], bin_1[19:10],
                           valid_1[0], magnitude_1[31:0], bin_1[9:0]);

      reg        strobe_2;
      reg        valid_2;
      reg [31:0] magnitude_2;
      reg [9:0]  bin_2;
      reg        last_2;

      always @(posedge clk) begin
        if (rst) begin
          strobe_2 <= 1'b0;
        end else begin
          strobe_2 <= strobe_1;
        end
        valid_2 <= |valid_1;
        magnitude_2 <= take_b ? magnitude_1[63:32] : magnitude_1[31:0];
        bin_2 <= take_b ? bin_1[19:10] : bin_1[9:0];
        last_2 <= last_1;
      end

      assign candidate_strobe = strobe_2;
      assign candidate_inside = valid_2;
      assign candidate_magnitude = magnitude_2;
      assign candidate_bin = bin_2;
      assign candidate_last = last_2;
    end
  endgenerate

  // Running peak
  wire candidate_valid = candidate_strobe && candidate_inside;

  reg        best_valid;
  reg [31:0] best_magnitude;
  reg [9:0]  best_bin;
  reg        finish;

  always @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= candidate_strobe && candidate_last;
      if (finish) begin
        best_valid <= 1'b0;
      end else if (better(candidate_valid, candidate_magnitude, candidate_bin,
                          best_valid, best_magnitude, best_bin)) begin
        best_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!finish && better(candidate_valid, candidate_magnitude, candidate_bin,
                          best_valid, best_magnitude, best_bin)) begin
      best_magnitude <= candidate_magnitude;
      best_bin <= candidate_bin;
    end
  end

  // Resolve the edge bin and test the threshold
  wire        passes = best_valid && best_magnitude >= threshold;
  wire [10:0] signed_bin = best_bin == 10'd512 && edge_positive ? 11'd512 : {best_bin[9], best_bin};

  always @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      apply <= 1'b0;
    end else begin
      done <= finish;
      apply <= finish && passes;
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      peak_bin <= signed_bin;
      peak_applied <= passes;
      peak_magnitude <= best_magnitude;
    end
  end

  assign busy = arrive || strobe_1 || candidate_strobe || finish || done;

endmodule
