// Laser port

module laser_port (
  input             clk,
  input             rst_tune_n,
  output reg [19:0] laser_offset,
  output reg        laser_strobe,
  output reg        tune_ready,

  // preload from the register port
  input             preload_req,
  input      [19:0] preload_data,
  output reg        preload_ack,

  // offload steps
  input             step_req,
  input             step_up,
  output reg        step_ack,

  input             reg_ready,
  input             samp_ready
);

  localparam [19:0] OFFSET_MAX = 20'h7FFFF;
  localparam [19:0] OFFSET_MIN = 20'h80000;

  // Reset and ready

  wire rst_n_sync;
  wire rst;

  sync_cell #(.STAGES(3)) u_sync_rst (
    .clk      (clk),
    .data_in  (rst_tune_n),
    .data_out (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  always @(posedge clk) begin
    tune_ready <= rst_n_sync;
  end

  // Synchronizers

  wire preload_req_s;
  wire step_req_s;
  wire reg_ready_s;
  wire samp_ready_s;

  sync_cell #(.STAGES(2)) u_sync_preload_req (
    .clk      (clk),
    .data_in  (preload_req),
    .data_out (preload_req_s)
  );

  sync_cell #(.STAGES(2)) u_sync_step_req (
    .clk      (clk),
    .data_in  (step_req),
    .data_out (step_req_s)
  );

  sync_cell #(.STAGES(2)) u_sync_reg_ready (
    .clk      (clk),
    .data_in  (reg_ready),
    .data_out (reg_ready_s)
  );

  sync_cell #(.STAGES(2)) u_sync_samp_ready (
    .clk      (clk),
    .data_in  (samp_ready),
    .data_out (samp_ready_s)
  );

  // Take each transfer once. A step that meets a preload waits one cycle,
  // so that it lands on the preloaded value.
  wire take_preload = !preload_ack && preload_req_s && reg_ready_s;
  wire take_step = !step_ack && step_req_s && samp_ready_s && !take_preload;

  // Step by 16 LSB and saturate
  wire [20:0] step_sum = {laser_offset[19], laser_offset} + (step_up ? 21'd16 : -21'd16);
  wire        step_overflow = step_sum[20] != step_sum[19];
  wire [19:0] stepped = step_overflow ? (step_up ? OFFSET_MAX : OFFSET_MIN) : step_sum[19:0];

  // Offset and strobe
  always @(posedge clk) begin
    if (rst) begin
      laser_offset <= 20'd0;
      laser_strobe <= 1'b0;
    end else begin
      laser_strobe <= take_preload || take_step;
      if (take_preload) begin
        laser_offset <= preload_data;
      end else if (take_step) begin
        laser_offset <= stepped;
      end
    end
  end

  // Acknowledges, dropped while the sender's domain is not ready
  always @(posedge clk) begin
    if (rst) begin
      preload_ack <= 1'b0;
      step_ack <= 1'b0;
    end else begin
      if (take_preload) begin
        preload_ack <= 1'b1;
      end else if (!preload_req_s || !reg_ready_s) begin
        preload_ack <= 1'b0;
      end
      if (take_step) begin
        step_ack <= 1'b1;
      end else if (!step_req_s || !samp_ready_s) begin
        step_ack <= 1'b0;
      end
    end
  end

endmodule
