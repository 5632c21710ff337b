// Tests

localparam real SUSTAINED_NS = 30000.0;
localparam real WORKLOAD_DOPPLER_HZ = 2.3473e9;
localparam real WORKLOAD_LASER_HZ = 2.0e9;
localparam real DOPPLER_RATE = 70.0e6;
localparam int  RAMP_RHO = 2462;
localparam int  LOOP_DELAY_WORD = 128;
localparam int  GAIN_SET_WORDS = 1500;

// loop drain bound, clk_samp cycles
localparam int  STEP_DRAIN_CYCLES = 128 + 4 * 8 + 4 * 5;

// reset sweep across a search push, cycles from the peak
localparam int  PUSH_SWEEP_FIRST = -9;
localparam int  PUSH_SWEEP_LAST = 45;

// loop gains, about 2 MHz bandwidth
localparam int TRACK_KP = 4;
localparam int TRACK_KI = 7;
localparam int TRACK_KR = 6;

function automatic real test_length_ns(input string name);
  case (name)
    "workload": return 200000.0;
    "idle": return 100000.0;
    "registers": return 100000.0;
    "lanes": return 100000.0;
    "search": return 300000.0;
    "gating": return 300000.0;
    "boot": return 300000.0;
    "resets": return 1200000.0;
    "laser": return 500000.0;
    "openings": return 100000.0;
    default: return 10000.0;
  endcase
endfunction

// configure a tracking pass
task automatic configure_tracking(input real omega_hz, input int offload_threshold, input int offload_interval,
                                  input bit offload_on);
  register_write(LOOP_GAINS, gains_word(TRACK_KP, TRACK_KI, TRACK_KR));
  write_omega_preload(omega_of(omega_hz));
  register_write(RHO_PRELOAD, RAMP_RHO);
  register_write(SEARCH_WINDOW, 512);
  register_write(PEAK_THRESHOLD, 4000000);
  register_write(OFFLOAD_THRESHOLD, offload_threshold);
  register_write(OFFLOAD_INTERVAL, offload_interval);
  register_write(OFFLOAD_CTRL, offload_on);
  laser_interval = offload_interval;
endtask

// start the carrier
task automatic carrier_start(input real offset_hz, input real rate);
  doppler_hz = offset_hz;
  doppler_rate = rate;
  doppler_origin_ns = $realtime;
  carrier_restart(random_word());
  carrier_fade = FADE_NONE;
  stream_source = SOURCE_CARRIER;
endtask

// wait for lock, then check phases
// LOOP_STATUS is a copy pushed every 4,096 cycles, so a value from before the last load or reset is ignored.
task automatic wait_lock(input real limit_ns, input string context_text);
  logic [31:0] value;
  if (samp_cycle < last_load_cycle + 4096 + 400) begin
    samp_wait(last_load_cycle + 4096 + 400 - samp_cycle);
  end
  register_wait(LOOP_STATUS, 32'h1, 32'h1, limit_ns, context_text, value);
  phase_reference_set = 0;
  phase_check = value[0];
  if (value[0]) begin
    progress($sformatf("%s: loop locked", context_text));
  end
endtask

// search the running carrier
task automatic search_on_carrier(input real omega_hz, input string context_text, output logic [31:0] peak_bin);
  logic [15:0] count_before;
  logic [31:0] magnitude;
  real truth;
  bit completed;
  int start;
  search_start(count_before);
  start = samp_cycle;
  truth = (carrier_frequency() - omega_hz) / BIN_HZ;
  samp_wait(128);
  search_wait(count_before, SEARCH_BOUND, context_text, completed);
  peak_bin = '0;
  if (!completed) begin
    return;
  end
  register_read(PEAK_BIN, peak_bin);
  register_read(PEAK_MAG, magnitude);
  check(peak_bin[31] && peak_bin[16], $sformatf("%s: PEAK_BIN %h, the peak was not applied (PEAK_MAG %0d)",
                                                context_text, peak_bin, magnitude));
  check(signed_bin(peak_bin) - truth <= 1.0 && truth - signed_bin(peak_bin) <= 1.0,
        $sformatf("%s: peak at bin %0d, the residual is at bin %0.2f", context_text, signed_bin(peak_bin), truth));
  progress($sformatf("%s: peak at bin %0d for a residual at bin %0.2f, magnitude %0d", context_text,
                     signed_bin(peak_bin), truth, magnitude));
endtask

