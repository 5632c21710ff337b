// Transform sequencer

module fft_control #(
  parameter BUTTERFLIES = 1
) (
  input                          clk,
  input                          rst,

  // capture blocks
  input                          block_ready,
  output                         block_take,
  output                         block_release,
  output                         load_read,
  output     [8:0]               load_group,

  // twiddle store
  output                         twiddle_read,
  output     [7:0]               twiddle_address,
  output reg                     pair_second,
  output reg                     twiddle_busy,

  // bank reads
  output                         read_valid,
  output     [1:0]               read_x_bank,
  output     [6:0]               read_x_address,
  output     [1:0]               read_y_bank,
  output     [6:0]               read_y_address,
  output                         read_y_used,

  // butterfly operands
  output reg [1:0]               select_x_bank,
  output reg [1:0]               select_y_bank,
  output reg                     select_half,
  output reg                     select_whole,
  output reg [BUTTERFLIES-1:0]   rotate,

  // bank writes
  output reg                     write_valid,
  output reg                     write_load,
  output reg [1:0]               write_x_bank,
  output reg [6:0]               write_x_address,
  output reg [1:0]               write_y_bank,
  output reg [6:0]               write_y_address,
  output reg                     write_y_used,
  output reg                     write_half,
  output reg                     write_whole,

  // magnitudes
  output reg                     magnitude,
  output                         magnitude_ahead,
  output                         magnitude_arrive,
  input                          peak_done,

  output                         busy
);

  localparam [8:0] LAST_GROUP = BUTTERFLIES == 1 ? 9'd511 : 9'd255;
  localparam [8:0] LAST_STEP = BUTTERFLIES == 1 ? 9'd511 : 9'd255;

  localparam IDLE  = 3'd0;
  localparam LOAD  = 3'd1;
  localparam GAP   = 3'd2;
  localparam PASS  = 3'd3;
  localparam DRAIN = 3'd4;

  // Sequence
  // The gap cycle after the load keeps the last load writes, which take two
  // cycles longer than a butterfly, off the bank write ports of pass 0, and
  // lets a late TWIDDLE_DATA load through before the first twiddle read.
  reg [2:0] state;
  reg [3:0] pass;
  reg [8:0] step;

  wire last_step = step == LAST_STEP;

  assign block_take = state == IDLE && block_ready;
  assign block_release = state == DRAIN && peak_done;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass <= 4'd0;
      step <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (block_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          step <= step + 9'd1;
          if (step == LAST_GROUP) begin
            state <= GAP;
            step <= 9'd0;
          end
        end
        GAP: begin
          state <= PASS;
        end
        PASS: begin
          step <= last_step ? 9'd0 : step + 9'd1;
          if (last_step) begin
            pass <= pass + 4'd1;
            if (pass == 4'd9) begin
              state <= DRAIN;
              pass <= 4'd0;
            end
          end
        end
        DRAIN: begin
          if (peak_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign load_read = state == LOAD;
  assign load_group = step;

  // Raise twiddle_busy as the load phase ends and hold it until the last
  // twiddle read. A TWIDDLE_DATA load that the gate controller released in the
  // last load cycle reaches the store in the gap, ahead of the first read.
  reg issue_valid;

  always @(posedge clk) begin
    if (rst) begin
      twiddle_busy <= 1'b0;
    end else begin
      twiddle_busy <= (state == LOAD && step == LAST_GROUP) || state == GAP ||
                      state == PASS || issue_valid;
    end
  end

  // Issue stage, one cycle behind the sequence
  reg [3:0] issue_pass;
  reg [8:0] issue_step;

  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= state == PASS;
    end
  end

  always @(posedge clk) begin
    issue_pass <= pass;
    issue_step <= step;
  end

  wire [7:0] issue_twiddle;

  point_layout #(.BUTTERFLIES(BUTTERFLIES)) u_read_layout (
    .pass            (issue_pass),
    .step            (issue_step),
    .x_bank          (read_x_bank),
    .x_address       (read_x_address),
    .y_bank          (read_y_bank),
    .y_address       (read_y_address),
    .y_used          (read_y_used),
    .half            (),
    .whole           (),
    .twiddle_address (issue_twiddle),
    .rotate          ()
  );

  assign read_valid = issue_valid;

  // Read twiddles at the bank reads, or a cycle ahead with two butterflies
  // so that both words of a step pair have arrived by its first step.
  generate
    if (BUTTERFLIES == 1) begin : twiddle_at_issue
      assign twiddle_read = issue_valid;
      assign twiddle_address = issue_twiddle;
    end else begin : twiddle_ahead
      wire [7:0] sequence_twiddle;

      point_layout #(.BUTTERFLIES(BUTTERFLIES)) u_twiddle_layout (
        .pass            (pass),
        .step            (step),
        .x_bank          (),
        .x_address       (),
        .y_bank          (),
        .y_address       (),
        .y_used          (),
        .half            (),
        .whole           (),
        .twiddle_address (sequence_twiddle),
        .rotate          ()
      );

      assign twiddle_read = state == PASS;
      assign twiddle_address = sequence_twiddle;
    end
  endgenerate

  // Pass pipeline valid bits, indexed by cycles after the sequence
  // 2 bank read, 3 macro, 4 read register, 5 to 7 butterfly stages
  reg [7:2] pass_valid;

  always @(posedge clk) begin
    if (rst) begin
      pass_valid <= 6'd0;
    end else begin
      pass_valid <= {pass_valid[6:2], issue_valid};
    end
  end

  // Track the step a cycle ahead of the operand select and of the write, and
  // register the layout there. Both see an unbroken run of steps.
  reg [3:0] select_pass;
  reg [8:0] select_step;
  reg [3:0] write_pass;
  reg [8:0] write_step;

  always @(posedge clk) begin
    if (rst || block_take) begin
      select_pass <= 4'd0;
      select_step <= 9'd0;
      write_pass <= 4'd0;
      write_step <= 9'd0;
    end else begin
      if (pass_valid[3]) begin
        select_step <= select_step == LAST_STEP ? 9'd0 : select_step + 9'd1;
        if (select_step == LAST_STEP) begin
          select_pass <= select_pass + 4'd1;
        end
      end
      if (pass_valid[6]) begin
        write_step <= write_step == LAST_STEP ? 9'd0 : write_step + 9'd1;
        if (write_step == LAST_STEP) begin
          write_pass <= write_pass + 4'd1;
        end
      end
    end
  end

  wire [1:0]             next_select_x_bank;
  wire [1:0]             next_select_y_bank;
  wire                   next_select_half;
  wire                   next_select_whole;
  wire [BUTTERFLIES-1:0] next_rotate;

  point_layout #(.BUTTERFLIES(BUTTERFLIES)) u_select_layout (
    .pass            (select_pass),
    .step            (select_step),
    .x_bank          (next_select_x_bank),
    .x_address       (),
    .y_bank          (next_select_y_bank),
    .y_address       (),
    .y_used          (),
    .half            (next_select_half),
    .whole           (next_select_whole),
    .twiddle_address (),
    .rotate          (next_rotate)
  );

  always @(posedge clk) begin
    select_x_bank <= next_select_x_bank;
    select_y_bank <= next_select_y_bank;
    select_half <= next_select_half;
    select_whole <= next_select_whole;
    rotate <= next_rotate;
    pair_second <= select_step[0];
  end

  // Load pipeline valid bits, indexed by cycles after the sequence
  // 1 capture read, 2 macro, 3 read register, 4 samples, 5 to 8 fourth power
  reg [8:1] load_valid;
  reg [8:0] load_write_group;

  always @(posedge clk) begin
    if (rst) begin
      load_valid <= 8'd0;
    end else begin
      load_valid <= {load_valid[7:1], state == LOAD};
    end
  end

  always @(posedge clk) begin
    if (rst || block_take) begin
      load_write_group <= 9'd0;
    end else if (load_valid[7]) begin
      load_write_group <= load_write_group + 9'd1;
    end
  end

  // Write the fourth powers like final-pass points, two or four to a step
  wire                   load_next = load_valid[7];
  wire [1:0]             next_write_x_bank;
  wire [6:0]             next_write_x_address;
  wire [1:0]             next_write_y_bank;
  wire [6:0]             next_write_y_address;
  wire                   next_write_y_used;
  wire                   next_write_half;
  wire                   next_write_whole;

  point_layout #(.BUTTERFLIES(BUTTERFLIES)) u_write_layout (
    .pass            (load_next ? 4'd9 : write_pass),
    .step            (load_next ? load_write_group : write_step),
    .x_bank          (next_write_x_bank),
    .x_address       (next_write_x_address),
    .y_bank          (next_write_y_bank),
    .y_address       (next_write_y_address),
    .y_used          (next_write_y_used),
    .half            (next_write_half),
    .whole           (next_write_whole),
    .twiddle_address (),
    .rotate          ()
  );

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      magnitude <= 1'b0;
    end else begin
      write_valid <= load_next || pass_valid[6];
      magnitude <= pass_valid[6] && write_pass == 4'd9;
    end
  end

  always @(posedge clk) begin
    write_load <= load_next;
    write_x_bank <= next_write_x_bank;
    write_x_address <= next_write_x_address;
    write_y_bank <= next_write_y_bank;
    write_y_address <= next_write_y_address;
    write_y_used <= next_write_y_used;
    write_half <= next_write_half;
    write_whole <= next_write_whole;
  end

  // Final-pass outputs go through the fourth-power units as squares
  reg [10:8] magnitude_valid;

  always @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 3'd0;
    end else begin
      magnitude_valid <= {magnitude_valid[9:8], magnitude};
    end
  end

  assign magnitude_ahead = magnitude_valid[9];
  assign magnitude_arrive = magnitude_valid[10];

  assign busy = state != IDLE || issue_valid || |pass_valid || |load_valid || |magnitude_valid;

endmodule
