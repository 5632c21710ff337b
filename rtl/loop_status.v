// Loop status push

module loop_status (
  input             clk,
  input             rst,
  input      [31:0] omega_high,
  input      [31:0] rho,
  input             locked,
  input             lock_loss,
  input      [15:0] step_count,
  input             step_busy,
  input             close_request,
  input             reg_ready,
  input             status_ack,
  output reg        status_req,
  output reg [81:0] status_data,
  output            push_idle
);

  localparam IDLE    = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;

  reg  [1:0]  state;
  reg  [11:0] period;
  reg         close_seen;
  reg         pending;
  reg         lost_pending;
  wire        close_rise;
  wire        launch;

  // Time the periodic push
  always @(posedge clk) begin
    if (rst) begin
      period <= 12'd0;
    end else begin
      period <= period + 12'd1;
    end
  end

  // Detect the start of a close request
  always @(posedge clk) begin
    if (rst) begin
      close_seen <= 1'b0;
    end else begin
      close_seen <= close_request;
    end
  end

  assign close_rise = close_request & ~close_seen;

  // Push during a close only once the last step has finished, so its count is included
  assign launch = (state == IDLE) & pending & ~status_ack & ~(close_request & step_busy);

  // Mark a push due every 4,096 cycles and once on a close; a peer in reset discards it
  always @(posedge clk) begin
    if (rst | ~reg_ready) begin
      pending <= 1'b0;
    end else if (close_rise | (~close_request & (&period))) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  // Keep each loss of lock until a push takes it; a loss in the push's own
  // cycle waits for the next push. A peer in reset discards it.
  always @(posedge clk) begin
    if (rst | ~reg_ready) begin
      lost_pending <= 1'b0;
    end else if (lock_loss) begin
      lost_pending <= 1'b1;
    end else if (launch) begin
      lost_pending <= 1'b0;
    end
  end

  // Four-phase push handshake
  always @(posedge clk) begin
    if (rst | ~reg_ready) begin
      state <= IDLE;
      status_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= REQUEST;
            status_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (status_ack) begin
            state <= RELEASE;
            status_req <= 1'b0;
          end
        end
        default: begin
          if (~status_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the status words while they are offered
  always @(posedge clk) begin
    if (launch) begin
      status_data <= {lost_pending, step_count, locked, rho, omega_high};
    end
  end

  // Idle once no push is due or in transfer, and a close request has had its push
  assign push_idle = (state == IDLE) & ~pending & ~status_ack & (~close_request | close_seen);

endmodule
