// Laser offload

module offload (
  input             clk,
  input             rst,
  input             clear,
  input             enable,
  input      [23:0] threshold,
  input      [23:0] interval,
  input             locked,
  input      [23:0] omega_whole,
  input             stop,
  input             tune_ready,
  input             step_ack,
  output reg        step_req,
  output reg        step_up,
  output reg [15:0] step_count,
  output            step_busy
);

  localparam IDLE    = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;

  reg  [1:0]  state;
  reg  [23:0] elapsed;
  reg         beyond;
  reg         positive;
  wire signed [25:0] whole;
  wire signed [25:0] limit;
  wire        interval_done;
  wire        launch;

  // Compare |W| with the threshold on both sides, a cycle ahead of the decision
  assign whole = {{2{omega_whole[23]}}, omega_whole};
  assign limit = {2'b00, threshold};

  always @(posedge clk) begin
    beyond <= (whole > limit) | (whole + limit < 26'sd0);
    positive <= ~omega_whole[23];
  end

  // Count cycles since the last step, saturating
  assign interval_done = elapsed >= interval;

  always @(posedge clk) begin
    if (rst | clear) begin
      elapsed <= 24'd0;
    end else if (launch) begin
      elapsed <= 24'd1;
    end else if (~&elapsed) begin
      elapsed <= elapsed + 24'd1;
    end
  end

  // Start a step only towards a ready peer whose acknowledge has fallen
  assign launch = (state == IDLE) & enable & locked & beyond & interval_done & ~stop & tune_ready & ~step_ack;

  // Four-phase step handshake, dropped while the laser port is not ready
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step_req <= 1'b0;
      step_count <= 16'd0;
    end else if (~tune_ready) begin
      state <= IDLE;
      step_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= REQUEST;
            step_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (step_ack) begin
            state <= RELEASE;
            step_req <= 1'b0;
            step_count <= step_count + 16'd1;
          end
        end
        default: begin
          if (~step_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the direction for the whole transfer
  always @(posedge clk) begin
    if (launch) begin
      step_up <= positive;
    end
  end

  assign step_busy = state != IDLE;

endmodule
