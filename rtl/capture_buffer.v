// Capture buffer

module capture_buffer #(
  parameter BUTTERFLIES = 1
) (
  input                           clk,
  input                           rst,
  input      [159:0]              y_data,
  input                           y_valid,
  input                           start,
  output                          block_ready,
  input                           block_take,
  input                           block_release,
  input                           load_read,
  input      [8:0]                load_group,
  output reg [32*BUTTERFLIES-1:0] load_samples,
  output                          busy
);

  localparam FREE      = 2'd0;
  localparam CAPTURE   = 2'd1;
  localparam FULL      = 2'd2;
  localparam TRANSFORM = 2'd3;

  // Round each 10-bit component to 8 bits
  reg [127:0] write_data;

  genvar component;
  generate
    for (component = 0; component < 16; component = component + 1) begin : round
      wire [9:0]  value = y_data[10*component+9:10*component];
      wire [10:0] value_sum = {value[9], value} + 11'd1;
      wire [9:0]  halved = value_sum[10:1];
      wire        fits = halved[9:7] == 3'b000 || halved[9:7] == 3'b111;

      always @(posedge clk) begin
        write_data[8*component+7:8*component] <= fits ? halved[7:0] : {halved[9], {7{~halved[9]}}};
      end
    end
  endgenerate

  // Block states
  // Starts fill A and B in turn, and transforms take them in the same order.
  reg capture_next;
  reg transform_next;
  reg transform_block;

  wire [1:0] accept;
  wire [1:0] full;
  wire [1:0] active;
  wire [1:0] write_enable;
  wire [13:0] write_address;

  genvar block;
  generate
    for (block = 0; block < 2; block = block + 1) begin : state_machine
      reg [1:0] state;
      reg [6:0] count;
      reg       enable;
      reg [6:0] address;

      wire capture = state == CAPTURE && y_valid;

      assign accept[block] = start && capture_next == block && state == FREE;
      assign full[block] = state == FULL;
      assign active[block] = state != FREE || enable;
      assign write_enable[block] = enable;
      assign write_address[7*block+6:7*block] = address;

      always @(posedge clk) begin
        if (rst) begin
          state <= FREE;
          count <= 7'd0;
          enable <= 1'b0;
        end else begin
          enable <= capture;
          if (capture) begin
            count <= count + 7'd1;
          end

          if (accept[block]) begin
            state <= CAPTURE;
          end else if (capture && count == 7'd127) begin
            state <= FULL;
          end else if (block_take && transform_next == block) begin
            state <= TRANSFORM;
          end else if (block_release && state == TRANSFORM) begin
            state <= FREE;
          end
        end
      end

      always @(posedge clk) begin
        address <= count;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      capture_next <= 1'b0;
      transform_next <= 1'b0;
    end else begin
      if (|accept) begin
        capture_next <= ~capture_next;
      end
      if (block_take) begin
        transform_next <= ~transform_next;
      end
    end
  end

  always @(posedge clk) begin
    if (block_take) begin
      transform_block <= transform_next;
    end
  end

  assign block_ready = full[transform_next];
  assign busy = |active;

  // Decode the load read
  // A group is two samples with one butterfly and four with two, so a 64-bit
  // word serves two groups or one.
  wire [6:0] group_word;
  wire       group_macro;
  wire       group_half;
  wire       group_reads;

  generate
    if (BUTTERFLIES == 1) begin : two_lanes
      assign group_word = load_group[8:2];
      assign group_macro = load_group[1];
      assign group_half = load_group[0];
      assign group_reads = !load_group[0];
    end else begin : four_lanes
      assign group_word = load_group[7:1];
      assign group_macro = load_group[0];
      assign group_half = 1'b0;
      assign group_reads = 1'b1;
    end
  endgenerate

  reg [3:0] read_enable;
  reg [6:0] read_address;
  reg [2:0] select_1;
  reg [2:0] select_2;
  reg [2:0] select_3;

  always @(posedge clk) begin
    if (rst) begin
      read_enable <= 4'd0;
    end else begin
      read_enable <= {4{load_read && group_reads}} &
                     (4'd1 << {transform_block, group_macro});
    end
  end

  always @(posedge clk) begin
    read_address <= group_word;
    select_1 <= {transform_block, group_macro, group_half};
    select_2 <= select_1;
    select_3 <= select_2;
  end

  // Macros: A then B, samples 0 to 3 in the first of each pair
  wire [255:0] read_data;
  reg  [255:0] block_data;

  sram_2p_128x64 u_capture_a0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_128x64 u_capture_a1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_128x64 u_capture_b0 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[13:7]),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_128x64 u_capture_b1 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[13:7]),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // Register the read data beside the macros
  always @(posedge clk) begin
    block_data <= read_data;
  end

  // Select the samples of the group
  wire [63:0] word = block_data[64*select_3[2:1] +: 64];

  generate
    if (BUTTERFLIES == 1) begin : two_samples
      always @(posedge clk) begin
        load_samples <= select_3[0] ? word[63:32] : word[31:0];
      end
    end else begin : four_samples
      always @(posedge clk) begin
        load_samples <= word;
      end
    end
  endgenerate

endmodule
