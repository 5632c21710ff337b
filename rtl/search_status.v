// Search status push

module search_status (
  input             clk,
  input             rst,
  input             clear,
  input             search_start,
  input             search_done,
  input      [10:0] peak_bin,
  input             peak_applied,
  input      [31:0] peak_magnitude,
  input             status_ack,
  input             reg_ready,
  output reg        status_req,
  output reg [75:0] status_data,
  output            busy
);

  // Count the cycles of the running search
  reg [15:0] elapsed;

  always @(posedge clk) begin
    if (search_start) begin
      elapsed <= 16'd1;
    end else begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // Count completed searches
  reg [15:0] searches;

  always @(posedge clk) begin
    if (rst) begin
      searches <= 16'd0;
    end else if (search_done) begin
      searches <= searches + 16'd1;
    end
  end

  // Push each result
  // A result that completes while the previous push is still in its handshake
  // is not pushed, and its count appears with the next push.
  wire push = search_done && reg_ready && !status_req && !status_ack;

  always @(posedge clk) begin
    if (rst || clear) begin
      status_req <= 1'b0;
    end else if (!reg_ready || status_ack) begin
      status_req <= 1'b0;
    end else if (push) begin
      status_req <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      status_data <= {searches + 16'd1, elapsed, peak_magnitude, peak_applied, peak_bin};
    end
  end

  assign busy = status_req || status_ack;

endmodule
