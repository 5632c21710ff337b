// Root gate control

module gate_control (
  input            clk,
  input            rst_samp_n,
  output           rst,
  output reg       samp_ready,

  // root gate enables
  output           enable_lanes,
  output           enable_search,
  output           enable_loop,

  // configuration channel
  input            cfg_req,
  input      [5:0] cfg_addr,
  input      [2:0] cfg_data,
  output reg       cfg_load,
  output reg       cfg_ack,

  // drain and restart
  output           lanes_mask,
  output           lanes_clear,
  input            lanes_busy,
  output           search_abort,
  output           search_clear,
  input            search_idle,
  input            twiddle_busy,
  output           loop_close_request,
  output           loop_clear,
  input            loop_idle,

  // crossings into clk_samp
  input            search_status_ack_raw,
  input            loop_status_ack_raw,
  input            step_ack_raw,
  input            reg_ready_raw,
  input            tune_ready_raw,
  output           search_status_ack,
  output           loop_status_ack,
  output           step_ack,
  output           reg_ready_s,
  output           tune_ready_s
);

  localparam LANES  = 0;
  localparam SEARCH = 1;
  localparam LOOP   = 2;

  localparam IDLE   = 3'd0;
  localparam GATE   = 3'd1;
  localparam LOAD   = 3'd2;
  localparam PULSE  = 3'd3;
  localparam WINDOW = 3'd4;
  localparam ACK    = 3'd5;

  // Reset and ready

  wire rst_n_sync;

  sync_cell #(.STAGES(3)) u_sync_rst (
    .clk      (clk),
    .data_in  (rst_samp_n),
    .data_out (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  always @(posedge clk) begin
    samp_ready <= rst_n_sync;
  end

  // Synchronizers

  wire cfg_req_s;

  sync_cell #(.STAGES(2)) u_sync_cfg_req (
    .clk      (clk),
    .data_in  (cfg_req),
    .data_out (cfg_req_s)
  );

  sync_cell #(.STAGES(2)) u_sync_search_status_ack (
    .clk      (clk),
    .data_in  (search_status_ack_raw),
    .data_out (search_status_ack)
  );

  sync_cell #(.STAGES(2)) u_sync_loop_status_ack (
    .clk      (clk),
    .data_in  (loop_status_ack_raw),
    .data_out (loop_status_ack)
  );

  sync_cell #(.STAGES(2)) u_sync_step_ack (
    .clk      (clk),
    .data_in  (step_ack_raw),
    .data_out (step_ack)
  );

  sync_cell #(.STAGES(2)) u_sync_reg_ready (
    .clk      (clk),
    .data_in  (reg_ready_raw),
    .data_out (reg_ready_s)
  );

  sync_cell #(.STAGES(2)) u_sync_tune_ready (
    .clk      (clk),
    .data_in  (tune_ready_raw),
    .data_out (tune_ready_s)
  );

  // Region state

  reg  [2:0] wanted;
  reg  [2:0] enable;
  reg  [2:0] hold;
  reg  [2:0] clear;
  reg  [2:0] draining;
  reg  [5:0] settle;
  reg  [2:0] window_start;
  reg  [2:0] window_end;
  wire [2:0] idle;
  wire [2:0] region_open;
  wire [2:0] region_closed;
  wire [2:0] settled;
  wire [2:0] in_wanted_state;
  integer    region;

  assign idle = {loop_idle, search_idle, !lanes_busy};
  assign region_open = enable & ~hold;
  assign region_closed = ~enable;
  assign in_wanted_state = (wanted & region_open) | (~wanted & region_closed);

  assign settled[LANES] = settle[1:0] == 2'd3;
  assign settled[SEARCH] = settle[3:2] == 2'd3;
  assign settled[LOOP] = settle[5:4] == 2'd3;

  assign enable_lanes = enable[LANES];
  assign enable_search = enable[SEARCH];
  assign enable_loop = enable[LOOP];
  assign lanes_mask = hold[LANES];
  assign search_abort = hold[SEARCH];
  assign loop_close_request = hold[LOOP];
  assign lanes_clear = clear[LANES];
  assign search_clear = clear[SEARCH];
  assign loop_clear = clear[LOOP];

  // Open at once with a clear pulse, close after the drain. The clear
  // rises with the enable, so the first edge through the gate sees it.
  // A load window is an opening too and gets the same pulse.
  always @(posedge clk) begin
    for (region = 0; region < 3; region = region + 1) begin
      clear[region] <= 1'b0;
      if (rst) begin
        enable[region] <= 1'b1;
        hold[region] <= 1'b0;
        draining[region] <= 1'b0;
      end else if (region_open[region] && !wanted[region]) begin
        hold[region] <= 1'b1;
        draining[region] <= 1'b1;
      end else if (draining[region] && settled[region] && idle[region]) begin
        enable[region] <= 1'b0;
        draining[region] <= 1'b0;
      end else if (region_closed[region] && wanted[region]) begin
        enable[region] <= 1'b1;
        hold[region] <= 1'b0;
        clear[region] <= 1'b1;
      end else if (window_start[region]) begin
        enable[region] <= 1'b1;
        clear[region] <= 1'b1;
      end else if (window_end[region]) begin
        enable[region] <= 1'b0;
      end
    end
  end

  // Ignore busy and idle for three edges after the hold rises, so that a
  // region that registers the request and its idle flag is seen correctly.
  always @(posedge clk) begin
    for (region = 0; region < 3; region = region + 1) begin
      if (rst || !draining[region]) begin
        settle[2*region +: 2] <= 2'd0;
      end else if (!settled[region]) begin
        settle[2*region +: 2] <= settle[2*region +: 2] + 2'd1;
      end
    end
  end

  // Configuration decode

  wire address_gate    = cfg_addr == 6'h02;
  wire address_start   = cfg_addr == 6'h0A;
  wire address_twiddle = cfg_addr == 6'h11;
  wire address_loop    = (cfg_addr >= 6'h03 && cfg_addr <= 6'h07) || (cfg_addr >= 6'h0B && cfg_addr <= 6'h0E);
  wire address_search  = cfg_addr == 6'h08 || cfg_addr == 6'h09 || address_start || address_twiddle;

  reg  [2:0] state;
  reg        target_loop;
  reg        target_twiddle;
  reg  [1:0] window_count;

  wire accept = state == IDLE && cfg_req_s && reg_ready_s;
  wire peer_gone = !cfg_req_s || !reg_ready_s;
  wire target_open = target_loop ? region_open[LOOP] : region_open[SEARCH];
  wire target_closed = target_loop ? region_closed[LOOP] : region_closed[SEARCH];
  wire load_now = target_open && !(target_twiddle && twiddle_busy);

  // Open a closed region for four edges around its load
  always @* begin
    window_start = 3'b000;
    window_end = 3'b000;
    if (state == LOAD && !peer_gone && target_closed) begin
      window_start[LOOP] = target_loop;
      window_start[SEARCH] = !target_loop;
    end
    if (state == WINDOW && window_count == 2'd3) begin
      window_end[LOOP] = target_loop;
      window_end[SEARCH] = !target_loop;
    end
  end

  // Configuration sequence
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wanted <= 3'b111;
      cfg_load <= 1'b0;
      cfg_ack <= 1'b0;
      window_count <= 2'd0;
    end else begin
      cfg_load <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            target_loop <= address_loop;
            target_twiddle <= address_twiddle;
            if (address_gate) begin
              wanted <= cfg_data;
              state <= GATE;
            end else if (address_start && !region_open[SEARCH]) begin
              cfg_ack <= 1'b1;
              state <= ACK;
            end else if (address_loop || address_search) begin
              state <= LOAD;
            end else begin
              cfg_ack <= 1'b1;
              state <= ACK;
            end
          end
        end

        GATE: begin
          if (peer_gone) begin
            state <= IDLE;
          end else if (in_wanted_state == 3'b111) begin
            cfg_ack <= 1'b1;
            state <= ACK;
          end
        end

        LOAD: begin
          if (peer_gone) begin
            state <= IDLE;
          end else if (load_now) begin
            cfg_load <= 1'b1;
            state <= PULSE;
          end else if (target_closed) begin
            window_count <= 2'd0;
            state <= WINDOW;
          end
        end

        PULSE: begin
          cfg_ack <= !peer_gone;
          state <= peer_gone ? IDLE : ACK;
        end

        WINDOW: begin
          cfg_load <= window_count == 2'd0;
          window_count <= window_count + 2'd1;
          if (window_count == 2'd3) begin
            cfg_ack <= !peer_gone;
            state <= peer_gone ? IDLE : ACK;
          end
        end

        ACK: begin
          if (peer_gone) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