// measure the loop delay
// Two passes see the same words up to a phase step, and the first word whose derotation differs gives the delay.
task automatic measure_loop_delay(output int delay);
  real difference;
  delay = -1;
  stream_stop(LATENCY + 4);
  register_write(OFFLOAD_CTRL, 0);
  register_write(LOOP_GAINS, gains_word(2, -1, -1));
  write_omega_preload(48'h0);
  register_write(RHO_PRELOAD, 0);
  carrier_follows_laser = 0;
  doppler_hz = 0.0;
  doppler_rate = 0.0;
  carrier_noise = 0.0;
  for (int pass = 0; pass < 2; pass++) begin
    loop_load();
    carrier_restart(seed + 1000);
    carrier_step_word = pass ? LOOP_DELAY_WORD : -1;
    carrier_step_radians = 0.4;
    for (int i = 0; i < PROBE_WORDS; i++) begin
      probe_estimate[pass][i] = 0.0;
    end
    probe_pass = pass;
    stream_source = SOURCE_CARRIER;
    samp_wait(LOOP_DELAY_WORD + 64);
    stream_stop(LATENCY + 4);
    probe_pass = -1;
  end
  for (int n = 0; n < LOOP_DELAY_WORD + 60; n++) begin
    difference = probe_estimate[1][n] - probe_estimate[0][n];
    difference = difference - 2.0 * PI * $floor((difference + PI) / (2.0 * PI));
    if (n < LOOP_DELAY_WORD && difference != 0.0) begin
      fail($sformatf("loop delay passes differ at word %0d before the phase step", n));
      break;
    end
    if (n >= LOOP_DELAY_WORD && (difference > 0.01 || difference < -0.01) && delay < 0) begin
      delay = n - LOOP_DELAY_WORD;
    end
  end
  carrier_noise = 3.0;
  carrier_follows_laser = 1;
endtask

// sustained workload
task automatic test_workload();
  logic [31:0] peak_bin, value, cycles, omega_status, rho_status, loop_status, offload_count;
  real start_ns;
  int start_cycle, start_words, delay;
  power_up();
  load_twiddles();

  // configure the pass
  laser_delay_ns = 100.0;
  laser_step_sign = 1;
  laser_preload(laser_code_of(WORKLOAD_LASER_HZ), -1);
  configure_tracking(0.0, 1000, 4096, 1);
  set_gates(GATES_ALL);
  loop_load();
  model_active = 0;
  progress("pass configured, laser preloaded, regions open");

  // stream without a gap
  carrier_start(WORKLOAD_DOPPLER_HZ, DOPPLER_RATE);
  start_ns = $realtime;
  $display("FIGURE sustained_start_ns %0.1f", start_ns);
  samp_wait(64);
  start_cycle = samp_cycle;
  start_words = words_out;

  // search, then close the search region
  search_on_carrier(0.0, "workload search", peak_bin);
  register_read(SEARCH_CYCLES, cycles);
  $display("FIGURE search_cycles %0d", cycles[15:0]);
  check(cycles[15:0] > 0 && cycles[15:0] <= SEARCH_BOUND, $sformatf("SEARCH_CYCLES %0d, bound %0d", cycles[15:0],
                                                                   SEARCH_BOUND));
  set_gates(LANES | LOOP);
  wait_lock(20000.0, "workload");

  // clear losses of the pull-in once they are pushed
  samp_wait(PUSH_PERIOD + TAKE_MARGIN);
  register_read(LOOP_STATUS, value);
  write_loop_status(32'h2);
  progress($sformatf("LOOP_STATUS %h after the pull-in, LOCK_LOST cleared", value));

  // track through offload steps
  while ($realtime - start_ns < SUSTAINED_NS) begin
    samp_wait(2000);
    register_read(LOOP_STATUS, value);
    check(value[0], "LOOP_STATUS.locked fell during the sustained workload");
    check(!value[1], "LOOP_STATUS.LOCK_LOST rose during the sustained workload");
    register_read(OMEGA_STATUS, omega_status);
  end
  $display("FIGURE sustained_end_ns %0.1f", $realtime);
  $display("FIGURE words_per_cycle %0.4f", real'(words_out - start_words) / real'(samp_cycle - start_cycle));
  $display("FIGURE sustained_words %0d", words_out - start_words);
  $display("FIGURE offload_steps %0d", laser_steps);
  $display("FIGURE phase_error_max_mrad %0.1f", 1000.0 * phase_error_max);
  check(words_out - start_words == samp_cycle - start_cycle, $sformatf("%0d words out in %0d cycles of the sustained part",
                                                                       words_out - start_words, samp_cycle - start_cycle));
  check(phase_words_checked > 10000, $sformatf("only %0d words had their phase checked", phase_words_checked));
  check(laser_steps >= 3, $sformatf("only %0d offload steps in the sustained part", laser_steps));
  progress($sformatf("%0d words in %0d cycles, %0d offload steps, largest phase error %0.3f rad",
                     words_out - start_words, samp_cycle - start_cycle, laser_steps, phase_error_max));

  // close the pass, compare step counts
  phase_check = 0;
  set_gates(GATES_NONE);
  stream_stop(LATENCY + 4);
  expect_loop_status(32'h0, 32'hFFFF_FFFE, "a locked pass closed by GATE_CTRL");
  repeat (4) @(posedge clk_tune);
  register_read(OFFLOAD_COUNT, offload_count);
  check(offload_count[15:0] == laser_steps, $sformatf("OFFLOAD_COUNT %0d, %0d steps seen on laser_offset",
                                                      offload_count[15:0], laser_steps));

  // measure the loop delay
  set_gates(LANES | LOOP);
  measure_loop_delay(delay);
  $display("FIGURE loop_delay_cycles %0d", delay);
  check(delay == 9, $sformatf("loop delay %0d words, the specification gives 9", delay));
  progress($sformatf("loop delay %0d words", delay));
endtask

// link down
task automatic test_idle();
  logic [31:0] value;
  real start_ns;
  power_up();
  laser_preload(laser_code_of(WORKLOAD_LASER_HZ), -1);
  configure_tracking(0.0, 1000, 4096, 1);
  idle_noise = 1;
  start_ns = $realtime;
  $display("FIGURE idle_start_ns %0.1f", start_ns);
  while ($realtime - start_ns < SUSTAINED_NS) begin
    samp_wait(1000);
    register_expect(STATUS, 32'h3, 32'hFFFF_FFFF, "idle");
    register_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "idle");
    register_read(LOOP_STATUS, value);
    register_read(PEAK_BIN, value);
  end
  $display("FIGURE idle_end_ns %0.1f", $realtime);
  check(words_out == 0, $sformatf("%0d words left the block while the link was down", words_out));
  progress($sformatf("%0.1f us with every region closed, no word out, reads served", ($realtime - start_ns) / 1000.0));
endtask

// register map
task automatic test_registers();
  logic [15:0] addresses [$];
  logic [15:0] unmapped [$];
  logic [31:0] value, pattern;
  power_up();

  // check reset values
  addresses = '{ID, STATUS, GATE_CTRL, LOOP_GAINS, OMEGA_PRELOAD_LO, OMEGA_PRELOAD_HI, RHO_PRELOAD, LOOP_CTRL,
                SEARCH_WINDOW, PEAK_THRESHOLD, SEARCH_CTRL, LOCK_LEVEL, OFFLOAD_THRESHOLD, OFFLOAD_INTERVAL,
                OFFLOAD_CTRL, TWIDDLE_ADDR, TWIDDLE_DATA, LASER_PRELOAD, PEAK_BIN, PEAK_MAG, SEARCH_CYCLES,
                SEARCH_COUNT, OMEGA_STATUS, RHO_STATUS, LOOP_STATUS, OFFLOAD_COUNT};
  foreach (addresses[i]) begin
    register_expect(addresses[i], addresses[i] == STATUS ? 32'h3 : reset_value(addresses[i]), 32'hFFFF_FFFF, "after reset");
  end
  progress("reset values of every register read back");

  // read back writable fields
  foreach (addresses[i]) begin
    if (field_mask(addresses[i]) == 0 || addresses[i] == LASER_PRELOAD) begin
      continue;
    end
    for (int round = 0; round < 4; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : random_word();
      register_write(addresses[i], pattern);
      register_expect(addresses[i], pattern & field_mask(addresses[i]), 32'hFFFF_FFFF, "read-back");
    end
  end
  for (int round = 0; round < 3; round++) begin
    pattern = random_word();
    laser_preload(pattern[19:0], -1);
    register_expect(LASER_PRELOAD, pattern & 32'h000F_FFFF, 32'hFFFF_FFFF, "read-back");
  end
  laser_preload(20'h0, -1);
  set_gates(GATES_NONE);
  progress("every writable register reads back its fields, unused bits zero");

  // read write-only registers
  register_write(LOOP_CTRL, 32'hFFFF_FFFE);
  register_write(LOOP_CTRL, 32'h1);
  register_write(SEARCH_CTRL, 32'h0);
  register_write(TWIDDLE_DATA, random_word());
  register_expect(LOOP_CTRL, 32'h0, 32'hFFFF_FFFF, "write-only");
  register_expect(SEARCH_CTRL, 32'h0, 32'hFFFF_FFFF, "write-only");
  register_expect(TWIDDLE_DATA, 32'h0, 32'hFFFF_FFFF, "write-only");

  // write read-only registers
  foreach (addresses[i]) begin
    if (register_kind(addresses[i]) == KIND_REG_RO || register_kind(addresses[i]) == KIND_STATUS) begin
      register_write_bounded(addresses[i], ~expected_read(addresses[i]), ACK_SAMP);
      register_expect(addresses[i], addresses[i] == STATUS ? 32'h3 : reset_value(addresses[i]), 32'hFFFF_FFFF,
                 "after a write to a read-only register");
    end
  end
  progress("write-only registers read zero, read-only registers ignore writes");

  // access unmapped addresses
  unmapped = '{16'h003C, 16'h004C, 16'h0050, 16'h007C, 16'h00A0, 16'h00FC, 16'h0100, 16'h0408, 16'h1008, 16'h8020,
               16'hFFFC};
  foreach (unmapped[i]) begin
    register_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
    register_write(unmapped[i], 32'hFFFF_FFFF);
    register_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped after a write");
  end
  foreach (addresses[i]) begin
    register_expect(addresses[i], expected_read(addresses[i]), 32'hFFFF_FFFF, "after writes to unmapped addresses");
  end
  progress("unmapped addresses read zero and ignore writes");

  // step the twiddle address
  register_write(TWIDDLE_ADDR, 32'h1FE);
  register_expect(TWIDDLE_ADDR, 32'hFE, 32'hFFFF_FFFF, "twiddle address");
  repeat (3) register_write(TWIDDLE_DATA, random_word());
  register_expect(TWIDDLE_ADDR, 32'h01, 32'hFFFF_FFFF, "twiddle address after three data writes");
  progress("TWIDDLE_ADDR increments with each TWIDDLE_DATA write and wraps at 256");

  // access during a clk_samp reset
  note_samp_reset();
  rst_samp_n = 0;
  register_wait(STATUS, 32'h6, 32'hFFFF_FFFF, 400.0, "clk_samp in reset", value);
  register_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "clk_samp in reset");
  register_write(TWIDDLE_ADDR, 32'h10);
  laser_preload(20'h12345, -1);
  write_loop_status(32'h2);
  register_expect_bounded(LOOP_STATUS, 32'h0, 32'hFFFF_FFFF, ACK_READ, "clk_samp in reset");
  #(200.0);
  rst_samp_n = 1;
  wait_ready(4000.0, "after a clk_samp reset");
  foreach (addresses[i]) begin
    register_expect(addresses[i], expected_read(addresses[i]), 32'hFFFF_FFFF, "after a clk_samp reset");
  end
  drops_allowed = 0;
  progress("STATUS follows a clk_samp reset, reads and clk_reg and clk_tune writes are served meanwhile");

  // access during a clk_tune reset
  rst_tune_n = 0;
  register_wait(STATUS, 32'h1, 32'hFFFF_FFFF, 400.0, "clk_tune in reset", value);
  register_write(GATE_CTRL, 32'h7);
  register_write(GATE_CTRL, 32'h0);
  #(200.0);
  rst_tune_n = 1;
  wait_ready(4000.0, "after a clk_tune reset");
  check(laser_offset == 20'h0, $sformatf("laser_offset %0d after a clk_tune reset", laser_signed(laser_offset)));
  progress("STATUS follows a clk_tune reset");

  // access with clk_tune stopped
  tune_clock_running = 0;
  #(100.0);
  foreach (addresses[i]) begin
    register_expect(addresses[i], expected_read(addresses[i]), 32'hFFFF_FFFF, "with clk_tune stopped");
  end
  register_write(LOCK_LEVEL, 32'd5000);
  tune_clock_running = 1;
  progress("reads and clk_samp writes are served with clk_tune stopped");

  // write LOOP_STATUS
  check_lock_lost_writes();
endtask

// build repeated blocks of 1024 words at 0 Hz
// Three samples in ten sit 0.35 rad off their symbol, which the detector votes bad. Returns the votes of one block.
function automatic int build_vote_block(input int length);
  int votes, error_sum, good_votes;
  real angle, in_phase, quadrature;
  votes = 0;
  for (int n = 0; n < 1024; n++) begin
    for (int k = 0; k < 8; k++) begin
      angle = (carrier_uniform() < 0.3) ? 0.35 : 0.0;
      in_phase = carrier_uniform() < 0.5 ? -80.0 : 80.0;
      quadrature = carrier_uniform() < 0.5 ? -80.0 : 80.0;
      case_input[n][16 * k +: 8] = to_sample(in_phase * $cos(angle) - quadrature * $sin(angle));
      case_input[n][16 * k + 8 +: 8] = to_sample(in_phase * $sin(angle) + quadrature * $cos(angle));
    end
    void'(derotate_word(case_input[n], 32'h0, 48'h0, error_sum, good_votes));
    votes += good_votes;
  end
  for (int n = 1024; n < length; n++) begin
    case_input[n] = case_input[n % 1024];
  end
  return votes;
endfunction

// check LOCK_LEVEL at its boundary
task automatic check_lock_level();
  logic [31:0] value;
  int votes;
  stream_stop(LATENCY + 4);
  register_write(LOOP_GAINS, 32'h0);
  write_omega_preload(48'h0);
  register_write(RHO_PRELOAD, 32'h0);

  // build a block with some bad votes
  votes = build_vote_block(3072);
  progress($sformatf("lock level: %0d good votes in each block of 1024 words", votes));

  // lock at the count, not above
  for (int level = votes; level <= votes + 1; level++) begin
    register_write(LOCK_LEVEL, level);
    loop_load();
    flush_lock_lost();
    case_length = 3072;
    case_position = 0;
    case_gaps = 0;
    case_compare = 0;
    stream_source = SOURCE_CASE;
    samp_wait(2200);
    register_write(GATE_CTRL, {29'h0, LANES});
    register_read(LOOP_STATUS, value);
    check(value[0] == (level <= votes), $sformatf("LOCK_LEVEL %0d with %0d good votes a block: locked %0d", level, votes,
                                                  value[0]));
    check(!value[1], $sformatf("LOCK_LEVEL %0d with %0d good votes a block: LOCK_LOST set", level, votes));
    wait (stream_source == SOURCE_IDLE);
    stream_stop(LATENCY + 4);
    set_gates(LANES | LOOP);
  end
  case_compare = 1;
  register_write(LOCK_LEVEL, 6144);
  progress("LOOP_STATUS.locked is set at LOCK_LEVEL good votes and not one below");
endtask

// check every gain shift bit
// Each shift value below sets a bit that the tracking gains leave clear, and each term is large enough that a
// neighbouring shift moves some table address within the run.
task automatic check_gain_shifts();
  int kp_values [0:3];
  int ki_values [0:3];
  int kr_values [0:3];
  int earlier;
  kp_values = '{8, 11, 17, 22};
  ki_values = '{18, 21, 12, 9};
  kr_values = '{10, 17, 20, 12};
  for (int set = 0; set < 4; set++) begin
    stream_stop(LATENCY + 4);
    register_write(LOOP_GAINS, gains_word(kp_values[set], ki_values[set], kr_values[set]));
    write_omega_preload(omega_of(1.1e6));
    register_write(RHO_PRELOAD, 32'd0);
    loop_load();
    earlier = mismatches_reported;
    words_out = 0;
    carrier_start(1.3e6, 0.0);
    carrier_step_word = 0;
    carrier_step_radians = 0.5;
    samp_wait(GAIN_SET_WORDS);
    stream_stop(LATENCY + 4);
    check(words_out >= GAIN_SET_WORDS - 8, $sformatf("gain shifts %0d, %0d, %0d: %0d words out", kp_values[set],
                                                     ki_values[set], kr_values[set], words_out));
    if (mismatches_reported == earlier) begin
      progress($sformatf("gain shifts kp %0d, ki %0d, kr %0d: %0d words matched the bench model", kp_values[set],
                         ki_values[set], kr_values[set], words_out));
    end
  end
endtask

// sample path and loop
task automatic test_lanes();
  int step_word;
  power_up();
  set_gates(LANES | LOOP);
  run_stream_case("lanes_static", 0, 1);
  run_stream_case("lanes_ramp", 0, 1);
  run_stream_case("loop_track", 0, 1);
  step_word = load_meta("loop_step");
  progress($sformatf("loop_step: phase step at word %0d", step_word));
  run_stream_case("loop_step", 0, 1);

  // replay with gaps in in_valid
  // Gaps leave a static derotation unchanged, but they move the loop's corrections, so the bench model judges those.
  run_stream_case("lanes_static", 1, 1);
  run_stream_case("lanes_ramp", 1, 0);
  run_stream_case("loop_track", 1, 0);

  // check the lock level
  check_lock_level();

  // check every gain shift bit
  check_gain_shifts();

  // lose lock on a counting loop
  check_lock_lost_losses();

  // send a lone word
  stream_stop(LATENCY + 4);
  loop_load();
  case_input[0] = {8{16'h4A2B}};
  case_length = 1;
  case_position = 0;
  case_gaps = 0;
  case_compare = 0;
  words_out = 0;
  stream_source = SOURCE_CASE;
  samp_wait(LATENCY + 6);
  check(words_out == 1, "a single word did not leave the block");
  case_compare = 1;
  progress("every word left six cycles after it entered");
endtask

// search
task automatic test_search();
  string names [$];
  logic [63:0] expected;
  logic [31:0] peak_bin, value;
  logic [15:0] count_before;
  bit completed;
  int length, ack_cycles, start;
  power_up();
  load_twiddles();
  set_gates(GATES_ALL);
  names = '{"search_tone", "search_edge_pos", "search_edge_pos", "search_edge_neg", "search_edge_neg", "search_995_pos",
            "search_995_neg", "search_window", "search_threshold"};
  foreach (names[i]) begin
    run_search_case(names[i]);
  end
  $display("FIGURE search_cycles %0d", reference_search_cycles);

  // keep the window through later writes
  // Each later value would, as a window, take in the stronger line at sb +307 or shut out sb -77.
  expected = load_expected("search_window");
  length = load_stream("search_window", 0);
  case_compare = 0;
  apply_config("search_window");
  register_write(PEAK_THRESHOLD, 32'h0001_87FF);
  register_write(LOOP_GAINS, 32'h001F_1F1F);
  register_write(LOCK_LEVEL, 32'h0000_1BFF);
  register_write(OFFLOAD_THRESHOLD, 32'h001C_CFFF);
  register_write(OFFLOAD_INTERVAL, 32'h001A_4000);
  register_write(OFFLOAD_CTRL, 32'h0);
  set_gates(GATES_ALL);
  register_expect(SEARCH_WINDOW, 32'd200, 32'hFFFF_FFFF, "after later writes");
  loop_load();
  search_start(count_before);
  stream_case_words(length, 0);
  search_wait(count_before, SEARCH_BOUND, "search_window after later writes", completed);
  search_check(expected, "search_window after later writes", peak_bin);
  progress("SEARCH_WINDOW kept its value through later writes of the other configuration registers");

  // start during a transform, then with both blocks busy
  expected = load_expected("search_tone");
  length = load_stream("search_tone", 0);
  case_compare = 0;
  apply_config("search_tone");
  search_start(count_before);
  stream_case_words(length, 0);
  samp_wait(200);
  loop_load();
  register_write(SEARCH_CTRL, 32'h1);
  stream_case_words(length, 0);
  register_write(SEARCH_CTRL, 32'h1);
  stream_source = SOURCE_RANDOM;
  random_density = 100;
  samp_wait(128);
  stream_stop(LATENCY + 4);
  search_wait(count_before, SEARCH_BOUND, "first of two buffered searches", completed);
  search_check(expected, "first of two buffered searches", peak_bin);
  search_wait(16'(count_before + 1), 2 * SEARCH_BOUND, "second of two buffered searches", completed);
  register_read(PEAK_BIN, peak_bin);
  check(peak_bin === expected[63:32], $sformatf("second buffered search: PEAK_BIN %h, expected %h", peak_bin,
                                                expected[63:32]));
  register_expect(PEAK_MAG, expected[31:0], 32'hFFFF_FFFF, "second buffered search");
  samp_wait(SEARCH_BOUND + 400);
  register_expect(SEARCH_COUNT, 32'(count_before + 2), 32'hFFFF, "a start while both blocks were busy");
  progress("a start during a transform captured into the other block; a start with both blocks busy was ignored");

  // write a twiddle during a transform
  apply_config("search_tone");
  search_start(count_before);
  stream_case_words(length, 0);
  samp_wait(1000);
  register_write(TWIDDLE_ADDR, 32'h0);
  start = samp_cycle;
  register_write_bounded(TWIDDLE_DATA, 32'h0, 0);
  ack_cycles = samp_cycle - start;
  check(ack_cycles <= 2 * SEARCH_BOUND, $sformatf("twiddle write during a transform took %0d clk_samp cycles", ack_cycles));
  search_wait(count_before, SEARCH_BOUND, "search with a twiddle write pending", completed);
  search_check(expected, "search with a twiddle write pending", peak_bin);
  register_expect(TWIDDLE_ADDR, 32'h1, 32'hFF, "after the twiddle write");
  progress($sformatf("twiddle write during a transform acknowledged after %0d cycles, search unchanged", ack_cycles));

  // search with the zeroed twiddle, then restore it
  apply_config("search_tone");
  search_start(count_before);
  stream_case_words(length, 0);
  search_wait(count_before, SEARCH_BOUND, "search with a zeroed twiddle", completed);
  register_read(PEAK_MAG, value);
  check(value !== expected[31:0], "the twiddle written during a transform did not take effect");
  register_write(TWIDDLE_ADDR, 32'h0);
  register_write(TWIDDLE_DATA, twiddle_word(0));
  run_search_case("search_tone");

  // start with the search region closed
  apply_config("search_tone");
  set_gates(LANES | LOOP);
  register_read(SEARCH_COUNT, value);
  count_before = value[15:0];
  register_write(SEARCH_CTRL, 32'h1);
  stream_case_words(length, 0);
  set_gates(GATES_ALL);
  stream_case_words(length, 0);
  samp_wait(SEARCH_BOUND + 400);
  register_expect(SEARCH_COUNT, {16'h0, count_before}, 32'hFFFF, "a start with the search region closed");
  progress("a start with the search region closed was ignored");
endtask

// gating
task automatic test_gating();
  logic [63:0] expected;
  logic [31:0] peak_bin, value, omega_status, rho_status, loop_status, offload_count;
  logic [47:0] omega;
  logic [15:0] count_before;
  bit completed;
  int length;
  power_up();
  load_twiddles();
  set_gates(GATES_ALL);

  // read status with regions closed
  run_search_case("search_tone");
  expected = load_expected("search_tone");
  set_gates(LANES | LOOP);
  register_expect(PEAK_BIN, expected[63:32], 32'hFFFF_FFFF, "search region closed");
  register_expect(PEAK_MAG, expected[31:0], 32'hFFFF_FFFF, "search region closed");
  set_gates(GATES_NONE);
  register_read(LOOP_STATUS, value);
  register_read(OMEGA_STATUS, value);
  register_read(RHO_STATUS, value);
  register_read(OFFLOAD_COUNT, value);
  register_expect(PEAK_BIN, expected[63:32], 32'hFFFF_FFFF, "every region closed");
  set_gates(GATES_ALL);
  progress("status read within four cycles with the search region and then every region closed; regions reopened");

  // close the lanes at each offset
  carrier_follows_laser = 0;
  register_write(LOOP_GAINS, gains_word(3, 4, 4));
  omega = omega_of(1.3e6);
  write_omega_preload(omega);
  register_write(RHO_PRELOAD, RAMP_RHO);
  for (int offset = -1; offset <= 8; offset++) begin
    loop_load();
    carrier_start(1.3e6, 0.0);
    samp_wait(80);
    if (offset < 0) begin
      monotonic_drops = 1;
      drop_seen = 0;
      set_gates(SEARCH | LOOP);
      samp_wait(20);
      stream_stop(0);
    end else begin
      stream_stop(offset);
      set_gates(SEARCH | LOOP);
    end
    monotonic_drops = 0;
    samp_wait(20);
    set_gates(GATES_ALL);

    // check the preloads after a load
    loop_load();
    loop_status_push(omega_status, rho_status, loop_status, offload_count);
    check(rho_status === RAMP_RHO, $sformatf("lanes closed at offset %0d: RHO_STATUS %0d after a load, preload %0d",
                                             offset, $signed(rho_status), RAMP_RHO));
    check(omega_status === omega[47:16], $sformatf("lanes closed at offset %0d: OMEGA_STATUS %h after a load, expected %h",
                                                   offset, omega_status, omega[47:16]));
    carrier_start(1.3e6, 0.0);
    samp_wait(64);
    stream_stop(LATENCY + 4);
  end
  progress("lanes closed with in_valid high and at offsets 0 to 8: drained, no stale word, rho equal to its preload");

  // close a capture that cannot complete
  expected = load_expected("search_tone");
  length = load_stream("search_tone", 0);
  case_compare = 0;
  apply_config("search_tone");
  search_start(count_before);
  stream_case_words(60, 0);
  set_gates(LANES | LOOP);
  register_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "after closing a waiting capture");
  set_gates(GATES_ALL);
  register_expect(SEARCH_COUNT, {16'h0, count_before}, 32'hFFFF, "an aborted capture");
  run_search_case("search_tone");

  // close every region mid-capture
  length = load_stream("search_tone", 0);
  apply_config("search_tone");
  search_start(count_before);
  case_length = length;
  case_position = 0;
  case_gaps = 0;
  stream_source = SOURCE_CASE;
  samp_wait(60);
  set_gates(GATES_NONE);
  stream_stop(LATENCY + 4);
  set_gates(GATES_ALL);
  run_search_case("search_tone");
  samp_wait(SEARCH_BOUND + 400);
  register_expect(SEARCH_COUNT, 32'(count_before + 1), 32'hFFFF, "after a capture aborted by closing every region");
  progress("aborted captures reported nothing, and the next search used one whole block");

  // write the closed loop region
  set_gates(LANES | SEARCH);
  register_write(LOOP_GAINS, gains_word(4, 6, 5));
  omega = omega_of(-2.1e6);
  write_omega_preload(omega);
  register_write(RHO_PRELOAD, 32'(-RAMP_RHO));
  loop_load();
  set_gates(GATES_ALL);
  carrier_start(-2.1e6, 0.0);
  samp_wait(300);
  stream_stop(LATENCY + 4);
  set_gates(LANES | SEARCH);
  register_write(LOOP_GAINS, gains_word(5, 8, -1));
  set_gates(GATES_ALL);
  model_gains = shadow[LOOP_GAINS >> 2];
  carrier_start(-2.1e6, 0.0);
  samp_wait(300);
  stream_stop(LATENCY + 4);
  progress("gains and preloads written to the closed loop region took effect when it opened");

  // configure the closed search region
  expected = load_expected("search_window");
  length = load_stream("search_window", 0);
  set_gates(LANES | LOOP);
  apply_config("search_window");
  set_gates(GATES_ALL);
  search_start(count_before);
  stream_case_words(length, 0);
  search_wait(count_before, SEARCH_BOUND, "search_window configured while closed", completed);
  search_check(expected, "search_window configured while closed", peak_bin);

  // configure every closed region
  set_gates(GATES_NONE);
  register_write(LOCK_LEVEL, 32'd4000);
  register_write(OFFLOAD_THRESHOLD, 32'd123456);
  register_write(OFFLOAD_INTERVAL, 32'd9999);
  register_write(OFFLOAD_CTRL, 32'd1);
  register_write(SEARCH_WINDOW, 32'd300);
  register_write(PEAK_THRESHOLD, 32'd77);
  register_write(LOOP_GAINS, gains_word(6, 9, 7));
  register_expect(LOCK_LEVEL, 32'd4000, 32'hFFFF_FFFF, "written while closed");
  register_expect(OFFLOAD_INTERVAL, 32'd9999, 32'hFFFF_FFFF, "written while closed");
  register_write(OFFLOAD_CTRL, 32'd0);
  set_gates(GATES_ALL);
  progress("configuration written to each closed region was acknowledged and took effect");

  // close a locked loop
  check_lock_lost_closes();
endtask

// boot
task automatic test_boot();
  real release_ns;
  rst_samp_n = 0;
  rst_reg_n = 0;
  rst_tune_n = 0;
  #(90.0);
  port_armed = 1;
  laser_armed = 1;
  outputs_armed = 1;
  drops_allowed = 1;
  outputs_quiet = 1;
  #(20.0);
  rst_reg_n = 1;
  rst_tune_n = 1;
  shadow_reset();
  release_ns = $realtime + 20000.0;
  fork
    begin
      #(20000.0);
      rst_samp_n = 1;
    end
  join_none
  repeat (8) @(posedge clk_reg);
  register_expect(STATUS, 32'h6, 32'hFFFF_FFFF, "clk_samp held in reset");
  load_twiddles_bounded(0);
  check($realtime > release_ns, "twiddle writes were acknowledged while clk_samp was in reset");
  wait_ready(4000.0, "boot");
  drops_allowed = 0;
  set_gates(GATES_ALL);
  run_search_case("search_tone");
  progress("twiddles written from clk_reg's reset on waited for clk_samp, and the search matched");

  // spoil the store and boot again
  for (int t = 0; t < 256; t += 16) begin
    register_write(TWIDDLE_ADDR, t);
    register_write(TWIDDLE_DATA, ~twiddle_word(t));
  end
  power_up();
  load_twiddles();
  set_gates(GATES_ALL);
  run_search_case("search_tone");
  progress("twiddles loaded with the search region closed, and the search matched");
endtask

// drive a random state
task automatic random_traffic(input int cycles);
  logic [15:0] count_before;
  register_write(LOOP_GAINS, random_word());
  register_write(OMEGA_PRELOAD_LO, random_word());
  register_write(OMEGA_PRELOAD_HI, random_word());
  register_write(RHO_PRELOAD, random_word());
  register_write(SEARCH_WINDOW, random_word());
  register_write(PEAK_THRESHOLD, random_word() >> random_below(32));
  register_write(LOCK_LEVEL, random_word());
  register_write(OFFLOAD_THRESHOLD, random_word() >> random_below(24));
  register_write(OFFLOAD_INTERVAL, 100 + random_below(4000));
  register_write(OFFLOAD_CTRL, random_word());
  model_active = 0;
  drops_allowed = 1;
  set_gates(3'(random_word()) | LOOP);
  drops_allowed = 1;
  if (random_below(2) == 0) begin
    register_write(LOOP_CTRL, 32'h1);
  end
  random_density = 30 + random_below(71);
  stream_source = SOURCE_RANDOM;
  if (random_below(2) == 0) begin
    search_start(count_before);
  end
  samp_wait(cycles);
endtask

// write in the first cycle after a reset
task automatic write_at_release(input logic [15:0] address, input logic [31:0] data, output int cycles);
  reg_write = 1;
  reg_addr = address;
  reg_wdata = data;
  reg_req = 1;
  port_wait_ack(address, ACK_AFTER_RESET, ACK_HANG, cycles);
  port_release(1, address, data);
  shadow_write(address, data);
endtask

// align to a clk_reg quarter period
task automatic align_to_reg();
  @(posedge clk_reg);
  #(REG_PERIOD / 4.0);
endtask

// check tracking after a reset
task automatic check_tracking_after(input string context_text);
  set_gates(LANES | LOOP);
  loop_load();
  carrier_start(doppler_hz, 0.0);
  samp_wait(300);
  stream_stop(LATENCY + 4);
  progress($sformatf("%s: the loop tracked word for word after a LOOP_CTRL load", context_text));
endtask

// check laser moves against strobed steps
function automatic void check_laser_steps(input logic [19:0] start_value, input int up_before, input int down_before,
                                          input string context_text);
  int expected;
  expected = LASER_STEP * ((laser_steps_up - up_before) - (laser_steps_down - down_before));
  check(laser_signed(laser_offset - start_value) == expected,
        $sformatf("%s: laser_offset moved from %0d to %0d, its strobed steps add up to %0d", context_text,
                  laser_signed(start_value), laser_signed(laser_offset), expected));
endfunction

task automatic test_resets();
  string search_names [0:2];
  int delivered, dropped, latest;
  logic [31:0] value, peak_before;
  logic [31:0] stored [0:63];
  logic [19:0] laser_before;
  logic [15:0] count_before;
  int cycles, span, up_before, down_before, steps_before;
  string names [0:3];
  power_up();
  load_twiddles();
  carrier_follows_laser = 0;
  names = '{"clk_samp", "clk_reg", "clk_tune", "all three"};

  // reset clk_samp in mid-traffic
  random_traffic(1000 + random_below(2000));
  set_gates(LANES | LOOP);
  stream_stop(LATENCY + 4);
  laser_preload(laser_code_of(1.0e9), -1);
  configure_tracking(1.7e6, 1000, 4096, 1);
  set_gates(GATES_ALL);
  loop_load();
  carrier_start(1.7e6, 0.0);
  samp_wait(200);
  search_start(count_before);
  samp_wait(300 + random_below(1000));
  register_read(PEAK_BIN, peak_before);
  for (int i = 0; i < 64; i++) begin
    stored[i] = shadow[i];
  end
  laser_before = laser_offset;
  up_before = laser_steps_up;
  down_before = laser_steps_down;
  align_to_reg();
  pulse_resets(1, 0, 0, RESET_MINIMUM_NS + random_below(40));
  register_expect_bounded(ID, ID_VALUE, 32'hFFFF_FFFF, ACK_READ_REPLAY, "first cycle after a clk_samp reset");
  wait_ready(4000.0, "after a clk_samp reset");
  for (int i = 0; i < 64; i++) begin
    if (register_kind(16'(i << 2)) == KIND_SAMP_RW) begin
      register_expect(16'(i << 2), stored[i], 32'hFFFF_FFFF, "register file after a clk_samp reset");
    end
  end
  register_expect(PEAK_BIN, peak_before, 32'hFFFF_FFFF, "search status after a clk_samp reset");
  register_expect(SEARCH_COUNT, {16'h0, count_before}, 32'hFFFF, "search aborted by a clk_samp reset");
  check_laser_steps(laser_before, up_before, down_before, "clk_samp reset");
  drops_allowed = 0;
  stream_stop(LATENCY + 4);
  register_write(OFFLOAD_CTRL, 0);
  check_tracking_after("clk_samp reset, gains not rewritten");
  run_search_case("search_tone");
  progress("clk_samp reset: registers, status, laser and twiddles kept, gains in effect without a rewrite");

  // reset clk_reg in mid-traffic
  configure_tracking(1.7e6, 1000, 4096, 0);
  set_gates(GATES_ALL);
  loop_load();
  carrier_start(1.7e6, 0.0);
  samp_wait(200 + random_below(200));
  laser_before = laser_offset;
  model_active = 0;
  drops_allowed = 1;
  align_to_reg();
  rst_reg_n = 0;
  repeat (6) @(posedge clk_reg);
  #(REG_PERIOD / 4.0);
  reg_write = 0;
  reg_addr = ID;
  reg_req = 1;
  repeat (8 + random_below(4)) @(posedge clk_reg);
  #(REG_PERIOD / 4.0);
  rst_reg_n = 1;
  shadow_reset();
  port_wait_ack(ID, ACK_READ_REPLAY + 16, ACK_HANG, cycles);
  check(reg_rdata === ID_VALUE, $sformatf("a read held through a clk_reg reset returned %h", reg_rdata));
  port_release(0, ID, reg_rdata);
  samp_wait(16);
  outputs_quiet = 1;
  samp_wait(200);
  stream_stop(LATENCY + 4);
  // The replay closes the loop region, and its last push refills the loop status copies.
  for (int i = 0; i < 64; i++) begin
    if (register_kind(16'(i << 2)) != KIND_UNMAPPED && (i << 2) < OMEGA_STATUS) begin
      register_expect(16'(i << 2), i == (STATUS >> 2) ? 32'h3 : reset_value(16'(i << 2)), 32'hFFFF_FFFF,
                 "after a clk_reg reset");
    end
  end
  check(laser_offset == laser_before, "laser_offset changed across a clk_reg reset");
  configure_tracking(1.7e6, 1000, 4096, 0);
  check_tracking_after("clk_reg reset");
  progress("clk_reg reset: held read served after the replay, registers at reset values, regions closed");

  // reset clk_tune, then preload
  laser_preload(laser_code_of(-3.0e9), -1);
  align_to_reg();
  rst_tune_n = 0;
  #(RESET_MINIMUM_NS + random_below(30));
  check(laser_offset == 20'h0, $sformatf("laser_offset %0d at the end of a clk_tune reset", laser_signed(laser_offset)));
  align_to_reg();
  rst_tune_n = 1;
  preload_pending.push_back(laser_code_of(-1.5e9));
  write_at_release(LASER_PRELOAD, {12'h0, laser_code_of(-1.5e9)}, cycles);
  repeat (3) @(posedge clk_tune);
  #(TUNE_PERIOD / 4.0);
  check(laser_offset == laser_code_of(-1.5e9), "a preload written at the end of a clk_tune reset did not load");
  progress("clk_tune reset: laser cleared without a strobe, the next preload loaded");

  // resume steps after a clk_tune reset
  configure_tracking(1.7e6, 10, 4096, 1);
  laser_step_sign = 1;
  set_gates(LANES | LOOP);
  loop_load();
  model_active = 0;
  carrier_start(1.7e6, 0.0);
  wait_lock(20000.0, "before a clk_tune reset");
  phase_check = 0;
  wait_steps(laser_steps + 1, 2 * 4096, "before a clk_tune reset");
  rst_tune_n = 0;
  #(RESET_MINIMUM_NS);
  rst_tune_n = 1;
  steps_before = laser_steps;
  up_before = laser_steps_up;
  down_before = laser_steps_down;
  wait_steps(steps_before + 1, 4096 + 500, "after a clk_tune reset");
  check_laser_steps(20'h0, up_before, down_before, "offload after a clk_tune reset");
  stream_stop(LATENCY + 4);
  register_write(OFFLOAD_CTRL, 0);
  laser_step_sign = 0;
  progress("offload steps resumed from zero after a clk_tune reset");

  // reset at minimum length from random states
  for (int which = 0; which < 4; which++) begin
    random_traffic(500 + random_below(3000));
    laser_before = laser_offset;
    up_before = laser_steps_up;
    down_before = laser_steps_down;
    align_to_reg();
    #(random_uniform() * REG_PERIOD * 0.4);
    pulse_resets(which == 0 || which == 3, which == 1 || which == 3, which == 2 || which == 3, RESET_MINIMUM_NS);
    if (which >= 2) begin
      check(laser_offset == 20'h0, $sformatf("laser_offset %0d at the end of a minimum %s reset",
                                             laser_signed(laser_offset), names[which]));
      laser_before = 20'h0;
      up_before = laser_steps_up;
      down_before = laser_steps_down;
    end
    align_to_reg();
    value = random_word();
    write_at_release(OMEGA_PRELOAD_LO, value, cycles);
    stream_stop(LATENCY + 4);
    wait_ready(4000.0, $sformatf("after a minimum %s reset", names[which]));
    register_expect(OMEGA_PRELOAD_LO, value, 32'hFFFF_FFFF, $sformatf("write at the end of a minimum %s reset", names[which]));
    if (which == 1 || which == 3) begin
      register_expect(GATE_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("after a minimum %s reset", names[which]));
      register_expect(LOOP_GAINS, 32'h0, 32'hFFFF_FFFF, $sformatf("after a minimum %s reset", names[which]));
    end
    register_write(OFFLOAD_CTRL, 0);
    check_laser_steps(laser_before, up_before, down_before, $sformatf("minimum %s reset", names[which]));
    drops_allowed = 0;
    configure_tracking(1.7e6, 1000, 4096, 0);
    check_tracking_after($sformatf("minimum %s reset", names[which]));
  end
  run_search_case("search_tone");
  progress("minimum-length resets from a random state: port, loop, laser and twiddles as specified");

  // sweep resets across transfers
  // Steps of 1 ns put the reset in every cycle of every clock that a transfer crosses.
  set_gates(GATES_ALL);
  register_write(OMEGA_PRELOAD_LO, 32'h1234_5678);
  span = (last_ack_cycles + 2) * 5;
  for (int reset = 0; reset < 2; reset++) begin
    for (int offset = 0; offset <= span; offset++) begin
      sweep_config_write(reset, offset);
    end
  end
  progress($sformatf("clk_samp and clk_reg resets at each nanosecond of a configuration write (%0d ns)", span));

  set_gates(GATES_ALL);
  register_write(GATE_CTRL, {29'h0, LANES | SEARCH});
  span = (last_ack_cycles + 2) * 5;
  for (int reset = 0; reset < 2; reset++) begin
    for (int offset = 0; offset <= span; offset++) begin
      sweep_status_push(reset, offset);
    end
  end
  progress($sformatf("clk_samp and clk_reg resets at each nanosecond of a status push (%0d ns)", span));

  laser_preload(laser_code_of(0.5e9), -1);
  span = (last_ack_cycles + 2) * 5;
  for (int reset = 0; reset < 2; reset++) begin
    for (int offset = 0; offset <= span; offset++) begin
      sweep_laser_preload(reset, offset);
    end
  end
  progress($sformatf("clk_reg and clk_tune resets at each nanosecond of a laser preload (%0d ns)", span));

  // sweep a clk_samp reset across a search status push
  // The three seeds share the offsets, each taking every third cycle, which still meets every clk_reg phase. Three
  // cases in turn keep the old copies, the interrupted search and the next search apart.
  set_gates(GATES_ALL);
  search_names = '{"search_tone", "search_window", "search_threshold"};
  latest = 1;
  search_clean(search_names[latest], 0, "before the search push sweep");
  delivered = 0;
  dropped = 0;
  for (int offset = PUSH_SWEEP_FIRST + (seed + 2) % 3; offset <= PUSH_SWEEP_LAST; offset += 3) begin
    sweep_search_push(search_names[(latest + 1) % 3], offset, delivered, dropped);
    latest = (latest + 2) % 3;
    search_clean(search_names[latest], 1, $sformatf("next search after a clk_samp reset at cycle %0d of a push", offset));
  end
  search_clean(search_names[(latest + 1) % 3], 0, "after the search push sweep");
  check(delivered > 0 && dropped > 0, $sformatf("the resets did not straddle the search push: %0d delivered, %0d not",
                                                delivered, dropped));
  progress($sformatf("clk_samp resets across a search status push: %0d pushes arrived whole, %0d were dropped", delivered,
                     dropped));
  progress("every search after those resets reported its own status once, and the count went on after the last");

  // reset around a loss of lock
  check_lock_lost_resets();
  check_lock_lost_register_replay();
  check_lock_lost_samp_replay();
endtask

// read the search status copies
task automatic read_search_status(output logic [127:0] status);
  register_read(PEAK_BIN, status[31:0]);
  register_read(PEAK_MAG, status[63:32]);
  register_read(SEARCH_CYCLES, status[95:64]);
  register_read(SEARCH_COUNT, status[127:96]);
endtask

// capture one search case
task automatic search_capture(input string name, output int last_cycle);
  logic [15:0] count_before;
  case_length = load_stream(name, 0);
  case_compare = 0;
  apply_config(name);
  search_start(count_before);
  case_position = 0;
  case_gaps = 0;
  stream_source = SOURCE_CASE;
  wait (stream_source == SOURCE_IDLE);
  last_cycle = samp_cycle;
endtask

// run a search without a reset
// After a clk_samp reset the count may restart at one or go on from the copy, so only a search with no reset
// before it is held to one more than the copy.
task automatic search_clean(input string name, input bit after_reset, input string context_text);
  logic [127:0] previous, status, later;
  logic [63:0] expected;
  logic [15:0] count;
  int last_cycle;
  expected = load_expected(name);
  read_search_status(previous);
  search_capture(name, last_cycle);
  model_active = 0;
  forever begin
    register_read(PEAK_BIN, status[31:0]);
    if (status[31:0] === expected[63:32] || samp_cycle - last_cycle > SEARCH_BOUND + 600) begin
      break;
    end
  end
  read_search_status(status);
  count = previous[111:96];
  check(status[31:0] === expected[63:32] && status[63:32] === expected[31:0],
        $sformatf("%s: PEAK_BIN %h and PEAK_MAG %h, expected %h and %h", context_text, status[31:0], status[63:32],
                  expected[63:32], expected[31:0]));
  check(status[95:64] === reference_search_cycles, $sformatf("%s: SEARCH_CYCLES %0d, earlier searches took %0d",
                                                            context_text, status[95:64], reference_search_cycles));
  if (after_reset) begin
    check(status[111:96] == 16'd1 || status[111:96] == 16'(count + 1) || status[111:96] == 16'(count + 2),
          $sformatf("%s: SEARCH_COUNT %0d after %0d, neither a restart nor a continuation", context_text, status[111:96],
                    count));
  end else begin
    check(status[111:96] == 16'(count + 1), $sformatf("%s: SEARCH_COUNT %0d after %0d, expected one more", context_text,
                                                      status[111:96], count));
  end

  // watch for a late or repeated push
  samp_wait(1000);
  read_search_status(later);
  check(later === status, $sformatf("%s: the search status changed from %h to %h with no search running", context_text,
                                    status, later));
endtask

// reset clk_samp during a search status push
// The peak is known a fixed SEARCH_CYCLES after the capture's last word, so the offset is counted from there.
task automatic sweep_search_push(input string name, input int offset, inout int delivered, inout int dropped);
  logic [127:0] previous, status;
  logic [63:0] expected;
  int last_cycle;
  string context_text;
  context_text = $sformatf("clk_samp reset at cycle %0d of a search status push", offset);
  expected = load_expected(name);
  read_search_status(previous);
  search_capture(name, last_cycle);
  wait (samp_cycle >= last_cycle + 1 + LATENCY + reference_search_cycles + offset);
  #(samp_period * 0.3);
  pulse_resets(1, 0, 0, RESET_MINIMUM_NS);
  wait_ready(4000.0, context_text);
  drops_allowed = 0;
  read_search_status(status);
  if (status === previous) begin
    dropped++;
  end else begin
    delivered++;
    check(status[31:0] === expected[63:32] && status[63:32] === expected[31:0] &&
          status[95:64] === reference_search_cycles && status[111:96] == 16'(previous[111:96] + 1),
          $sformatf("%s: status copies %h are neither the old push %h nor the new search's", context_text, status, previous));
  end
  register_expect(ID, ID_VALUE, 32'hFFFF_FFFF, context_text);
endtask

// hold a request through a reset
task automatic request_through_reset(input logic [15:0] address, input logic [31:0] data, input int offset_ns,
                                     input bit samp, input bit register, input bit tune, output bit acked_first);
  int cycles;
  port_request(1, address, data);
  acked_first = 0;
  for (int step = 0; step < offset_ns; step++) begin
    #(1.0);
    if (!acked_first && reg_ack === 1'b1) begin
      acked_first = 1;
      reg_req = 0;
    end
  end
  pulse_resets(samp, register, tune, RESET_MINIMUM_NS);
  if (!acked_first) begin
    port_wait_ack(address, ACK_AFTER_RESET, ACK_HANG, cycles);
    port_release(1, address, data);
    shadow_write(address, data);
  end else begin
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
    end
    if (!register) begin
      shadow_write(address, data);
    end
  end
endtask

// reset during a configuration write
task automatic sweep_config_write(input int reset, input int offset_ns);
  logic [31:0] value, omega_status, rho_status, loop_status, offload_count;
  bit acked_first;
  string context_text;
  context_text = $sformatf("%s reset %0d ns into a configuration write", reset ? "clk_reg" : "clk_samp", offset_ns);
  stream_stop(LATENCY + 4);
  set_gates(GATES_ALL);
  value = random_word();
  request_through_reset(OMEGA_PRELOAD_LO, value, offset_ns, reset == 0, reset == 1, 0, acked_first);
  wait_ready(4000.0, context_text);
  drops_allowed = 0;
  register_expect(OMEGA_PRELOAD_LO, shadow[OMEGA_PRELOAD_LO >> 2], 32'hFFFF_FFFF, context_text);
  set_gates(LOOP);
  register_write(LOOP_CTRL, 32'h1);
  loop_status_push(omega_status, rho_status, loop_status, offload_count);
  check(omega_status[15:0] === shadow[OMEGA_PRELOAD_LO >> 2][31:16],
        $sformatf("%s: OMEGA_STATUS %h after a load, preload %h", context_text, omega_status,
                  shadow[OMEGA_PRELOAD_LO >> 2]));
endtask

// reset during a status push
task automatic sweep_status_push(input int reset, input int offset_ns);
  logic [31:0] omega_status, rho_status, loop_status, offload_count, old_omega, old_rho, new_omega, new_rho;
  bit acked_first;
  string context_text;
  context_text = $sformatf("%s reset %0d ns into a status push", reset ? "clk_reg" : "clk_samp", offset_ns);
  stream_stop(LATENCY + 4);
  set_gates(GATES_ALL);
  register_write(OMEGA_PRELOAD_LO, random_word());
  register_write(RHO_PRELOAD, random_word());
  register_write(LOOP_CTRL, 32'h1);
  loop_status_push(old_omega, old_rho, loop_status, offload_count);
  register_write(OMEGA_PRELOAD_LO, random_word());
  register_write(RHO_PRELOAD, random_word());
  register_write(LOOP_CTRL, 32'h1);
  new_omega = {shadow[OMEGA_PRELOAD_HI >> 2][15:0], shadow[OMEGA_PRELOAD_LO >> 2][31:16]};
  new_rho = shadow[RHO_PRELOAD >> 2];
  if (reset == 1) begin
    old_omega = 0;
    old_rho = 0;
  end

  // push by closing the loop
  request_through_reset(GATE_CTRL, {29'h0, LANES | SEARCH}, offset_ns, reset == 0, reset == 1, 0, acked_first);
  wait_ready(4000.0, context_text);
  drops_allowed = 0;
  register_read(OMEGA_STATUS, omega_status);
  register_read(RHO_STATUS, rho_status);

  // A push of the state that a clk_samp reset cleared is also whole.
  check((omega_status === old_omega && rho_status === old_rho) ||
        (omega_status === new_omega && rho_status === new_rho) || (omega_status === 0 && rho_status === 0),
        $sformatf("%s: OMEGA_STATUS %h and RHO_STATUS %h are neither the old push (%h, %h) nor the new (%h, %h)",
                  context_text, omega_status, rho_status, old_omega, old_rho, new_omega, new_rho));
  register_expect(ID, ID_VALUE, 32'hFFFF_FFFF, context_text);
endtask

// reset during a laser preload
task automatic sweep_laser_preload(input int reset, input int offset_ns);
  logic [19:0] old_value, new_value;
  bit acked_first;
  string context_text;
  context_text = $sformatf("%s reset %0d ns into a laser preload", reset ? "clk_tune" : "clk_reg", offset_ns);
  old_value = laser_offset;
  new_value = 20'(random_word());

  // A preload whose acknowledge a reset lost is served again, so it may be strobed twice.
  preload_pending.delete();
  preload_pending.push_back(new_value);
  preload_pending.push_back(new_value);
  request_through_reset(LASER_PRELOAD, {12'h0, new_value}, offset_ns, 0, reset == 0, reset == 1, acked_first);
  wait_ready(4000.0, context_text);
  drops_allowed = 0;
  repeat (3) @(posedge clk_tune);
  #(TUNE_PERIOD / 4.0);
  if (reset == 0) begin
    check(laser_offset == old_value || laser_offset == new_value,
          $sformatf("%s: laser_offset %0d, neither old %0d nor new %0d", context_text, laser_signed(laser_offset),
                    laser_signed(old_value), laser_signed(new_value)));
  end else begin
    check(laser_offset == new_value || (laser_offset == 20'h0 && laser_last_preload == new_value),
          $sformatf("%s: laser_offset %0d, and %0d was never loaded", context_text, laser_signed(laser_offset),
                    laser_signed(new_value)));
  end
  preload_pending.delete();
  register_expect(ID, ID_VALUE, 32'hFFFF_FFFF, context_text);
endtask

// forbid steps for some intervals
task automatic hold_steps(input int intervals, input string reason);
  laser_forbidden_reason = reason;
  laser_steps_forbidden = 1;
  samp_wait(intervals * laser_interval);
  laser_steps_forbidden = 0;
endtask

// laser
task automatic test_laser();
  logic [31:0] peak_bin, omega_status;
  logic [19:0] laser_before;
  int steps_before, up_before, down_before, load_cycle, threshold;
  real omega_hz;
  power_up();
  load_twiddles();

  // hold steps while the offload is disabled
  laser_delay_ns = 100.0;
  laser_step_sign = 1;
  laser_preload(laser_code_of(WORKLOAD_LASER_HZ), -1);
  omega_hz = 150.0e6;
  configure_tracking(omega_hz, 1000, 4096, 0);
  set_gates(LANES | LOOP);
  loop_load();
  model_active = 0;
  carrier_start(WORKLOAD_LASER_HZ + omega_hz + 0.4e6, DOPPLER_RATE);
  wait_lock(20000.0, "offload disabled");
  hold_steps(8, "while OFFLOAD_CTRL enable was clear");
  register_expect(LOOP_STATUS, 32'h1, 32'h1, "offload disabled");
  register_read(OMEGA_STATUS, omega_status);
  check(($signed(omega_status) >>> 8) > 1000, $sformatf("offload disabled: omega integer part %0d, not beyond the threshold",
                                                       $signed(omega_status) >>> 8));
  register_write(OFFLOAD_CTRL, 32'h1);
  wait_steps(laser_steps + 3, 4 * 4096, "offload enabled");
  progress($sformatf("no step in 8 intervals with the offload disabled, %0d steps once enabled", laser_steps));

  // clear the enable between steps
  // A step already in transfer when the write lands still arrives, so the check starts after the loop's drain bound.
  register_write(OFFLOAD_CTRL, 32'h0);
  samp_wait(STEP_DRAIN_CYCLES);
  hold_steps(4, "after OFFLOAD_CTRL enable was cleared");
  register_write(OFFLOAD_CTRL, 32'h1);
  wait_steps(laser_steps + 1, 2 * 4096, "offload enabled again");
  progress("clearing OFFLOAD_CTRL enable stopped the steps, setting it again resumed them");

  // step through a clk_samp reset
  phase_check = 0;
  laser_before = laser_offset;
  up_before = laser_steps_up;
  down_before = laser_steps_down;
  align_to_reg();
  pulse_resets(1, 0, 0, RESET_MINIMUM_NS);
  wait_ready(4000.0, "after a clk_samp reset during offload");
  check_laser_steps(laser_before, up_before, down_before, "clk_samp reset during offload");
  drops_allowed = 0;

  // reload the loop from the ephemeris
  stream_stop(LATENCY + 4);
  write_omega_preload(omega_of(carrier_frequency() + 0.3e6));
  loop_load();
  model_active = 0;
  stream_source = SOURCE_CARRIER;
  wait_lock(20000.0, "laser R4 after the clk_samp reset");
  wait_steps(laser_steps + 2, 3 * 4096, "laser R4 after the clk_samp reset");
  phase_check = 0;
  check_laser_steps(laser_before, up_before, down_before, "offload across a clk_samp reset");
  progress($sformatf("R4: %0d steps of one each, laser_offset kept through a clk_samp reset", laser_steps));

  // settle in 1 us, cross the threshold
  stream_stop(LATENCY + 4);
  laser_delay_ns = 1000.0;
  phase_error_max = 0.0;
  omega_hz = carrier_frequency();
  write_omega_preload(omega_of(omega_hz));
  threshold = $rtoi(omega_hz / (OMEGA_LSB_HZ * 16777216.0)) - 1200;
  register_write(OFFLOAD_THRESHOLD, threshold);
  steps_before = laser_steps;
  loop_load();
  model_active = 0;
  load_cycle = samp_cycle;
  stream_source = SOURCE_CARRIER;
  wait_lock(20000.0, "laser R6, 1 us settling");
  samp_wait(4 * 4096 + 2000 - (samp_cycle - load_cycle));
  check(laser_steps - steps_before >= 2 && laser_steps - steps_before <= 4,
        $sformatf("%0d steps while the residual crossed the threshold, expected 2 to 4", laser_steps - steps_before));
  steps_before = laser_steps;
  samp_wait(2 * 4096);
  check(laser_steps == steps_before, "offload steps went on below the threshold");
  phase_check = 0;
  $display("FIGURE laser_phase_error_max_mrad %0.1f", 1000.0 * phase_error_max);
  progress($sformatf("R6: 1 us laser settling through the threshold, largest phase error %0.3f rad", phase_error_max));

  // settle in 100 us
  stream_stop(LATENCY + 4);
  laser_delay_ns = 100000.0;
  phase_error_max = 0.0;
  write_omega_preload(omega_of(carrier_frequency()));
  register_write(OFFLOAD_THRESHOLD, 1000);
  steps_before = laser_steps;
  loop_load();
  model_active = 0;
  stream_source = SOURCE_CARRIER;
  wait_lock(20000.0, "laser R6, 100 us settling");
  while (samp_cycle - last_load_cycle < 140000) begin
    samp_wait(5000);
    register_expect(LOOP_STATUS, 32'h1, 32'h1, "laser R6, 100 us settling");
  end
  check(laser_steps - steps_before >= 30, $sformatf("%0d steps in 140 us", laser_steps - steps_before));
  phase_check = 0;
  $display("FIGURE laser_slow_phase_error_max_mrad %0.1f", 1000.0 * phase_error_max);
  progress($sformatf("R6: 100 us laser settling, %0d steps, largest phase error %0.3f rad", laser_steps - steps_before,
                     phase_error_max));

  // fade the samples
  laser_delay_ns = 100.0;
  wait_lock(20000.0, "before the fades");
  phase_check = 0;
  write_loop_status(32'h2);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "before the fades");
  carrier_fade = FADE_STOP;
  samp_wait(100);
  laser_forbidden_reason = "while the samples were stopped";
  laser_steps_forbidden = 1;
  samp_wait(9000);
  laser_steps_forbidden = 0;
  register_expect(LOOP_STATUS, 32'h0, 32'h1, "samples stopped");
  expect_loop_status(32'h2, 32'hFFFF_FFFF, "samples stopped while locked");
  write_loop_status(32'h2);
  carrier_fade = FADE_NONE;
  wait_lock(20000.0, "after samples stopped");
  phase_check = 0;

  // clear again once the lock has held for a push period
  // The loop can lock on the first block after the samples resume and lose it on the next, which is a loss too.
  samp_wait(PUSH_PERIOD + TAKE_MARGIN);
  write_loop_status(32'h2);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "locked for a push period after the samples resumed");
  carrier_fade = FADE_NOISE;
  samp_wait(1024 + 200);
  laser_forbidden_reason = "while the samples were noise";
  laser_steps_forbidden = 1;
  samp_wait(9000);
  laser_steps_forbidden = 0;
  register_expect(LOOP_STATUS, 32'h0, 32'h1, "samples turned to noise");
  expect_loop_status(32'h2, 32'hFFFF_FFFF, "samples turned to noise while locked");
  write_loop_status(32'h2);
  carrier_fade = FADE_NONE;
  wait_lock(20000.0, "after noise");
  progress("fades: stopped samples and noise each set LOCK_LOST while the loop was locked");
  wait_steps(laser_steps + 1, 2 * 4096 + 500, "after the fades");
  phase_check = 0;
  progress("fades: no offload step while samples were stopped or noise, steps resumed after");

  // saturate the laser offset, the modelled laser held where it is
  laser_model_held = 1;
  laser_preload(20'd524280, -1);
  wait_steps(laser_steps + 2, 2 * 4096 + 500, "steps into the laser offset's limit");
  check(laser_signed(laser_offset) == 524287, $sformatf("laser_offset %0d after steps past its limit",
                                                        laser_signed(laser_offset)));
  laser_model_held = 0;
  progress("steps saturated laser_offset at 524287");

  // run two passes 8 GHz apart
  set_gates(GATES_NONE);
  stream_stop(LATENCY + 4);
  register_write(OFFLOAD_CTRL, 0);
  laser_step_sign = 0;
  laser_preload(laser_code_of(-4.2e9), -1);
  configure_tracking(-300.0e6, 1000, 4096, 0);
  set_gates(GATES_ALL);
  loop_load();
  model_active = 0;
  samp_wait(200);
  carrier_start(-4.5e9 + 37.3e6, DOPPLER_RATE);
  search_on_carrier(-300.0e6, "pass ending near -4.5 GHz", peak_bin);
  set_gates(GATES_NONE);
  stream_stop(LATENCY + 4);
  laser_preload(laser_code_of(4.2e9), -1);
  configure_tracking(0.0, 1000, 4096, 0);
  set_gates(GATES_ALL);
  loop_load();
  model_active = 0;
  samp_wait(200);
  check(laser_offset == laser_code_of(4.2e9), "the second pass's preload is not on laser_offset before its capture");
  carrier_start(4.5e9 - 37.3e6, DOPPLER_RATE);
  search_on_carrier(0.0, "pass starting near +4.5 GHz", peak_bin);
  set_gates(LANES | LOOP);
  wait_lock(20000.0, "second pass");
  phase_check = 0;
  stream_stop(LATENCY + 4);
  progress("R7: the second pass's preload reached laser_offset before its capture, first peak within one bin");

  // reset clk_reg during preloads
  for (int offset = 0; offset < 60; offset += 7) begin
    sweep_laser_preload(0, offset);
  end
  progress("clk_reg resets during laser preloads left only old or new values on laser_offset");
endtask
