// Doppler tracker testbench

`timescale 1ns/1ps

module doppler_tracker_tb;

  // clocks and resets
  localparam real REG_PERIOD = 5.0;
  localparam real TUNE_PERIOD = 8.0;

  real samp_period = 1.0;
  bit  tune_clock_running = 1;
  int  seed = 1;
  int  random_state = 1;
  string test_name = "workload";

  logic clk_samp = 0;
  logic clk_reg = 0;
  logic clk_tune = 0;
  logic rst_samp_n = 0;
  logic rst_reg_n = 0;
  logic rst_tune_n = 0;

  // sample port
  logic [127:0] in_data = '0;
  logic         in_valid = 0;
  wire  [159:0] out_data;
  wire          out_valid;

  // register port
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  // laser port and test inputs
  wire  [19:0] laser_offset;
  wire         laser_strobe;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [17:0] scan_in = '0;
  wire  [17:0] scan_out;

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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "tb/bench_report.svh"
  `include "tb/bench_model.svh"
  `include "tb/bench_port.svh"
  `include "tb/bench_stream.svh"
  `include "tb/bench_laser.svh"
  `include "tb/bench_cases.svh"
  `include "tb/bench_flows.svh"
  `include "tb/bench_lock.svh"
  `include "tb/bench_tests.svh"
  `include "tb/bench_openings.svh"

  // read options, start clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      samp_period = value;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    random_state = seed * 7919 + 12345;
    carrier_random_state = seed * 104729 + 17;

    // offset phases by the seed
    fork
      begin
        #(0.37);
        forever begin
          clk_samp = 1;
          #(samp_period / 2.0);
          clk_samp = 0;
          #(samp_period / 2.0);
        end
      end
      begin
        #(1.13 + 0.29 * (seed % 7));
        forever begin
          clk_reg = 1;
          #(REG_PERIOD / 2.0);
          clk_reg = 0;
          #(REG_PERIOD / 2.0);
        end
      end
      begin
        #(2.71 + 0.53 * (seed % 5));
        forever begin
          clk_tune = tune_clock_running;
          #(TUNE_PERIOD / 2.0);
          clk_tune = 0;
          #(TUNE_PERIOD / 2.0);
        end
      end
    join_none
  end

  // start the selected test
  bit test_started = 0;
  bit gating_done = 0;
  initial begin
    #(0.01);
    build_sine_table();
    watchdog_ns = test_length_ns(test_name);
    $display("test %s: start, seed %0d, clk_samp period %0.3f ns", test_name, seed, samp_period);
    start_watchdog();
    case (test_name)
      "workload", "idle", "registers", "lanes", "search", "gating", "boot", "resets", "laser", "openings": test_started = 1;
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

  // run tests
  // Each test has a process of its own because Verilator copies every task into its caller.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lanes") begin
      test_lanes();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "search") begin
      test_search();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "gating") begin
      test_gating();

      // hand over to test openings
      gating_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "boot") begin
      test_boot();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "laser") begin
      test_laser();
      finish_run();
    end
  end

endmodule
