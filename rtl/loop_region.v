// Loop region

module loop_region (
  input         clk,
  input         rst,
  input         word_advance,
  input  [87:0] lane_error,
  input  [7:0]  lane_good,
  input         lane_error_valid,
  output [23:0] nco_theta,
  output [23:0] nco_omega,
  input         search_apply,
  input  [10:0] search_bin,
  input         cfg_load,
  input  [5:0]  cfg_addr,
  input  [31:0] cfg_data,
  input         loop_clear,
  input         loop_close_request,
  input         lanes_mask,
  output        loop_idle,
  output        loop_status_req,
  output [81:0] loop_status_data,
  input         loop_status_ack,
  output        step_req,
  output        step_up,
  input         step_ack,
  input         reg_ready_s,
  input         tune_ready_s
);

  localparam ADDR_LOOP_GAINS        = 6'h03;
  localparam ADDR_OMEGA_PRELOAD_LO  = 6'h04;
  localparam ADDR_OMEGA_PRELOAD_HI  = 6'h05;
  localparam ADDR_RHO_PRELOAD       = 6'h06;
  localparam ADDR_LOOP_CTRL         = 6'h07;
  localparam ADDR_LOCK_LEVEL        = 6'h0B;
  localparam ADDR_OFFLOAD_THRESHOLD = 6'h0C;
  localparam ADDR_OFFLOAD_INTERVAL  = 6'h0D;
  localparam ADDR_OFFLOAD_CTRL      = 6'h0E;

  reg  [4:0]  kp_shift;
  reg         kp_on;
  reg  [4:0]  ki_shift;
  reg         ki_on;
  reg  [4:0]  kr_shift;
  reg         kr_on;
  reg  [47:0] omega_preload;
  reg  [31:0] rho_preload;
  reg  [13:0] lock_level;
  reg  [23:0] offload_threshold;
  reg  [23:0] offload_interval;
  reg         offload_enable;
  wire        loop_load;
  wire        restart;
  wire [13:0] error_sum;
  wire [3:0]  good_count;
  wire        sum_valid;
  wire [31:0] phase_term;
  wire [47:0] frequency_term;
  wire [31:0] rate_term;
  wire        term_valid;
  wire [31:0] omega_high;
  wire [31:0] rho;
  wire        locked;
  wire        lock_loss;
  wire [15:0] step_count;
  wire        step_busy;
  wire        push_idle;

  // Configuration registers
  always @(posedge clk) begin
    if (rst) begin
      kp_shift <= 5'd0;
      kp_on <= 1'b0;
      ki_shift <= 5'd0;
      ki_on <= 1'b0;
      kr_shift <= 5'd0;
      kr_on <= 1'b0;
      omega_preload <= 48'd0;
      rho_preload <= 32'd0;
      lock_level <= 14'd6144;
      offload_threshold <= 24'd1887437;
      offload_interval <= 24'd1720320;
      offload_enable <= 1'b0;
    end else if (cfg_load) begin
      case (cfg_addr)
        ADDR_LOOP_GAINS: begin
          kp_shift <= cfg_data[4:0];
          kp_on <= cfg_data[7];
          ki_shift <= cfg_data[12:8];
          ki_on <= cfg_data[15];
          kr_shift <= cfg_data[20:16];
          kr_on <= cfg_data[23];
        end
        ADDR_OMEGA_PRELOAD_LO: omega_preload[31:0] <= cfg_data;
        ADDR_OMEGA_PRELOAD_HI: omega_preload[47:32] <= cfg_data[15:0];
        ADDR_RHO_PRELOAD: rho_preload <= cfg_data;
        ADDR_LOCK_LEVEL: lock_level <= cfg_data[13:0];
        ADDR_OFFLOAD_THRESHOLD: offload_threshold <= cfg_data[23:0];
        ADDR_OFFLOAD_INTERVAL: offload_interval <= cfg_data[23:0];
        ADDR_OFFLOAD_CTRL: offload_enable <= cfg_data[0];
        default: begin
        end
      endcase
    end
  end

  // A LOOP_CTRL load restarts the loop like an opening does
  assign loop_load = cfg_load & (cfg_addr == ADDR_LOOP_CTRL) & cfg_data[0];
  assign restart = loop_clear | loop_load;

  // Error path
  error_sum u_error_sum (
    .clk              (clk),
    .rst              (rst),
    .clear            (restart),
    .word_advance     (word_advance),
    .lane_error       (lane_error),
    .lane_good        (lane_good),
    .lane_error_valid (lane_error_valid),
    .error_sum        (error_sum),
    .good_count       (good_count),
    .sum_valid        (sum_valid)
  );

  loop_filter u_loop_filter (
    .clk            (clk),
    .rst            (rst),
    .clear          (restart),
    .error_sum      (error_sum),
    .sum_valid      (sum_valid),
    .kp_shift       (kp_shift),
    .kp_on          (kp_on),
    .ki_shift       (ki_shift),
    .ki_on          (ki_on),
    .kr_shift       (kr_shift),
    .kr_on          (kr_on),
    .phase_term     (phase_term),
    .frequency_term (frequency_term),
    .rate_term      (rate_term),
    .term_valid     (term_valid)
  );

  nco u_nco (
    .clk            (clk),
    .rst            (rst),
    .word_advance   (word_advance),
    .phase_term     (phase_term),
    .frequency_term (frequency_term),
    .rate_term      (rate_term),
    .term_valid     (term_valid),
    .clear          (restart),
    .search_apply   (search_apply),
    .search_bin     (search_bin),
    .load           (loop_load),
    .omega_preload  (omega_preload),
    .rho_preload    (rho_preload),
    .theta_whole    (nco_theta),
    .omega_high     (omega_high),
    .rho            (rho)
  );

  assign nco_omega = omega_high[31:8];

  // Lock, offload and status
  lock_detector u_lock_detector (
    .clk           (clk),
    .rst           (rst),
    .clear         (restart),
    .word_advance  (word_advance),
    .good_count    (good_count),
    .sum_valid     (sum_valid),
    .lock_level    (lock_level),
    .close_request (loop_close_request),
    .lanes_mask    (lanes_mask),
    .locked        (locked),
    .lock_loss     (lock_loss)
  );

  offload u_offload (
    .clk         (clk),
    .rst         (rst),
    .clear       (restart),
    .enable      (offload_enable),
    .threshold   (offload_threshold),
    .interval    (offload_interval),
    .locked      (locked),
    .omega_whole (omega_high[31:8]),
    .stop        (loop_close_request),
    .tune_ready  (tune_ready_s),
    .step_ack    (step_ack),
    .step_req    (step_req),
    .step_up     (step_up),
    .step_count  (step_count),
    .step_busy   (step_busy)
  );

  loop_status u_loop_status (
    .clk           (clk),
    .rst           (rst),
    .omega_high    (omega_high),
    .rho           (rho),
    .locked        (locked),
    .lock_loss     (lock_loss),
    .step_count    (step_count),
    .step_busy     (step_busy),
    .close_request (loop_close_request),
    .reg_ready     (reg_ready_s),
    .status_ack    (loop_status_ack),
    .status_req    (loop_status_req),
    .status_data   (loop_status_data),
    .push_idle     (push_idle)
  );

  assign loop_idle = push_idle & ~step_busy;

endmodule
