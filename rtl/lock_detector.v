// Lock detector

module lock_detector (
  input             clk,
  input             rst,
  input             clear,
  input             word_advance,
  input      [3:0]  good_count,
  input             sum_valid,
  input      [13:0] lock_level,
  input             close_request,
  input             lanes_mask,
  output reg        locked,
  output            lock_loss
);

  reg  [9:0]  word_count;
  reg  [13:0] vote_count;
  reg  [5:0]  gap_history;
  wire [13:0] block_votes;
  wire        block_end;
  wire        recent_gap;
  wire        judged_low;

  // Count the votes of consecutive words as their sums arrive
  assign block_votes = vote_count + {10'd0, good_count};
  assign block_end = sum_valid & (&word_count);

  always @(posedge clk) begin
    if (rst | clear | ~sum_valid | block_end) begin
      word_count <= 10'd0;
      vote_count <= 14'd0;
    end else begin
      word_count <= word_count + 10'd1;
      vote_count <= block_votes;
    end
  end

  // Remember gaps among the six words behind the one at the sum
  always @(posedge clk) begin
    if (rst | clear) begin
      gap_history <= 6'b111111;
    end else begin
      gap_history <= {gap_history[4:0], ~word_advance};
    end
  end

  assign recent_gap = |gap_history;

  // Clear on a gap at the advance; judge a block only if no gap has followed it
  always @(posedge clk) begin
    if (rst | clear | ~word_advance) begin
      locked <= 1'b0;
    end else if (block_end & ~recent_gap) begin
      locked <= block_votes >= lock_level;
    end
  end

  // A loss of lock: the indicator falls from 1 on a block judged below the
  // level, or on a gap in the words while the lanes are open. A restart, a
  // reset, a close request and a lanes close are not losses.
  assign judged_low = block_end & ~recent_gap & (block_votes < lock_level);
  assign lock_loss = locked & ~rst & ~clear & ~close_request &
                     (word_advance ? judged_low : ~lanes_mask);

endmodule
