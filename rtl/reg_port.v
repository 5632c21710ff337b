// Register port

module reg_port (
  input             clk,
  input             rst_reg_n,
  input             reg_req,
  input             reg_write,
  input      [15:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,
  output reg        reg_ack,
  output reg        reg_ready,

  // configuration channel
  output reg        cfg_req,
  output reg [5:0]  cfg_addr,
  output reg [31:0] cfg_data,
  output reg [7:0]  cfg_aux,
  input             cfg_ack,

  // status pushes
  input             search_status_req,
  input      [75:0] search_status_data,
  output reg        search_status_ack,
  input             loop_status_req,
  input      [81:0] loop_status_data,
  output reg        loop_status_ack,

  // laser preload
  output reg        preload_req,
  output reg [19:0] preload_data,
  input             preload_ack,

  input             samp_ready,
  input             tune_ready
);

  localparam IDLE       = 3'd0;
  localparam CFG_LAUNCH = 3'd1;
  localparam CFG_WAIT   = 3'd2;
  localparam PRE_LAUNCH = 3'd3;
  localparam PRE_WAIT   = 3'd4;
  localparam DONE       = 3'd5;

  localparam LAST_REPLAY = 4'd10;

  // Reset and ready

  wire rst_n_sync;
  wire rst;

  sync_cell #(.STAGES(3)) u_sync_rst (
    .clk      (clk),
    .data_in  (rst_reg_n),
    .data_out (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  always @(posedge clk) begin
    reg_ready <= rst_n_sync;
  end

  // Synchronizers

  wire cfg_ack_s;
  wire preload_ack_s;
  wire search_status_req_s;
  wire loop_status_req_s;
  wire samp_ready_s;
  wire tune_ready_s;

  sync_cell #(.STAGES(2)) u_sync_cfg_ack (
    .clk      (clk),
    .data_in  (cfg_ack),
    .data_out (cfg_ack_s)
  );

  sync_cell #(.STAGES(2)) u_sync_preload_ack (
    .clk      (clk),
    .data_in  (preload_ack),
    .data_out (preload_ack_s)
  );

  sync_cell #(.STAGES(2)) u_sync_search_status_req (
    .clk      (clk),
    .data_in  (search_status_req),
    .data_out (search_status_req_s)
  );

  sync_cell #(.STAGES(2)) u_sync_loop_status_req (
    .clk      (clk),
    .data_in  (loop_status_req),
    .data_out (loop_status_req_s)
  );

  sync_cell #(.STAGES(2)) u_sync_samp_ready (
    .clk      (clk),
    .data_in  (samp_ready),
    .data_out (samp_ready_s)
  );

  sync_cell #(.STAGES(2)) u_sync_tune_ready (
    .clk      (clk),
    .data_in  (tune_ready),
    .data_out (tune_ready_s)
  );

  // Pin registers

  reg        req_q;
  reg        write_q;
  reg [15:0] addr_q;
  reg [31:0] wdata_q;

  always @(posedge clk) begin
    req_q <= reg_req;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Register file

  reg  [2:0]  gate_ctrl;
  reg  [17:0] loop_gains;
  reg  [31:0] omega_preload_lo;
  reg  [15:0] omega_preload_hi;
  reg  [31:0] rho_preload;
  reg  [9:0]  search_window;
  reg  [31:0] peak_threshold;
  reg  [13:0] lock_level;
  reg  [23:0] offload_threshold;
  reg  [23:0] offload_interval;
  reg         offload_enable;
  reg  [7:0]  twiddle_addr;
  reg  [19:0] laser_preload;

  wire [31:0] loop_gains_word = {8'd0, loop_gains[17], 2'd0, loop_gains[16:12], loop_gains[11], 2'd0, loop_gains[10:6], loop_gains[5], 2'd0, loop_gains[4:0]};

  // Status copies

  reg  [10:0] peak_bin;
  reg         peak_applied;
  reg         search_done;
  reg  [31:0] peak_magnitude;
  reg  [15:0] search_cycles;
  reg  [15:0] search_count;
  reg  [31:0] omega_status;
  reg  [31:0] rho_status;
  reg         locked;
  reg         lock_lost;
  reg  [15:0] offload_count;

  // Port state

  reg  [2:0]  state;
  reg         replay_pending;
  reg  [3:0]  replay_index;
  reg         replay_transfer;

  wire [31:0] status_word = {29'd0, replay_pending, tune_ready_s, samp_ready_s};

  // Address decode

  reg  [31:0] read_word;
  reg  [31:0] write_mask;
  reg         samp_register;
  reg         tune_register;

  always @* begin
    read_word = 32'd0;
    write_mask = 32'd0;
    samp_register = 1'b0;
    tune_register = 1'b0;
    case (addr_q)
      16'h0000: begin
        read_word = 32'h7D0C0001;
      end
      16'h0004: begin
        read_word = status_word;
      end
      16'h0008: begin
        read_word = {29'd0, gate_ctrl};
        write_mask = 32'h00000007;
        samp_register = 1'b1;
      end
      16'h000C: begin
        read_word = loop_gains_word;
        write_mask = 32'h009F9F9F;
        samp_register = 1'b1;
      end
      16'h0010: begin
        read_word = omega_preload_lo;
        write_mask = 32'hFFFFFFFF;
        samp_register = 1'b1;
      end
      16'h0014: begin
        read_word = {16'd0, omega_preload_hi};
        write_mask = 32'h0000FFFF;
        samp_register = 1'b1;
      end
      16'h0018: begin
        read_word = rho_preload;
        write_mask = 32'hFFFFFFFF;
        samp_register = 1'b1;
      end
      16'h001C: begin
        write_mask = 32'h00000001;
        samp_register = 1'b1;
      end
      16'h0020: begin
        read_word = {22'd0, search_window};
        write_mask = 32'h000003FF;
        samp_register = 1'b1;
      end
      16'h0024: begin
        read_word = peak_threshold;
        write_mask = 32'hFFFFFFFF;
        samp_register = 1'b1;
      end
      16'h0028: begin
        write_mask = 32'h00000001;
        samp_register = 1'b1;
      end
      16'h002C: begin
        read_word = {18'd0, lock_level};
        write_mask = 32'h00003FFF;
        samp_register = 1'b1;
      end
      16'h0030: begin
        read_word = {8'd0, offload_threshold};
        write_mask = 32'h00FFFFFF;
        samp_register = 1'b1;
      end
      16'h0034: begin
        read_word = {8'd0, offload_interval};
        write_mask = 32'h00FFFFFF;
        samp_register = 1'b1;
      end
      16'h0038: begin
        read_word = {31'd0, offload_enable};
        write_mask = 32'h00000001;
        samp_register = 1'b1;
      end
      16'h0040: begin
        read_word = {24'd0, twiddle_addr};
      end
      16'h0044: begin
        write_mask = 32'hFFFFFFFF;
        samp_register = 1'b1;
      end
      16'h0048: begin
        read_word = {12'd0, laser_preload};
        tune_register = 1'b1;
      end
      16'h0080: begin
        read_word = {search_done, 14'd0, peak_applied, 5'd0, peak_bin};
      end
      16'h0084: begin
        read_word = peak_magnitude;
      end
      16'h0088: begin
        read_word = {16'd0, search_cycles};
      end
      16'h008C: begin
        read_word = {16'd0, search_count};
      end
      16'h0090: begin
        read_word = omega_status;
      end
      16'h0094: begin
        read_word = rho_status;
      end
      16'h0098: begin
        read_word = {30'd0, lock_lost, locked};
      end
      16'h009C: begin
        read_word = {16'd0, offload_count};
      end
      default: begin
        read_word = 32'd0;
      end
    endcase
  end

  // Replay source, in the order of the register map's replay list

  reg  [5:0]  replay_addr;
  reg  [31:0] replay_word;

  always @* begin
    case (replay_index)
      4'd0: begin
        replay_addr = 6'h03;
        replay_word = loop_gains_word;
      end
      4'd1: begin
        replay_addr = 6'h04;
        replay_word = omega_preload_lo;
      end
      4'd2: begin
        replay_addr = 6'h05;
        replay_word = {16'd0, omega_preload_hi};
      end
      4'd3: begin
        replay_addr = 6'h06;
        replay_word = rho_preload;
      end
      4'd4: begin
        replay_addr = 6'h08;
        replay_word = {22'd0, search_window};
      end
      4'd5: begin
        replay_addr = 6'h09;
        replay_word = peak_threshold;
      end
      4'd6: begin
        replay_addr = 6'h0B;
        replay_word = {18'd0, lock_level};
      end
      4'd7: begin
        replay_addr = 6'h0C;
        replay_word = {8'd0, offload_threshold};
      end
      4'd8: begin
        replay_addr = 6'h0D;
        replay_word = {8'd0, offload_interval};
      end
      4'd9: begin
        replay_addr = 6'h0E;
        replay_word = {31'd0, offload_enable};
      end
      default: begin
        replay_addr = 6'h02;
        replay_word = {29'd0, gate_ctrl};
      end
    endcase
  end

  // Access decisions. The replay goes ahead of every access. While
  // clk_samp is not ready, only accesses to clk_samp registers wait.
  wire replay_run    = replay_pending && samp_ready_s;
  wire access        = state == IDLE && !rst && req_q && !replay_run;
  wire start_replay  = state == IDLE && !rst && replay_run && !cfg_ack_s;
  wire start_config  = access && write_q && samp_register && samp_ready_s && !cfg_ack_s;
  wire start_preload = access && write_q && tune_register && tune_ready_s && !preload_ack_s;
  wire serve_read    = access && !write_q && (!samp_register || samp_ready_s);
  wire serve_write   = access && write_q && !samp_register && !tune_register;
  wire [31:0] write_word = wdata_q & write_mask;

  // Load held data only while the request and its acknowledge are low
  always @(posedge clk) begin
    if (start_replay) begin
      cfg_addr <= replay_addr;
      cfg_data <= replay_word;
    end else if (start_config) begin
      cfg_addr <= addr_q[7:2];
      cfg_data <= write_word;
      cfg_aux <= twiddle_addr;
    end
    if (start_preload) begin
      preload_data <= wdata_q[19:0];
    end
  end

  // Hold read data while the acknowledge is high
  always @(posedge clk) begin
    if (serve_read) begin
      reg_rdata <= read_word;
    end else if (!reg_ack) begin
      reg_rdata <= 32'd0;
    end
  end

  // Register writes
  always @(posedge clk) begin
    if (rst) begin
      gate_ctrl <= 3'd0;
      loop_gains <= 18'd0;
      omega_preload_lo <= 32'd0;
      omega_preload_hi <= 16'd0;
      rho_preload <= 32'd0;
      search_window <= 10'd512;
      peak_threshold <= 32'd0;
      lock_level <= 14'd6144;
      offload_threshold <= 24'd1887437;
      offload_interval <= 24'd1720320;
      offload_enable <= 1'b0;
      twiddle_addr <= 8'd0;
      laser_preload <= 20'd0;
    end else begin
      if (start_config) begin
        case (addr_q[7:0])
          8'h08: gate_ctrl <= write_word[2:0];
          8'h0C: loop_gains <= {write_word[23], write_word[20:16], write_word[15], write_word[12:8], write_word[7], write_word[4:0]};
          8'h10: omega_preload_lo <= write_word;
          8'h14: omega_preload_hi <= write_word[15:0];
          8'h18: rho_preload <= write_word;
          8'h20: search_window <= write_word[9:0];
          8'h24: peak_threshold <= write_word;
          8'h2C: lock_level <= write_word[13:0];
          8'h30: offload_threshold <= write_word[23:0];
          8'h34: offload_interval <= write_word[23:0];
          8'h38: offload_enable <= write_word[0];
          default: begin
          end
        endcase
      end
      if (serve_write && addr_q == 16'h0040) begin
        twiddle_addr <= wdata_q[7:0];
      end
      if (state == CFG_WAIT && cfg_ack_s && samp_ready_s && !replay_transfer && cfg_addr == 6'h11) begin
        twiddle_addr <= twiddle_addr + 8'd1;
      end
      if (start_preload) begin
        laser_preload <= wdata_q[19:0];
      end
    end
  end

  // Access and transfer sequence
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      cfg_req <= 1'b0;
      preload_req <= 1'b0;
      replay_pending <= 1'b1;
      replay_index <= 4'd0;
      replay_transfer <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_replay) begin
            replay_transfer <= 1'b1;
            state <= CFG_LAUNCH;
          end else if (start_config) begin
            replay_transfer <= 1'b0;
            state <= CFG_LAUNCH;
          end else if (start_preload) begin
            state <= PRE_LAUNCH;
          end else if (serve_read || serve_write) begin
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end

        CFG_LAUNCH: begin
          cfg_req <= samp_ready_s;
          state <= samp_ready_s ? CFG_WAIT : IDLE;
        end

        CFG_WAIT: begin
          if (!samp_ready_s) begin
            cfg_req <= 1'b0;
            state <= IDLE;
          end else if (cfg_ack_s) begin
            cfg_req <= 1'b0;
            if (replay_transfer) begin
              replay_pending <= replay_index != LAST_REPLAY;
              replay_index <= replay_index == LAST_REPLAY ? 4'd0 : replay_index + 4'd1;
              state <= IDLE;
            end else begin
              reg_ack <= 1'b1;
              state <= DONE;
            end
          end
        end

        PRE_LAUNCH: begin
          preload_req <= tune_ready_s;
          state <= tune_ready_s ? PRE_WAIT : IDLE;
        end

        PRE_WAIT: begin
          if (!tune_ready_s) begin
            preload_req <= 1'b0;
            state <= IDLE;
          end else if (preload_ack_s) begin
            preload_req <= 1'b0;
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Replay everything again after every clk_samp reset
      if (!samp_ready_s) begin
        replay_pending <= 1'b1;
        replay_index <= 4'd0;
      end
    end
  end

  // Take each status word on one edge
  wire take_search = !rst && !search_status_ack && search_status_req_s && samp_ready_s;
  wire take_loop = !rst && !loop_status_ack && loop_status_req_s && samp_ready_s;

  always @(posedge clk) begin
    if (rst) begin
      search_status_ack <= 1'b0;
      loop_status_ack <= 1'b0;
    end else begin
      if (take_search) begin
        search_status_ack <= 1'b1;
      end else if (!search_status_req_s || !samp_ready_s) begin
        search_status_ack <= 1'b0;
      end
      if (take_loop) begin
        loop_status_ack <= 1'b1;
      end else if (!loop_status_req_s || !samp_ready_s) begin
        loop_status_ack <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      peak_bin <= 11'd0;
      peak_applied <= 1'b0;
      search_done <= 1'b0;
      peak_magnitude <= 32'd0;
      search_cycles <= 16'd0;
      search_count <= 16'd0;
      omega_status <= 32'd0;
      rho_status <= 32'd0;
      locked <= 1'b0;
      offload_count <= 16'd0;
    end else begin
      if (take_search) begin
        peak_bin <= search_status_data[10:0];
        peak_applied <= search_status_data[11];
        search_done <= 1'b1;
        peak_magnitude <= search_status_data[43:12];
        search_cycles <= search_status_data[59:44];
        search_count <= search_status_data[75:60];
      end
      if (take_loop) begin
        omega_status <= loop_status_data[31:0];
        rho_status <= loop_status_data[63:32];
        locked <= loop_status_data[64];
        offload_count <= loop_status_data[80:65];
      end
    end
  end

  // Sticky loss of lock: set by a push that carries a loss, cleared by a
  // write of 1 to bit 1 of LOOP_STATUS. A push and a clear on one edge
  // leave it set. A push taken while the replay runs sets nothing, because
  // its loss comes from the configuration that the replay is restoring.
  wire clear_lock_lost = serve_write && addr_q == 16'h0098 && wdata_q[1];

  always @(posedge clk) begin
    if (rst) begin
      lock_lost <= 1'b0;
    end else if (take_loop && loop_status_data[81] && !replay_pending) begin
      lock_lost <= 1'b1;
    end else if (clear_lock_lost) begin
      lock_lost <= 1'b0;
    end
  end

endmodule
