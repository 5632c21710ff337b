// Laser port and laser model

localparam int LASER_STEP = 16;

bit          laser_armed = 0;
logic [19:0] laser_previous = '0;
real         laser_delay_ns = 100.0;
int          laser_step_sign = 0;
bit          laser_steps_forbidden = 0;
string       laser_forbidden_reason = "";
int          laser_interval = 0;
int          laser_steps = 0;
int          laser_steps_up = 0;
int          laser_steps_down = 0;
int          laser_last_step_cycle = -1;
int          laser_preloads_seen = 0;
logic [19:0] laser_last_preload = '0;
real         laser_last_preload_ns = 0.0;
logic [19:0] preload_pending [$];
int          tune_reset_edges = 0;
int          tune_reset_recent = 0;

function automatic int laser_signed(input logic [19:0] value);
  return $signed(value);
endfunction

// retune the laser model
// A later value that settles first wins, as the delay can change between values.
int laser_orders = 0;
int laser_settled_order = 0;
bit laser_model_held = 0;

task automatic laser_follow(input logic [19:0] value);
  real value_hz;
  int order;
  value_hz = laser_signed(value) * LASER_LSB_HZ;
  laser_orders++;
  order = laser_orders;
  fork
    begin
      #(laser_delay_ns);
      if (order > laser_settled_order && !laser_model_held) begin
        laser_settled_order = order;
        laser_applied_hz = value_hz;
      end
    end
  join_none
endtask

// step with saturation
function automatic logic [19:0] saturated_step(input logic [19:0] value, input bit up);
  int sum;
  sum = laser_signed(value) + (up ? LASER_STEP : -LASER_STEP);
  if (sum > 524287) begin
    sum = 524287;
  end
  if (sum < -524288) begin
    sum = -524288;
  end
  return sum[19:0];
endfunction

// judge a strobed value
function automatic bit laser_judge_strobe(input logic [19:0] value);
  int delta;
  for (int i = 0; i < preload_pending.size(); i++) begin
    if (preload_pending[i] == value) begin
      preload_pending.delete(i);
      laser_preloads_seen++;
      laser_last_preload = value;
      laser_last_preload_ns = $realtime;
      return 1;
    end
  end
  delta = laser_signed(value - laser_previous);
  if (value == saturated_step(laser_previous, 1)) begin
    delta = 1;
  end else if (value == saturated_step(laser_previous, 0)) begin
    delta = -1;
  end else begin
    fail($sformatf("laser_offset moved from %0d to %0d on a strobe: neither one offload step nor a written preload",
                   laser_signed(laser_previous), laser_signed(value)));
    return 0;
  end
  laser_steps++;
  if (delta > 0) begin
    laser_steps_up++;
  end else begin
    laser_steps_down++;
  end
  if (laser_step_sign != 0 && (delta > 0) != (laser_step_sign > 0)) begin
    fail($sformatf("offload step %s against the sign of omega", delta > 0 ? "up" : "down"));
  end
  if (laser_steps_forbidden) begin
    fail($sformatf("offload step sent %s", laser_forbidden_reason));
  end
  if (laser_interval > 0 && laser_last_step_cycle >= 0 && samp_cycle - laser_last_step_cycle < laser_interval - 48) begin
    fail($sformatf("offload steps %0d clk_samp cycles apart, OFFLOAD_INTERVAL is %0d", samp_cycle - laser_last_step_cycle,
                   laser_interval));
  end
  laser_last_step_cycle = samp_cycle;
  return 1;
endfunction

// watch the laser port
initial begin
  forever begin
    @(posedge clk_tune);
    #(TUNE_PERIOD / 5.0);
    tune_reset_edges = (rst_tune_n === 1'b0) ? tune_reset_edges + 1 : 0;
    tune_reset_recent = (rst_tune_n === 1'b0) ? 8 : (tune_reset_recent > 0 ? tune_reset_recent - 1 : 0);
    if (!laser_armed) begin
      laser_previous = laser_offset;
      continue;
    end
    if ($isunknown(laser_offset) || $isunknown(laser_strobe)) begin
      fail($sformatf("laser_offset %h or laser_strobe %b is unknown", laser_offset, laser_strobe));
      laser_previous = laser_offset;
      continue;
    end
    if (laser_strobe && tune_reset_edges > 4) begin
      fail("laser_strobe is high while clk_tune is in reset");
    end
    if (laser_strobe) begin
      void'(laser_judge_strobe(laser_offset));
      laser_follow(laser_offset);
    end else if (laser_offset != laser_previous) begin
      if (laser_offset == '0 && tune_reset_recent > 0) begin
        laser_follow(laser_offset);
      end else begin
        fail($sformatf("laser_offset changed from %0d to %0d without laser_strobe", laser_signed(laser_previous),
                       laser_signed(laser_offset)));
      end
    end
    laser_previous = laser_offset;
  end
end

// write a laser preload
task automatic laser_preload(input logic [19:0] value, input int bound);
  int seen;
  seen = laser_preloads_seen;
  preload_pending.push_back(value);
  register_write_bounded(LASER_PRELOAD, {12'h0, value}, bound);

  // the strobe comes two to three clk_reg cycles ahead of reg_ack
  if (laser_preloads_seen == seen || laser_last_preload != value) begin
    fail($sformatf("LASER_PRELOAD %0d was acknowledged before it was strobed onto laser_offset", laser_signed(value)));
    preload_pending.delete();
  end else if (last_ack_ns - laser_last_preload_ns < REG_PERIOD - 1.0 ||
               last_ack_ns - laser_last_preload_ns > 4.0 * REG_PERIOD) begin
    fail($sformatf("LASER_PRELOAD strobed %0.1f ns before reg_ack, the interface gives two to three clk_reg cycles",
                   last_ack_ns - laser_last_preload_ns));
  end
endtask
