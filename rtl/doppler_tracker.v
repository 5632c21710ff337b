// Doppler tracker

module doppler_tracker #(
  parameter BUTTERFLIES = 1
) (
  // sample clock and data
  input          clk_samp,
  input          rst_samp_n,
  input  [127:0] in_data,
  input          in_valid,
  output [159:0] out_data,
  output         out_valid,

  // register port
  input          clk_reg,
  input          rst_reg_n,
  input          reg_req,
  input          reg_write,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,
  output         reg_ack,

  // laser tuning
  input          clk_tune,
  input          rst_tune_n,
  output [19:0]  laser_offset,
  output         laser_strobe,

  // test
  input          scan_en,
  input          test_mode,
  input  [17:0]  scan_in,
  output [17:0]  scan_out
);

  wire         rst;
  wire         samp_ready;
  wire         reg_ready;
  wire         tune_ready;
  wire         test_enable;

  // gated region clocks
  wire         clk_lanes;
  wire         clk_search;
  wire         clk_loop;
  wire         enable_lanes;
  wire         enable_search;
  wire         enable_loop;

  // lanes to loop and search
  wire [23:0]  nco_theta;
  wire [23:0]  nco_omega;
  wire         word_advance;
  wire [159:0] y_data;
  wire         y_valid;
  wire [87:0]  lane_error;
  wire [7:0]   lane_good;
  wire         lane_error_valid;

  // search to loop
  wire         search_apply;
  wire [10:0]  search_bin;

  // configuration channel
  wire         cfg_req;
  wire [5:0]   cfg_addr;
  wire [31:0]  cfg_data;
  wire [7:0]   cfg_aux;
  wire         cfg_load;
  wire         cfg_ack;

  // drain and restart
  wire         lanes_mask;
  wire         lanes_clear;
  wire         lanes_busy;
  wire         search_abort;
  wire         search_clear;
  wire         search_idle;
  wire         twiddle_busy;
  wire         loop_close_request;
  wire         loop_clear;
  wire         loop_idle;

  // status pushes and laser transfers
  wire         search_status_req;
  wire [75:0]  search_status_data;
  wire         search_status_ack_raw;
  wire         search_status_ack;
  wire         loop_status_req;
  wire [81:0]  loop_status_data;
  wire         loop_status_ack_raw;
  wire         loop_status_ack;
  wire         step_req;
  wire         step_up;
  wire         step_ack_raw;
  wire         step_ack;
  wire         preload_req;
  wire [19:0]  preload_data;
  wire         preload_ack;
  wire         reg_ready_s;
  wire         tune_ready_s;

  // root gates
  assign test_enable = scan_en | test_mode;

  clock_gate u_gate_lanes (
    .clk         (clk_samp),
    .enable      (enable_lanes),
    .test_enable (test_enable),
    .gated_clk   (clk_lanes)
  );

  clock_gate u_gate_search (
    .clk         (clk_samp),
    .enable      (enable_search),
    .test_enable (test_enable),
    .gated_clk   (clk_search)
  );

  clock_gate u_gate_loop (
    .clk         (clk_samp),
    .enable      (enable_loop),
    .test_enable (test_enable),
    .gated_clk   (clk_loop)
  );

  // ungated leaf
  gate_control u_gate_control (
    .clk                   (clk_samp),
    .rst_samp_n            (rst_samp_n),
    .rst                   (rst),
    .samp_ready            (samp_ready),
    .enable_lanes          (enable_lanes),
    .enable_search         (enable_search),
    .enable_loop           (enable_loop),
    .cfg_req               (cfg_req),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data[2:0]),
    .cfg_load              (cfg_load),
    .cfg_ack               (cfg_ack),
    .lanes_mask            (lanes_mask),
    .lanes_clear           (lanes_clear),
    .lanes_busy            (lanes_busy),
    .search_abort          (search_abort),
    .search_clear          (search_clear),
    .search_idle           (search_idle),
    .twiddle_busy          (twiddle_busy),
    .loop_close_request    (loop_close_request),
    .loop_clear            (loop_clear),
    .loop_idle             (loop_idle),
    .search_status_ack_raw (search_status_ack_raw),
    .loop_status_ack_raw   (loop_status_ack_raw),
    .step_ack_raw          (step_ack_raw),
    .reg_ready_raw         (reg_ready),
    .tune_ready_raw        (tune_ready),
    .search_status_ack     (search_status_ack),
    .loop_status_ack       (loop_status_ack),
    .step_ack              (step_ack),
    .reg_ready_s           (reg_ready_s),
    .tune_ready_s          (tune_ready_s)
  );

  // lanes
  lane_region u_lanes (
    .clk              (clk_lanes),
    .rst              (rst),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .nco_theta        (nco_theta),
    .nco_omega        (nco_omega),
    .word_advance     (word_advance),
    .y_data           (y_data),
    .y_valid          (y_valid),
    .lane_error       (lane_error),
    .lane_good        (lane_good),
    .lane_error_valid (lane_error_valid),
    .lanes_mask       (lanes_mask),
    .lanes_clear      (lanes_clear),
    .lanes_busy       (lanes_busy)
  );

  // loop and offload
  loop_region u_loop (
    .clk                (clk_loop),
    .rst                (rst),
    .word_advance       (word_advance),
    .lane_error         (lane_error),
    .lane_good          (lane_good),
    .lane_error_valid   (lane_error_valid),
    .nco_theta          (nco_theta),
    .nco_omega          (nco_omega),
    .search_apply       (search_apply),
    .search_bin         (search_bin),
    .cfg_load           (cfg_load),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .loop_clear         (loop_clear),
    .loop_close_request (loop_close_request),
    .lanes_mask         (lanes_mask),
    .loop_idle          (loop_idle),
    .loop_status_req    (loop_status_req),
    .loop_status_data   (loop_status_data),
    .loop_status_ack    (loop_status_ack),
    .step_req           (step_req),
    .step_up            (step_up),
    .step_ack           (step_ack),
    .reg_ready_s        (reg_ready_s),
    .tune_ready_s       (tune_ready_s)
  );

  // capture and search
  search_region #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_search (
    .clk                (clk_search),
    .rst                (rst),
    .y_data             (y_data),
    .y_valid            (y_valid),
    .cfg_load           (cfg_load),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_aux            (cfg_aux),
    .twiddle_busy       (twiddle_busy),
    .search_abort       (search_abort),
    .search_clear       (search_clear),
    .search_idle        (search_idle),
    .search_apply       (search_apply),
    .search_bin         (search_bin),
    .search_status_req  (search_status_req),
    .search_status_data (search_status_data),
    .search_status_ack  (search_status_ack),
    .reg_ready_s        (reg_ready_s)
  );

  // register port
  reg_port u_reg_port (
    .clk                (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack),
    .reg_ready          (reg_ready),
    .cfg_req            (cfg_req),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_aux            (cfg_aux),
    .cfg_ack            (cfg_ack),
    .search_status_req  (search_status_req),
    .search_status_data (search_status_data),
    .search_status_ack  (search_status_ack_raw),
    .loop_status_req    (loop_status_req),
    .loop_status_data   (loop_status_data),
    .loop_status_ack    (loop_status_ack_raw),
    .preload_req        (preload_req),
    .preload_data       (preload_data),
    .preload_ack        (preload_ack),
    .samp_ready         (samp_ready),
    .tune_ready         (tune_ready)
  );

  // laser interface
  laser_port u_laser_port (
    .clk          (clk_tune),
    .rst_tune_n   (rst_tune_n),
    .laser_offset (laser_offset),
    .laser_strobe (laser_strobe),
    .tune_ready   (tune_ready),
    .preload_req  (preload_req),
    .preload_data (preload_data),
    .preload_ack  (preload_ack),
    .step_req     (step_req),
    .step_up      (step_up),
    .step_ack     (step_ack_raw),
    .reg_ready    (reg_ready),
    .samp_ready   (samp_ready)
  );

  // scan chains are stitched by the flow
  assign scan_out = 18'd0;

endmodule
