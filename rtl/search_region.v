// Search region

module search_region #(
  parameter BUTTERFLIES = 1
) (
  input          clk,
  input          rst,

  // derotated samples
  input  [159:0] y_data,
  input          y_valid,

  // configuration
  input          cfg_load,
  input  [5:0]   cfg_addr,
  input  [31:0]  cfg_data,
  input  [7:0]   cfg_aux,
  output         twiddle_busy,

  // gating
  input          search_abort,
  input          search_clear,
  output reg     search_idle,

  // frequency correction
  output         search_apply,
  output [10:0]  search_bin,

  // status
  output         search_status_req,
  output [75:0]  search_status_data,
  input          search_status_ack,
  input          reg_ready_s
);

  localparam LANES = 2 * BUTTERFLIES;

  // An abort or an opening clears the capture, transform and peak control.
  // A push in progress finishes after an abort, and only an opening clears it.
  wire control_reset = rst || search_clear || search_abort;

  wire start = cfg_load && cfg_addr == 6'h0A && cfg_data[0];

  // Capture
  wire                    block_ready;
  wire                    block_take;
  wire                    block_release;
  wire                    load_read;
  wire [8:0]              load_group;
  wire [16*LANES-1:0]     load_samples;
  wire                    capture_busy;

  capture_buffer #(.BUTTERFLIES(BUTTERFLIES)) u_capture (
    .clk           (clk),
    .rst           (control_reset),
    .y_data        (y_data),
    .y_valid       (y_valid),
    .start         (start),
    .block_ready   (block_ready),
    .block_take    (block_take),
    .block_release (block_release),
    .load_read     (load_read),
    .load_group    (load_group),
    .load_samples  (load_samples),
    .busy          (capture_busy)
  );

  // Sequencer
  wire                   twiddle_read;
  wire [7:0]             twiddle_address;
  wire                   pair_second;
  wire                   read_valid;
  wire [1:0]             read_x_bank;
  wire [6:0]             read_x_address;
  wire [1:0]             read_y_bank;
  wire [6:0]             read_y_address;
  wire                   read_y_used;
  wire [1:0]             select_x_bank;
  wire [1:0]             select_y_bank;
  wire                   select_half;
  wire                   select_whole;
  wire [BUTTERFLIES-1:0] rotate;
  wire                   write_valid;
  wire                   write_load;
  wire [1:0]             write_x_bank;
  wire [6:0]             write_x_address;
  wire [1:0]             write_y_bank;
  wire [6:0]             write_y_address;
  wire                   write_y_used;
  wire                   write_half;
  wire                   write_whole;
  wire                   magnitude;
  wire                   magnitude_ahead;
  wire                   magnitude_arrive;
  wire                   peak_done;
  wire                   control_busy;

  fft_control #(.BUTTERFLIES(BUTTERFLIES)) u_control (
    .clk              (clk),
    .rst              (control_reset),
    .block_ready      (block_ready),
    .block_take       (block_take),
    .block_release    (block_release),
    .load_read        (load_read),
    .load_group       (load_group),
    .twiddle_read     (twiddle_read),
    .twiddle_address  (twiddle_address),
    .pair_second      (pair_second),
    .twiddle_busy     (twiddle_busy),
    .read_valid       (read_valid),
    .read_x_bank      (read_x_bank),
    .read_x_address   (read_x_address),
    .read_y_bank      (read_y_bank),
    .read_y_address   (read_y_address),
    .read_y_used      (read_y_used),
    .select_x_bank    (select_x_bank),
    .select_y_bank    (select_y_bank),
    .select_half      (select_half),
    .select_whole     (select_whole),
    .rotate           (rotate),
    .write_valid      (write_valid),
    .write_load       (write_load),
    .write_x_bank     (write_x_bank),
    .write_x_address  (write_x_address),
    .write_y_bank     (write_y_bank),
    .write_y_address  (write_y_address),
    .write_y_used     (write_y_used),
    .write_half       (write_half),
    .write_whole      (write_whole),
    .magnitude        (magnitude),
    .magnitude_ahead  (magnitude_ahead),
    .magnitude_arrive (magnitude_arrive),
    .peak_done        (peak_done),
    .busy             (control_busy)
  );

  // Twiddles
  wire [32*BUTTERFLIES-1:0] twiddles;
  wire                      twiddle_write;

  twiddle_store #(.BUTTERFLIES(BUTTERFLIES)) u_twiddles (
    .clk          (clk),
    .rst          (rst),
    .cfg_load     (cfg_load),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_aux      (cfg_aux),
    .read         (twiddle_read),
    .read_address (twiddle_address),
    .pair_second  (pair_second),
    .twiddles     (twiddles),
    .busy         (twiddle_write)
  );

  // Banks
  wire [32*BUTTERFLIES-1:0] points_a;
  wire [32*BUTTERFLIES-1:0] points_b;
  wire [32*BUTTERFLIES-1:0] uppers;
  wire [32*BUTTERFLIES-1:0] lowers;
  wire [32*LANES-1:0]       powers;

  transform_store #(.BUTTERFLIES(BUTTERFLIES)) u_banks (
    .clk             (clk),
    .rst             (control_reset),
    .read_valid      (read_valid),
    .read_x_bank     (read_x_bank),
    .read_x_address  (read_x_address),
    .read_y_bank     (read_y_bank),
    .read_y_address  (read_y_address),
    .read_y_used     (read_y_used),
    .select_x_bank   (select_x_bank),
    .select_y_bank   (select_y_bank),
    .select_half     (select_half),
    .select_whole    (select_whole),
    .points_a        (points_a),
    .points_b        (points_b),
    .write_valid     (write_valid),
    .write_load      (write_load),
    .write_x_bank    (write_x_bank),
    .write_x_address (write_x_address),
    .write_y_bank    (write_y_bank),
    .write_y_address (write_y_address),
    .write_y_used    (write_y_used),
    .write_half      (write_half),
    .write_whole     (write_whole),
    .uppers          (uppers),
    .lowers          (lowers),
    .powers          (powers)
  );

  // Butterflies
  genvar unit;
  generate
    for (unit = 0; unit < BUTTERFLIES; unit = unit + 1) begin : butterflies
      butterfly u_butterfly (
        .clk     (clk),
        .point_a (points_a[32*unit +: 32]),
        .point_b (points_b[32*unit +: 32]),
        .twiddle (twiddles[32*unit +: 32]),
        .rotate  (rotate[unit]),
        .upper   (uppers[32*unit +: 32]),
        .lower   (lowers[32*unit +: 32])
      );
    end
  endgenerate

  // Fourth power, and squares of the final pass
  // Lane 2u takes butterfly u's upper output and lane 2u+1 its lower output,
  // which are points 2u and 2u+1 of the step.
  generate
    for (unit = 0; unit < LANES; unit = unit + 1) begin : powers_lane
      wire [31:0] point = unit % 2 == 0 ? uppers[32*(unit/2) +: 32] : lowers[32*(unit/2) +: 32];

      fourth_power u_power (
        .clk       (clk),
        .sample    (load_samples[16*unit +: 16]),
        .magnitude (magnitude),
        .point     (point),
        .result    (powers[32*unit +: 32])
      );
    end
  endgenerate

  // Peak
  wire        peak_busy;
  wire [10:0] peak_bin;
  wire        peak_applied;
  wire [31:0] peak_magnitude;

  peak_picker #(.BUTTERFLIES(BUTTERFLIES)) u_peak (
    .clk            (clk),
    .rst            (control_reset),
    .cfg_load       (cfg_load),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .ahead          (magnitude_ahead),
    .arrive         (magnitude_arrive),
    .magnitudes     (powers),
    .done           (peak_done),
    .apply          (search_apply),
    .peak_bin       (peak_bin),
    .peak_applied   (peak_applied),
    .peak_magnitude (peak_magnitude),
    .busy           (peak_busy)
  );

  assign search_bin = peak_bin;

  // Status
  wire status_busy;

  search_status u_status (
    .clk            (clk),
    .rst            (rst),
    .clear          (search_clear),
    .search_start   (block_take),
    .search_done    (peak_done),
    .peak_bin       (peak_bin),
    .peak_applied   (peak_applied),
    .peak_magnitude (peak_magnitude),
    .status_ack     (search_status_ack),
    .reg_ready      (reg_ready_s),
    .status_req     (search_status_req),
    .status_data    (search_status_data),
    .busy           (status_busy)
  );

  // Idle once nothing is captured, transformed, written or pushed
  always @(posedge clk) begin
    if (rst) begin
      search_idle <= 1'b1;
    end else begin
      search_idle <= !(capture_busy || control_busy || peak_busy || twiddle_write || status_busy);
    end
  end

endmodule
