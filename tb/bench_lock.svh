// Sticky loss of lock

localparam int PUSH_PERIOD = 4096;
localparam int LOCK_WORDS = 1300;
localparam int COUNT_RHO = 65536;
localparam int TAKE_MARGIN = 200;
localparam logic [31:0] NEVER_LOCKS = 32'h0000_3FFF;
localparam int RESET_LOCK_LEVEL = 6144;

// clk_reg reset sweep across a lock block, cycles before a block's last word
localparam int REPLAY_SWEEP_STEP = 32;
localparam int REPLAY_SWEEP_LAST = 1023;

// launch cycle of one measured loop status push
int launch_reference = -1;

// read LOOP_STATUS
task automatic expect_loop_status(input logic [31:0] expected, input logic [31:0] mask, input string context_text);
  register_expect(LOOP_STATUS, expected, mask, context_text);
endtask

// write LOOP_STATUS
task automatic write_loop_status(input logic [31:0] data);
  register_write_bounded(LOOP_STATUS, data, ACK_READ);
endtask

// drop losses not yet pushed
// Closing the loop region pushes any loss still pending, so the clear after it starts from nothing.
task automatic flush_lock_lost();
  logic [2:0] gates;
  gates = shadow[GATE_CTRL >> 2][2:0];
  if (gates[2]) begin
    register_write(GATE_CTRL, {29'h0, gates & ~LOOP});
    register_write(GATE_CTRL, {29'h0, gates});
  end
  write_loop_status(32'h2);
endtask

// wait for a clk_samp cycle
// Loops on the clock edge stay cheap where a wait on an expression would add a trigger to every copy of the task.
task automatic wait_cycle(input int cycle, input string context_text);
  if (samp_cycle > cycle) begin
    fail($sformatf("%s: cycle %0d was planned, the bench is already at %0d", context_text, cycle, samp_cycle));
  end
  while (samp_cycle < cycle) begin
    @(posedge clk_samp);
  end
endtask

// run the loop as a word counter
// With the gains off and a matched carrier ramp, every word adds COUNT_RHO to omega nine cycles after it enters, so
// OMEGA_STATUS counts the words that a push has seen. The constellation stays still and the detector locks.
task automatic start_counting_loop();
  stream_stop(LATENCY + 4);
  register_write(OFFLOAD_CTRL, 32'h0);
  register_write(LOOP_GAINS, 32'h0);
  write_omega_preload(48'h0);
  register_write(RHO_PRELOAD, COUNT_RHO);
  register_write(LOCK_LEVEL, 32'd6144);
  if (shadow[GATE_CTRL >> 2][2:0] != (LANES | LOOP)) begin
    set_gates(LANES | LOOP);
  end
  loop_load();
  model_active = 0;
  phase_check = 0;
  carrier_follows_laser = 0;
  carrier_noise = 3.0;
  gap_capture = -1;
  carrier_start(0.0, COUNT_RHO * OMEGA_LSB_HZ * 1.0e9 / samp_period);
  doppler_origin_ns = $realtime + 9.0 * samp_period;
endtask

// find the launch cycle of a push
// A push takes omega in its launch cycle L, when every word n with n + 9 <= L has added its rate step.
task automatic find_launch(input bit check_period, input string context_text);
  logic [31:0] previous, value, later;
  int start;
  register_read(OMEGA_STATUS, previous);
  start = samp_cycle;
  value = previous;
  while (value == previous || value == 32'h0) begin
    if (samp_cycle - start > 2 * PUSH_PERIOD + 1000) begin
      fail($sformatf("%s: OMEGA_STATUS stayed at %h for two push periods", context_text, value));
      return;
    end
    register_read(OMEGA_STATUS, value);
  end
  launch_reference = carrier_first_capture + value + 8;
  if (check_period) begin
    wait_cycle(launch_reference + PUSH_PERIOD + TAKE_MARGIN, context_text);
    register_read(OMEGA_STATUS, later);
    check(later == value + PUSH_PERIOD, $sformatf("%s: OMEGA_STATUS counted %0d words and then %0d, not one push period more",
                                                  context_text, value, later));
  end
  progress($sformatf("%s: a loop status push launched in cycle %0d after %0d words", context_text, launch_reference,
                     value));
endtask

// next launch at or after a cycle
function automatic int next_launch(input int earliest);
  int periods;
  periods = 0;
  if (earliest > launch_reference) begin
    periods = (earliest - launch_reference + PUSH_PERIOD - 1) / PUSH_PERIOD;
  end
  return launch_reference + periods * PUSH_PERIOD;
endfunction

// first launch at which the counting loop is locked
function automatic int locked_launch();
  int earliest;
  earliest = samp_cycle + 100;
  if (earliest < carrier_first_capture + LOCK_WORDS) begin
    earliest = carrier_first_capture + LOCK_WORDS;
  end
  return next_launch(earliest);
endfunction

// lose lock once and let a push carry it
// The gap falls early in a push period, so the loop locks again before the next launch.
task automatic push_one_loss(input string context_text, output int launch);
  int gap_launch;
  gap_launch = locked_launch();
  gap_capture = gap_launch + 300;
  launch = gap_launch + PUSH_PERIOD;
  wait_cycle(launch + TAKE_MARGIN, context_text);
  expect_loop_status(32'h3, 32'hFFFF_FFFF, $sformatf("%s: a gap recovered within the push period", context_text));
endtask

// take edge of the push launched in a cycle
// The request rises on clk_samp edge L + 1 and crosses a two-stage synchronizer, so the copies change on the third
// clk_reg edge after it.
function automatic int take_edge(input int launch);
  real request_ns;
  int first;
  request_ns = samp_time_origin + launch * samp_period;
  first = $rtoi($floor((request_ns - reg_time_origin) / REG_PERIOD)) + 2;
  return first + 2;
endfunction

// access on a planned clk_reg edge
// The pin register takes the request on the edge after it rises, and the port serves it on the next.
task automatic access_on_edge(input bit write, input logic [15:0] address, input logic [31:0] data, input int edge_number,
                              input string context_text, output logic [31:0] read_data);
  int cycles;
  if (reg_cycle > edge_number - 3) begin
    fail($sformatf("%s: clk_reg edge %0d was planned, the bench is already at %0d", context_text, edge_number,
                   reg_cycle));
  end
  forever begin
    @(posedge clk_reg);
    #(REG_PERIOD / 4.0);
    if (reg_cycle >= edge_number - 2) begin
      break;
    end
  end
  if (reg_ack !== 1'b0 || access_pending) begin
    fail($sformatf("%s: the port is busy before a planned access", context_text));
  end
  reg_write = write;
  reg_addr = address;
  reg_wdata = write ? data : random_word();
  reg_req = 1;
  port_wait_ack(address, 0, ACK_HANG, cycles);
  check(reg_cycle == edge_number, $sformatf("%s: %s acknowledged on clk_reg edge %0d, planned %0d", context_text,
                                            register_name(address), reg_cycle, edge_number));
  read_data = reg_rdata;
  port_release(write, address, read_data);
endtask

// access in the first clk_reg cycle after a reset
task automatic access_at_release(input bit write, input logic [15:0] address, input logic [31:0] data, input int bound,
                                 output logic [31:0] read_data, output int cycles);
  reg_write = write;
  reg_addr = address;
  reg_wdata = write ? data : random_word();
  reg_req = 1;
  port_wait_ack(address, bound, ACK_HANG, cycles);
  read_data = reg_rdata;
  port_release(write, address, read_data);
endtask

// watch the next request, with or without a gap after it
task automatic watch_request(input bit with_gap, input int offset);
  first_drop_capture = -1;
  request_cycle = -1;
  gap_after_request = offset;
  gap_request_armed = with_gap;
  gap_armed_ns = $realtime;
  request_watch = 1;
endtask

// losses on a counting loop
task automatic check_lock_lost_losses();
  logic [31:0] value;
  int launch, seen;
  start_counting_loop();
  find_launch(1, "loss of lock");
  write_loop_status(32'h2);

  // lose lock for one word between two pushes
  launch = locked_launch();
  wait_cycle(launch + TAKE_MARGIN, "one-word gap");
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "counting loop locked");
  gap_capture = launch + 400;
  wait_cycle(launch + 600, "one-word gap");
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "a loss before its push");
  seen = -1;
  while (seen < 0 && samp_cycle < launch + PUSH_PERIOD + 400) begin
    register_read(LOOP_STATUS, value);
    check(value[0], "LOOP_STATUS.locked showed a fall that recovered between two pushes");
    if (value[1]) begin
      seen = samp_cycle;
    end
  end
  check(value == 32'h3, $sformatf("a one-word gap that recovered before the next push: LOOP_STATUS %h, expected 3",
                                  value));
  check(seen >= launch + PUSH_PERIOD, $sformatf("LOCK_LOST rose in cycle %0d, before the push launched in cycle %0d",
                                                seen, launch + PUSH_PERIOD));
  write_loop_status(32'h2);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "after clearing LOCK_LOST");
  progress($sformatf("a one-word gap at cycle %0d showed in LOCK_LOST at cycle %0d, after the next push; locked never read 0",
                     launch + 400, seen));

  // fall on each cycle around a launch
  // A fall decided in the launch cycle misses that push and goes with the next.
  for (int offset = -2; offset <= 1; offset++) begin
    launch = next_launch(samp_cycle + 100);
    gap_capture = launch + offset;
    wait_cycle(launch + TAKE_MARGIN, "gap around a launch");
    expect_loop_status(offset < 0 ? 32'h2 : 32'h1, 32'hFFFF_FFFF,
                       $sformatf("gap decided %0d cycles from a launch, read after that push", offset));
    if (offset >= 0) begin
      wait_cycle(launch + PUSH_PERIOD + TAKE_MARGIN, "gap around a launch");
      expect_loop_status(32'h3, 32'hFFFF_FFFF,
                         $sformatf("gap decided %0d cycles from a launch, read after the next push", offset));
    end
    write_loop_status(32'h2);
  end
  progress("gaps decided two and one cycles before a launch went with that push, in and after it with the next");

  // judge one block below the level
  launch = next_launch(samp_cycle + 100);
  wait_cycle(launch + TAKE_MARGIN, "block judged low");
  register_write(LOCK_LEVEL, NEVER_LOCKS);
  samp_wait(1100);
  register_write(LOCK_LEVEL, 32'd6144);
  wait_cycle(launch + PUSH_PERIOD + TAKE_MARGIN, "block judged low");
  expect_loop_status(32'h3, 32'hFFFF_FFFF, "a block judged below LOCK_LEVEL, then locked again");
  write_loop_status(32'h2);
  stream_stop(LATENCY + 4);
  progress("a block judged below LOCK_LEVEL while locked set LOCK_LOST");
endtask

// LOOP_STATUS writes
task automatic check_lock_lost_writes();
  logic [15:0] addresses [$];
  logic [15:0] neighbours [$];
  logic [31:0] snapshot [$];
  logic [31:0] value;
  int launch;
  addresses = '{ID, STATUS, GATE_CTRL, LOOP_GAINS, OMEGA_PRELOAD_LO, OMEGA_PRELOAD_HI, RHO_PRELOAD, SEARCH_WINDOW,
                PEAK_THRESHOLD, LOCK_LEVEL, OFFLOAD_THRESHOLD, OFFLOAD_INTERVAL, OFFLOAD_CTRL, TWIDDLE_ADDR,
                LASER_PRELOAD, PEAK_BIN, PEAK_MAG, SEARCH_CYCLES, SEARCH_COUNT, OMEGA_STATUS, RHO_STATUS,
                OFFLOAD_COUNT};
  start_counting_loop();
  find_launch(1, "LOOP_STATUS writes");
  write_loop_status(32'h2);
  push_one_loss("LOOP_STATUS writes", launch);

  // write without bit 1
  write_loop_status(32'h0);
  expect_loop_status(32'h3, 32'hFFFF_FFFF, "after writing 0 to LOOP_STATUS");
  write_loop_status(32'hFFFF_FFFD);
  expect_loop_status(32'h3, 32'hFFFF_FFFF, "after writing FFFFFFFD to LOOP_STATUS");

  // write bit 1 one address bit away
  foreach (addresses[i]) begin
    register_read(addresses[i], value);
    snapshot.push_back(value);
  end
  for (int bit_index = 2; bit_index < 16; bit_index++) begin
    neighbours.push_back(LOOP_STATUS ^ 16'(1 << bit_index));
  end
  foreach (neighbours[i]) begin
    register_write(neighbours[i], 32'h2);
  end
  expect_loop_status(32'h3, 32'hFFFF_FFFF, "after writing 2 one address bit away from LOOP_STATUS");
  foreach (addresses[i]) begin
    register_expect(addresses[i], register_kind(addresses[i]) == KIND_SAMP_RW ? shadow[addresses[i] >> 2] : snapshot[i],
                    32'hFFFF_FFFF, "after writes of 2 one address bit away from LOOP_STATUS");
  end
  register_write(RHO_PRELOAD, COUNT_RHO);
  check(launch + PUSH_PERIOD > samp_cycle, "the register comparison straddled a loop status push");

  // clear with bit 1
  write_loop_status(32'h2);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "after writing 2 to LOOP_STATUS");
  push_one_loss("LOOP_STATUS writes", launch);
  write_loop_status(32'hFFFF_FFFF);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "after writing FFFFFFFF to LOOP_STATUS");
  progress("LOOP_STATUS: writes without bit 1 and writes elsewhere kept LOCK_LOST, bit 1 cleared it, LOCKED unchanged");

  check_clear_on_take();
endtask

// meet a push with a clear
// Two reads find the edge on which the copies change, then clears land one edge before it, on it and after it.
task automatic check_clear_on_take();
  logic [31:0] value, final_value;
  int launch, take, first_new;
  string context_text;
  first_new = 1;
  for (int probe = 0; probe < 5; probe++) begin
    launch = next_launch(samp_cycle + 2100);
    gap_capture = launch - 2000;
    take = take_edge(launch);
    wait_cycle(launch - 100, "clear on a push");
    case (probe)
      0: begin
        context_text = "read on the third clk_reg edge after the push request";
        access_on_edge(0, LOOP_STATUS, 32'h0, take, context_text, value);
        check(value == 32'h1 || value == 32'h3, $sformatf("%s: LOOP_STATUS %h", context_text, value));
        first_new = value[1] ? 0 : 1;
      end
      1: begin
        context_text = "read on the fourth clk_reg edge after the push request";
        access_on_edge(0, LOOP_STATUS, 32'h0, take + 1, context_text, value);
        check(value == 32'h3, $sformatf("%s: LOOP_STATUS %h, the push was not taken", context_text, value));
      end
      default: begin
        context_text = $sformatf("clear %0d clk_reg edges from the edge that takes a push with a loss", probe - 3);
        access_on_edge(1, LOOP_STATUS, 32'h2, take + first_new + probe - 4, context_text, value);
      end
    endcase
    wait_cycle(launch + TAKE_MARGIN, "clear on a push");
    register_read(LOOP_STATUS, final_value);
    if (probe >= 2) begin
      check(final_value == (probe == 4 ? 32'h1 : 32'h3), $sformatf("%s: LOOP_STATUS %h after the push", context_text,
                                                                  final_value));
    end
    write_loop_status(32'h2);
  end
  stream_stop(LATENCY + 4);
  progress($sformatf("a clear on the edge that took a push with a loss left LOCK_LOST set; the push was taken %0d edges after its request",
                     first_new + 2));
endtask

// LOCK_LOST across loads, openings and closes
// The loop runs open at 0 Hz, so its phase stays put while a region is closed and it locks one block after each
// opening.
task automatic check_lock_lost_closes();
  int drop_offset, offset;
  int loop_offsets [0:5];
  stream_stop(LATENCY + 4);
  carrier_follows_laser = 0;
  register_write(OFFLOAD_CTRL, 32'h0);
  register_write(LOOP_GAINS, 32'h0);
  write_omega_preload(48'h0);
  register_write(RHO_PRELOAD, 32'h0);
  register_write(LOCK_LEVEL, 32'd6144);
  set_gates(LANES | LOOP);
  loop_load();
  model_active = 0;
  carrier_start(0.0, 0.0);
  samp_wait(LOCK_WORDS);
  flush_lock_lost();
  samp_wait(LOCK_WORDS);

  // load the locked loop
  register_write(LOOP_CTRL, 32'h1);
  samp_wait(LOCK_WORDS);
  set_gates(LANES);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "LOOP_CTRL load of a locked loop, then a close");

  // open a region that closed locked
  set_gates(LANES | LOOP);
  samp_wait(LOCK_WORDS);
  set_gates(LANES);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "opening of a loop region that closed locked, then a close");

  // open it again before the samples resume
  // The opening's clear then meets a cycle without a word while the lanes are open.
  stream_stop(LATENCY + 4);
  set_gates(LANES | LOOP);
  carrier_start(0.0, 0.0);
  samp_wait(LOCK_WORDS);
  set_gates(LANES);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "opening without samples of a loop region that closed locked, then a close");
  progress("a LOOP_CTRL load, openings with and without samples and a close of a locked loop left LOCK_LOST clear");

  // close the lanes under a locked loop
  set_gates(LANES | LOOP);
  samp_wait(LOCK_WORDS);
  watch_request(0, 0);
  set_gates(LOOP);
  drop_offset = first_drop_capture - request_cycle;
  check(first_drop_capture >= 0 && drop_offset > 4 && drop_offset < 100,
        $sformatf("lanes close: first word dropped %0d cycles after the request", drop_offset));
  set_gates(GATES_NONE);
  expect_loop_status(32'h0, 32'hFFFF_FFFF, "lanes closed under a locked loop");
  progress($sformatf("lanes close under a locked loop: no loss, first word dropped %0d cycles after the request",
                     drop_offset));

  // sweep a gap across the lanes close
  // The word in the cycle before the mask rises is the last one taken, and its gap counts as the close.
  for (offset = drop_offset - 3; offset <= drop_offset; offset++) begin
    set_gates(LANES | LOOP);
    samp_wait(LOCK_WORDS);
    watch_request(1, offset);
    set_gates(LOOP);
    if (offset < drop_offset) begin
      check(first_drop_capture - request_cycle == drop_offset, $sformatf("lanes close: first word dropped %0d cycles after the request, earlier %0d",
                                                                         first_drop_capture - request_cycle, drop_offset));
    end
    set_gates(GATES_NONE);
    expect_loop_status({30'h0, offset <= drop_offset - 2, 1'b0}, 32'hFFFF_FFFF,
                       $sformatf("gap %0d cycles before the first dropped word of a lanes close", drop_offset - offset));
    write_loop_status(32'h2);
  end
  progress("gaps in the words before a lanes close: a loss up to the second last word taken, none in the last");

  // sweep a gap across a loop close
  // A close request of the loop rises on the edge on which a lanes close would mask its first word.
  loop_offsets = '{-3, -2, -1, 0, 5, 15};
  foreach (loop_offsets[i]) begin
    set_gates(LANES | LOOP);
    samp_wait(LOCK_WORDS);
    watch_request(1, drop_offset + loop_offsets[i]);
    set_gates(LANES);
    expect_loop_status({30'h0, loop_offsets[i] <= -2, 1'b0}, 32'hFFFF_FFFE,
                       $sformatf("gap %0d cycles from the close request of the loop region", loop_offsets[i] + 1));
    write_loop_status(32'h2);
  end
  progress("gaps around a loop close: a loss up to the cycle before the close request, none from it on");

  // close lanes and loop together
  set_gates(LANES | LOOP);
  samp_wait(LOCK_WORDS);
  set_gates(GATES_NONE);
  expect_loop_status(32'h0, 32'hFFFF_FFFE, "lanes and loop closed together under a locked loop");
  stream_stop(LATENCY + 4);
  progress("closing lanes and loop together left LOCK_LOST clear");
endtask

// LOCK_LOST across resets
task automatic check_lock_lost_resets();
  logic [31:0] value;
  int launch, cycles, release_cycle;
  start_counting_loop();
  find_launch(0, "resets");
  write_loop_status(32'h2);
  push_one_loss("before the clk_tune resets", launch);

  // access in the first cycle after a clk_tune reset
  align_to_reg();
  pulse_resets(0, 0, 1, RESET_MINIMUM_NS + random_below(40));
  access_at_release(0, LOOP_STATUS, 32'h0, ACK_READ, value, cycles);
  check(value == 32'h3, $sformatf("read in the first cycle after a clk_tune reset: LOOP_STATUS %h, expected 3", value));
  align_to_reg();
  pulse_resets(0, 0, 1, RESET_MINIMUM_NS + random_below(40));
  access_at_release(1, LOOP_STATUS, 32'h2, ACK_READ, value, cycles);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "clear in the first cycle after a clk_tune reset");
  progress("clk_tune resets: LOCK_LOST kept, then read and cleared in the first clk_reg cycle after each");

  // reset clk_samp with a loss pending
  // The stream stops once the reset has taken effect, so the cleared loop cannot lock and lose lock again.
  push_one_loss("before a clk_samp reset", launch);
  gap_capture = launch + 300;
  wait_cycle(launch + 600, "clk_samp reset");
  align_to_reg();
  fork
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS + random_below(40));
    begin
      #(10.0);
      stream_source = SOURCE_IDLE;
    end
  join
  release_cycle = samp_cycle;
  access_at_release(0, LOOP_STATUS, 32'h0, ACK_READ, value, cycles);
  check(value == 32'h3, $sformatf("read in the first cycle after a clk_samp reset: LOOP_STATUS %h, the held copy is 3",
                                  value));
  wait_ready(4000.0, "clk_samp reset with a loss pending");
  drops_allowed = 0;
  write_loop_status(32'h2);
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "cleared after a clk_samp reset");
  wait_cycle(release_cycle + PUSH_PERIOD + 600, "clk_samp reset");
  expect_loop_status(32'h0, 32'hFFFF_FFFF, "first push after a clk_samp reset that cut a pending loss");
  progress("clk_samp reset: LOCK_LOST kept and read in the first cycle, the pending loss dropped");

  // clear in the first cycle after a clk_samp reset
  start_counting_loop();
  find_launch(0, "after a clk_samp reset");
  push_one_loss("before a second clk_samp reset", launch);
  align_to_reg();
  fork
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS + random_below(40));
    begin
      #(10.0);
      stream_source = SOURCE_IDLE;
    end
  join
  access_at_release(1, LOOP_STATUS, 32'h2, ACK_READ, value, cycles);
  wait_ready(4000.0, "second clk_samp reset");
  drops_allowed = 0;
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "clear in the first cycle after a clk_samp reset");
  progress("clk_samp reset: a clear in the first cycle was served at once");

  // reset clk_reg with a loss pending
  // The replay closes the locked loop, and that close must not report a loss either.
  start_counting_loop();
  find_launch(0, "before a clk_reg reset");
  push_one_loss("before a clk_reg reset", launch);
  gap_capture = launch + 300;
  wait_cycle(launch + 600, "clk_reg reset");
  align_to_reg();
  drops_allowed = 1;
  pulse_resets(0, 1, 0, RESET_MINIMUM_NS + random_below(40));
  access_at_release(0, LOOP_STATUS, 32'h0, ACK_READ_REPLAY + 16, value, cycles);
  check(value[31:1] == 31'h0, $sformatf("read in the first cycle after a clk_reg reset: LOOP_STATUS %h, LOCK_LOST set",
                                        value));
  wait_ready(4000.0, "clk_reg reset with a loss pending");
  stream_stop(LATENCY + 4);
  drops_allowed = 0;
  progress($sformatf("clk_reg reset: the read in the first cycle waited %0d cycles for the replay and found LOCK_LOST clear",
                     cycles));

  // clear in the first cycle after a clk_reg reset
  start_counting_loop();
  find_launch(0, "after a clk_reg reset");
  push_one_loss("before a second clk_reg reset", launch);
  align_to_reg();
  drops_allowed = 1;
  pulse_resets(0, 1, 0, RESET_MINIMUM_NS + random_below(40));
  access_at_release(1, LOOP_STATUS, 32'h2, ACK_AFTER_RESET, value, cycles);
  expect_loop_status(32'h0, 32'hFFFF_FFFE, "clear in the first cycle after a clk_reg reset");
  wait_ready(4000.0, "second clk_reg reset");
  stream_stop(LATENCY + 4);
  drops_allowed = 0;
  progress("clk_reg reset: a clear in the first cycle was served after the replay and changed nothing");
endtask

// LOCK_LOST across the replay of a clk_reg reset
// The loop locks under a software LOCK_LEVEL below the reset value. The replay restores the reset value ahead of
// GATE_CTRL while the loop still runs, so a block that ends in between is judged low, and the push that carries that
// fall is taken during the replay. The three seeds share the offsets, each taking every third.
task automatic check_lock_lost_register_replay();
  logic [31:0] value;
  int votes, level, offset, release_cycle, reopen_cycle, cycles;
  string context_text;
  stream_stop(LATENCY + 4);
  votes = build_vote_block(3072);
  level = votes - 512;
  check(votes < RESET_LOCK_LEVEL, $sformatf("replay sweep: %0d votes a block would not fall below the reset level",
                                            votes));
  progress($sformatf("replay sweep: %0d good votes a block, locked under LOCK_LEVEL %0d, low under %0d", votes, level,
                     RESET_LOCK_LEVEL));
  for (offset = (seed + 2) % 3 * REPLAY_SWEEP_STEP; offset <= REPLAY_SWEEP_LAST; offset += 3 * REPLAY_SWEEP_STEP) begin
    context_text = $sformatf("clk_reg reset released %0d cycles before a block of a locked loop ends", offset);

    // lock under the software level
    register_write(LOCK_LEVEL, level);
    set_gates(LANES | LOOP);
    loop_load();
    case_compare = 0;
    case_gaps = 0;
    case_length = 3072;
    case_position = 0;
    case_first_capture = -1;
    stream_source = SOURCE_CASE;
    samp_wait(2);

    // release the reset before the second block ends
    release_cycle = case_first_capture + 2047 - offset;
    wait_cycle(release_cycle - $rtoi(RESET_MINIMUM_NS / samp_period), context_text);
    model_active = 0;
    drops_allowed = 1;
    pulse_resets(0, 1, 0, RESET_MINIMUM_NS);
    access_at_release(0, LOOP_STATUS, 32'h0, ACK_READ_REPLAY + 16, value, cycles);
    check(value[31:1] == 31'h0, $sformatf("%s: LOOP_STATUS %h after the replay, LOCK_LOST set", context_text, value));
    wait_ready(4000.0, context_text);
    wait (stream_source == SOURCE_IDLE);
    samp_wait(LATENCY + 4);
    drops_allowed = 0;

    // run two push periods under the restored level
    set_gates(LANES | LOOP);
    loop_load();
    case_position = 0;
    stream_source = SOURCE_CASE;
    reopen_cycle = samp_cycle;
    for (int period = 1; period <= 2; period++) begin
      wait_cycle(reopen_cycle + period * PUSH_PERIOD + TAKE_MARGIN, context_text);
      expect_loop_status(32'h0, 32'hFFFF_FFFF, $sformatf("%s: push %0d under the restored LOCK_LEVEL", context_text,
                                                         period));
    end
    progress($sformatf("%s: LOOP_STATUS %h after the replay (read waited %0d cycles), 0 for two push periods after",
                       context_text, value, cycles));
  end
  stream_stop(LATENCY + 4);
  progress("clk_reg resets across a lock block: no loss from the replay, none in the push periods after");
endtask

// LOCK_LOST after the replay of a clk_samp reset
// The replay restores GATE_CTRL as written, so the loop runs on at 0 Hz and locks again with no command. Its omega
// preload of one OMEGA_STATUS step is too small to move the phase, and the reset clears omega, so the first push
// after the reset is the one that reads 0.
task automatic check_lock_lost_samp_replay();
  logic [31:0] value;
  int push_cycle;
  stream_stop(LATENCY + 4);
  register_write(LOOP_GAINS, 32'h0);
  write_omega_preload(48'h0000_0001_0000);
  register_write(RHO_PRELOAD, 32'h0);
  register_write(LOCK_LEVEL, RESET_LOCK_LEVEL);
  set_gates(LANES | LOOP);
  loop_load();
  model_active = 0;
  phase_check = 0;
  carrier_follows_laser = 0;
  carrier_noise = 3.0;
  gap_capture = -1;
  carrier_start(0.0, 0.0);
  register_wait(OMEGA_STATUS, 32'h1, 32'hFFFF_FFFF, 2.0 * PUSH_PERIOD * samp_period, "locked loop before a clk_samp reset",
                value);
  if (samp_cycle < last_load_cycle + LOCK_WORDS) begin
    samp_wait(last_load_cycle + LOCK_WORDS - samp_cycle);
  end
  write_loop_status(32'h2);

  // reset clk_samp under the locked loop
  align_to_reg();
  pulse_resets(1, 0, 0, RESET_MINIMUM_NS + random_below(40));
  wait_ready(4000.0, "clk_samp reset of a locked loop");
  drops_allowed = 0;

  // wait for the first push after the reset
  register_wait(OMEGA_STATUS, 32'h0, 32'hFFFF_FFFF, 2.0 * PUSH_PERIOD * samp_period, "first push after a clk_samp reset",
                value);
  push_cycle = samp_cycle;
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "first push after the replay of a clk_samp reset");

  // lose lock for one word after the replay
  // The push was read within a read's time of its take, so the next one launches just under a period later.
  gap_capture = push_cycle + 300;
  wait_cycle(push_cycle + PUSH_PERIOD - 300, "gap after a clk_samp reset");
  expect_loop_status(32'h1, 32'hFFFF_FFFF, "gap after the replay of a clk_samp reset, read before its push");
  wait_cycle(push_cycle + PUSH_PERIOD + TAKE_MARGIN, "gap after a clk_samp reset");
  expect_loop_status(32'h3, 32'hFFFF_FFFF, "gap after the replay of a clk_samp reset, read after the next push");
  write_loop_status(32'h2);
  stream_stop(LATENCY + 4);
  progress($sformatf("clk_samp reset: the loop stayed open and locked again; a gap after the replay set LOCK_LOST at the push of cycle %0d",
                     push_cycle + PUSH_PERIOD));
endtask
