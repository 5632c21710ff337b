// Twiddle store

module twiddle_store #(
  parameter BUTTERFLIES = 1
) (
  input                           clk,
  input                           rst,
  input                           cfg_load,
  input      [5:0]                cfg_addr,
  input      [31:0]               cfg_data,
  input      [7:0]                cfg_aux,
  input                           read,
  input      [7:0]                read_address,
  input                           pair_second,
  output     [32*BUTTERFLIES-1:0] twiddles,
  output                          busy
);

  // Register the port, a TWIDDLE_DATA load taking precedence over a read
  wire load = cfg_load && cfg_addr == 6'h11;

  reg        enable;
  reg        write;
  reg [7:0]  address;
  reg [31:0] write_data;

  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= load || read;
      write <= load;
    end
  end

  always @(posedge clk) begin
    address <= load ? cfg_aux : read_address;
    if (load) begin
      write_data <= cfg_data;
    end
  end

  assign busy = write;

  // Store
  wire [31:0] read_data;

  sram_1p_256x32 u_twiddle (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Register the word beside the macro
  reg [31:0] current;

  always @(posedge clk) begin
    current <= read_data;
  end

  // Pick each butterfly's word
  // With two butterflies the words of a step pair arrive one a cycle, so the
  // first step of the pair uses the last two words and the second the two before.
  generate
    if (BUTTERFLIES == 1) begin : single
      assign twiddles = current;
    end else begin : dual
      reg [31:0] previous;
      reg [31:0] earlier;

      always @(posedge clk) begin
        previous <= current;
        earlier <= previous;
      end

      assign twiddles = pair_second ? {previous, earlier} : {current, previous};
    end
  endgenerate

endmodule
