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

endmodule
