// Transform banks

module transform_store #(
  parameter BUTTERFLIES = 1
) (
  input                             clk,
  input                             rst,

  // bank reads
  input                             read_valid,
  input      [1:0]                  read_x_bank,
  input      [6:0]                  read_x_address,
  input      [1:0]                  read_y_bank,
  input      [6:0]                  read_y_address,
  input                             read_y_used,

  // butterfly operands
  input      [1:0]                  select_x_bank,
  input      [1:0]                  select_y_bank,
  input                             select_half,
  input                             select_whole,
  output     [32*BUTTERFLIES-1:0]   points_a,
  output     [32*BUTTERFLIES-1:0]   points_b,

  // bank writes
  input                             write_valid,
  input                             write_load,
  input      [1:0]                  write_x_bank,
  input      [6:0]                  write_x_address,
  input      [1:0]                  write_y_bank,
  input      [6:0]                  write_y_address,
  input                             write_y_used,
  input                             write_half,
  input                             write_whole,
  input      [32*BUTTERFLIES-1:0]   uppers,
  input      [32*BUTTERFLIES-1:0]   lowers,
  input      [64*BUTTERFLIES-1:0]   powers
);

  // Register the read ports
  reg [3:0]  read_enable;
  reg [27:0] read_address;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : read_port
      wire x_hit = read_x_bank == bank;
      wire y_hit = read_y_used && read_y_bank == bank;

      always @(posedge clk) begin
        if (rst) begin
          read_enable[bank] <= 1'b0;
        end else begin
          read_enable[bank] <= read_valid && (x_hit || y_hit);
        end
      end

      always @(posedge clk) begin
        read_address[7*bank+6:7*bank] <= x_hit ? read_x_address : read_y_address;
      end
    end
  endgenerate

  // Build the words to write
  // Word x holds point p, word y the partner point. On passes 0 to 8 with one
  // butterfly each word takes one point, and the mask keeps the other half.
  wire [63:0] word_x;
  wire [63:0] word_y;
  wire [63:0] mask_x;
  wire [63:0] mask_y;

  generate
    if (BUTTERFLIES == 1) begin : single_write
      wire        whole_word = write_load || write_whole;
      wire [31:0] half_mask = write_half ? 32'hFFFFFFFF : 32'd0;

      assign word_x = write_load ? powers :
                      write_whole ? {lowers, uppers} : {uppers, uppers};
      assign word_y = {lowers, lowers};
      assign mask_x = whole_word ? {64{1'b1}} : {half_mask, ~half_mask};
      assign mask_y = {half_mask, ~half_mask};
    end else begin : dual_write
      assign word_x = write_load ? powers[63:0] :
                      write_whole ? {lowers[31:0], uppers[31:0]} : uppers;
      assign word_y = write_load ? powers[127:64] :
                      write_whole ? {lowers[63:32], uppers[63:32]} : lowers;
      assign mask_x = {64{1'b1}};
      assign mask_y = {64{1'b1}};
    end
  endgenerate

  // Banks
  wire [255:0] read_data;
  reg  [255:0] bank_data;
  wire [3:0]   write_enable;
  wire [27:0]  write_address;
  wire [255:0] write_data;
  wire [255:0] write_mask;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : write_port
      wire x_hit = write_x_bank == bank;
      wire y_hit = write_y_used && write_y_bank == bank;

      assign write_enable[bank] = write_valid && (x_hit || y_hit);
      assign write_address[7*bank+6:7*bank] = x_hit ? write_x_address : write_y_address;
      assign write_data[64*bank+63:64*bank] = x_hit ? word_x : word_y;
      assign write_mask[64*bank+63:64*bank] = x_hit ? mask_x : mask_y;
    end
  endgenerate

  // Register the read data beside the macros
  always @(posedge clk) begin
    bank_data <= read_data;
  end

  sram_2p_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[6:0]),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0]),
    .write_mask    (write_mask[63:0])
  );

  sram_2p_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[13:7]),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[13:7]),
    .write_data    (write_data[127:64]),
    .write_mask    (write_mask[127:64])
  );

  sram_2p_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[20:14]),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[20:14]),
    .write_data    (write_data[191:128]),
    .write_mask    (write_mask[191:128])
  );

  sram_2p_128x64 u_bank3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[27:21]),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[27:21]),
    .write_data    (write_data[255:192]),
    .write_mask    (write_mask[255:192])
  );

  // Select the butterfly operands
  wire [63:0] data_x = bank_data[64*select_x_bank +: 64];
  wire [63:0] data_y = bank_data[64*select_y_bank +: 64];

  generate
    if (BUTTERFLIES == 1) begin : single_select
      wire [31:0] x_point = select_half ? data_x[63:32] : data_x[31:0];
      wire [31:0] y_point = select_half ? data_y[63:32] : data_y[31:0];

      assign points_a = x_point;
      assign points_b = select_whole ? data_x[63:32] : y_point;
    end else begin : dual_select
      assign points_a = select_whole ? {data_y[31:0], data_x[31:0]} : data_x;
      assign points_b = select_whole ? {data_y[63:32], data_x[63:32]} : data_y;
    end
  endgenerate

endmodule
