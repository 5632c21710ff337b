// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  reg          clk_samp = 1'b0;
  reg          clk_reg = 1'b0;
  reg          clk_tune = 1'b0;
  reg          rst_samp_n = 1'b0;
  reg          rst_reg_n = 1'b0;
  reg          rst_tune_n = 1'b0;
  reg  [127:0] in_data = 128'd0;
  reg          in_valid = 1'b0;
  wire [159:0] out_data;
  wire         out_valid;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [15:0]  reg_addr = 16'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire [31:0]  reg_rdata;
  wire         reg_ack;
  wire [19:0]  laser_offset;
  wire         laser_strobe;
  wire [17:0]  scan_out;

  integer failures = 0;
  integer words_out = 0;
  reg     checking = 1'b0;

  doppler_tracker dut (
    .clk_samp     (clk_samp),
    .rst_samp_n   (rst_samp_n),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .clk_tune     (clk_tune),
    .rst_tune_n   (rst_tune_n),
    .laser_offset (laser_offset),
    .laser_strobe (laser_strobe),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (18'd0),
    .scan_out     (scan_out)
  );

  // clocks with unaligned phases
  always #0.5 clk_samp = ~clk_samp;

  initial begin
    #1.7;
    forever #2.5 clk_reg = ~clk_reg;
  end

  initial begin
    #3.1;
    forever #4.0 clk_tune = ~clk_tune;
  end

  task fail;
    input [8*72-1:0] message;
    begin
      failures = failures + 1;
      $display("xcheck: FAIL %0s at %0t ps", message, $time);
    end
  endtask

  // check every control output for unknown bits
  task check_controls;
    input [8*48-1:0] stage;
    begin
      if (^out_valid === 1'bx) fail({stage, ": out_valid unknown"});
      if (^reg_ack === 1'bx) fail({stage, ": reg_ack unknown"});
      if (^laser_strobe === 1'bx) fail({stage, ": laser_strobe unknown"});
      if (^laser_offset === 1'bx) fail({stage, ": laser_offset unknown"});
      if (^scan_out === 1'bx) fail({stage, ": scan_out unknown"});
      $display("xcheck: %0s: controls known", stage);
    end
  endtask

  // watch the clk_samp outputs while checking is on
  always @(posedge clk_samp) begin
    #0.25;
    if (checking) begin
      if (^out_valid === 1'bx) begin
        fail("out_valid unknown while streaming");
      end else if (out_valid && ^out_data === 1'bx) begin
        fail("out_data unknown in a valid word");
      end
      if (out_valid === 1'b1) begin
        words_out = words_out + 1;
      end
    end
  end

  // one four-phase access
  task access;
    input        write;
    input [15:0] address;
    input [31:0] data;
    output [31:0] read_data;
    integer cycles;
    begin
      @(posedge clk_reg);
      #1.25;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < 4000) begin
        @(posedge clk_reg);
        #1.25;
        cycles = cycles + 1;
        if (^reg_ack === 1'bx) begin
          fail("reg_ack unknown during an access");
          cycles = 4000;
        end
      end
      if (cycles >= 4000) begin
        fail("no reg_ack");
      end
      read_data = reg_rdata;
      if (!write && ^read_data === 1'bx) begin
        fail("reg_rdata unknown");
      end
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < 100) begin
        @(posedge clk_reg);
        #1.25;
        cycles = cycles + 1;
      end
    end
  endtask

  // wait until STATUS shows every domain ready
  task wait_ready;
    reg [31:0] value;
    integer tries;
    begin
      value = 32'd0;
      tries = 0;
      while (value !== 32'd3 && tries < 200) begin
        access(1'b0, 16'h0004, 32'd0, value);
        tries = tries + 1;
      end
      if (value !== 32'd3) fail("STATUS never showed every domain ready");
    end
  endtask

  // open the regions, load the loop, stream words and read the loop status
  task exercise;
    input [8*48-1:0] stage;
    reg [31:0] value;
    integer earlier;
    begin
      access(1'b1, 16'h0008, 32'd7, value);
      access(1'b1, 16'h000C, 32'h00848483, value);
      access(1'b1, 16'h0010, 32'h12345678, value);
      access(1'b1, 16'h001C, 32'd1, value);
      checking = 1'b1;
      earlier = words_out;
      repeat (64) begin
        @(posedge clk_samp);
        #0.25;
        in_valid = 1'b1;
        in_data = {8{16'h5A2C}};
      end
      @(posedge clk_samp);
      #0.25;
      in_valid = 1'b0;
      repeat (12) @(posedge clk_samp);
      if (words_out - earlier != 64) fail({stage, ": not every word came out"});
      access(1'b1, 16'h0008, 32'd1, value);
      access(1'b0, 16'h0090, 32'd0, value);
      access(1'b0, 16'h0098, 32'd0, value);
      access(1'b1, 16'h0008, 32'd0, value);
      check_controls(stage);
      checking = 1'b0;
    end
  endtask

  // apply each reset and check after it
  initial begin
    #100.0;
    rst_reg_n = 1'b1;
    rst_tune_n = 1'b1;
    rst_samp_n = 1'b1;
    #200.0;
    check_controls("after all three resets");
    wait_ready;
    exercise("all three resets, traffic");

    rst_samp_n = 1'b0;
    #64.0;
    rst_samp_n = 1'b1;
    #200.0;
    check_controls("after rst_samp_n");
    wait_ready;
    exercise("rst_samp_n, traffic");

    rst_reg_n = 1'b0;
    #64.0;
    rst_reg_n = 1'b1;
    #200.0;
    check_controls("after rst_reg_n");
    wait_ready;
    exercise("rst_reg_n, traffic");

    rst_tune_n = 1'b0;
    #64.0;
    rst_tune_n = 1'b1;
    #200.0;
    check_controls("after rst_tune_n");
    wait_ready;
    exercise("rst_tune_n, traffic");

    if (failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL, %0d unknown outputs", failures);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200000.0;
    $display("xcheck: FAIL, watchdog");
    $finish;
  end

endmodule
