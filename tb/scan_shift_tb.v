// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = 18;
  localparam PERIOD = 10.0;
  localparam PATTERN = 256;
  localparam DEPTH = 4096;
  localparam MINIMUM_MATCH = 64;

  reg clk_samp = 1'b0;
  reg clk_reg = 1'b0;
  reg clk_tune = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire laser_strobe;
  wire out_valid;
  wire reg_ack;
  wire [19:0] laser_offset;
  wire [159:0] out_data;
  wire [31:0] reg_rdata;

  doppler_tracker dut (
    .clk_samp(clk_samp),
    .clk_reg(clk_reg),
    .clk_tune(clk_tune),
    .rst_samp_n(1'b1),
    .rst_reg_n(1'b1),
    .rst_tune_n(1'b1),
    .in_valid(1'b0),
    .in_data(128'd0),
    .out_valid(out_valid),
    .out_data(out_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .laser_offset(laser_offset),
    .laser_strobe(laser_strobe),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the trace
  integer length [0:CHAINS-1];
  integer inversion [0:CHAINS-1];
  integer domain [0:CHAINS-1];
  integer longest;
  integer cycles;

  // Patterns sent and bits seen, indexed by clock edges
  reg sent [0:CHAINS*DEPTH-1];
  reg seen [0:CHAINS*DEPTH-1];
  integer edges [0:2];

  integer chain;
  integer bit_index;
  integer file;
  integer status;
  integer failures;
  reg [31:0] lfsr;
  reg [8*256-1:0] table_path;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan shift: FAIL, no +chains= table");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("scan shift: FAIL, cannot open %0s", table_path);
      $finish;
    end

    // Read the traced lengths and inversions
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      status = $fscanf(file, "%d %d %d\n", bit_index, length[chain], inversion[chain]);
      if (status != 3 || bit_index != chain) begin
        $display("scan shift: FAIL, chain table line %0d unreadable", chain);
        $finish;
      end
      domain[chain] = chain < 16 ? 0 : chain - 15;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    if (longest == 0) begin
      longest = DEPTH - PATTERN - 1;
    end
    cycles = longest + PATTERN;
    if (cycles >= DEPTH) begin
      $display("scan shift: FAIL, %0d shift cycles exceed the bench depth %0d", cycles, DEPTH);
      $finish;
    end

    // Fill each chain's pattern from a 32-bit LFSR
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1D872B41 ^ (chain * 32'h9E3779B9);
      for (bit_index = 0; bit_index < DEPTH; bit_index = bit_index + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain * DEPTH + bit_index] = lfsr[0];
      end
      scan_in[chain] = sent[chain * DEPTH];
    end
    edges[0] = 0;
    edges[1] = 0;
    edges[2] = 0;
    $display("scan shift: %0d cycles on each clock at %0.1f ns, longest traced chain %0d", cycles, PERIOD, longest);
  end

  // Run the three clocks at unrelated phases, because their roots are asynchronous
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk_samp = ~clk_samp;
  end
  initial begin
    #(PERIOD / 2 + 3.1);
    forever #(PERIOD / 2) clk_reg = ~clk_reg;
  end
  initial begin
    #(PERIOD / 2 + 6.7);
    forever #(PERIOD / 2) clk_tune = ~clk_tune;
  end

  // Sample each chain and drive its next bit at the falling edge of its clock
  task shift_domain(input integer clock_domain);
    integer index;
    begin
      edges[clock_domain] = edges[clock_domain] + 1;
      if (edges[clock_domain] <= cycles) begin
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (domain[index] == clock_domain) begin
            seen[index * DEPTH + edges[clock_domain]] = scan_out[index];
            scan_in[index] = sent[index * DEPTH + edges[clock_domain]];
          end
        end
      end
    end
  endtask

  always @(negedge clk_samp) shift_domain(0);
  always @(negedge clk_reg) shift_domain(1);
  always @(negedge clk_tune) shift_domain(2);

  // Compare a chain's output against its pattern at one delay and polarity
  function integer matches(input integer index, input integer delay, input integer invert);
    integer cycle;
    begin
      matches = 1;
      for (cycle = delay; cycle <= cycles; cycle = cycle + 1) begin
        if (seen[index * DEPTH + cycle] !== (sent[index * DEPTH + cycle - delay] ^ invert[0])) begin
          matches = 0;
        end
      end
    end
  endfunction

  // Look for the pattern at any delay, to report what a failing chain does
  task diagnose(input integer index);
    integer delay;
    integer invert;
    integer found;
    begin
      found = 0;
      for (delay = 1; delay <= cycles - MINIMUM_MATCH && !found; delay = delay + 1) begin
        for (invert = 0; invert < 2 && !found; invert = invert + 1) begin
          if (matches(index, delay, invert)) begin
            found = 1;
            $display("scan shift: chain %0d returns its pattern after %0d cycles, %0s", index, delay,
                     invert ? "inverted" : "true");
          end
        end
      end
      if (!found) begin
        $display("scan shift: chain %0d never returns its pattern within %0d cycles", index, cycles);
      end
    end
  endtask

  function [8*8-1:0] clock_name(input integer clock_domain);
    case (clock_domain)
      0: clock_name = "clk_samp";
      1: clock_name = "clk_reg";
      default: clock_name = "clk_tune";
    endcase
  endfunction

  // Check every chain once all three clocks have shifted
  initial begin
    failures = 0;
    #(PERIOD);
    while (edges[0] <= cycles || edges[1] <= cycles || edges[2] <= cycles) begin
      #(PERIOD);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("chain %0d: untraced, %0s, FAIL", chain, clock_name(domain[chain]));
        diagnose(chain);
        failures = failures + 1;
      end else if (matches(chain, length[chain], inversion[chain])) begin
        $display("chain %0d: %0d flops, %0s, pattern returned%0s", chain, length[chain], clock_name(domain[chain]),
                 inversion[chain] ? " inverted" : "");
      end else begin
        $display("chain %0d: %0d flops, %0s, FAIL, pattern not returned after %0d cycles", chain, length[chain],
                 clock_name(domain[chain]), length[chain]);
        diagnose(chain);
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // Report progress
  initial begin
    $timeformat(-9, 0, " ns", 0);
    #(PERIOD * 100);
    forever begin
      $display("scan shift: %0d of %0d cycles at %0t", edges[0], cycles, $time);
      #(PERIOD * 100);
    end
  end

endmodule
