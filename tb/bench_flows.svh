// Steps shared by the tests

localparam logic [2:0] GATES_ALL = 3'b111;
localparam logic [2:0] GATES_NONE = 3'b000;
localparam logic [2:0] LANES = 3'b001;
localparam logic [2:0] SEARCH = 3'b010;
localparam logic [2:0] LOOP = 3'b100;
localparam real RESET_MINIMUM_NS = 64.0;
localparam int SEARCH_BOUND = 6000;

int reference_search_cycles = -1;
int last_load_cycle = 0;

// follow a clk_samp reset
// Every region stays open from the reset until the replay, so the lanes may pass words meanwhile.
function automatic void note_samp_reset();
  model_active = 0;
  drops_allowed = 1;
  drop_seen = 0;
  outputs_quiet = 0;
  last_load_cycle = samp_cycle;
endfunction

// wait for every domain
// Reads may wait for a replay and, after a clk_reg reset, for its own synchronizer.
task automatic wait_ready(input real limit_ns, input string context_text);
  logic [31:0] value;
  real start;
  start = $realtime;
  forever begin
    port_access(0, STATUS, 32'h0, value, ACK_READ_REPLAY);
    if (value == 32'h3) begin
      break;
    end
    if ($realtime - start > limit_ns) begin
      fail($sformatf("%s: STATUS reads %h after %0.0f ns, not ready", context_text, value, $realtime - start));
      break;
    end
  end

  // follow the replayed lanes
  outputs_quiet = !shadow[GATE_CTRL >> 2][0];
endtask

// power up
task automatic power_up();
  rst_samp_n = 0;
  rst_reg_n = 0;
  rst_tune_n = 0;
  reg_req = 0;
  stream_source = SOURCE_IDLE;
  #(90.0);
  port_armed = 1;
  laser_armed = 1;
  outputs_armed = 1;
  drops_allowed = 1;
  outputs_quiet = 1;
  #(10.0 + random_below(8));
  case (random_below(3))
    0: begin rst_reg_n = 1; #(3.0); rst_tune_n = 1; #(5.0); rst_samp_n = 1; end
    1: begin rst_samp_n = 1; #(4.0); rst_reg_n = 1; #(2.0); rst_tune_n = 1; end
    default: begin rst_tune_n = 1; rst_samp_n = 1; rst_reg_n = 1; end
  endcase
  shadow_reset();
  wait_ready(4000.0, "power-up");
  check(laser_offset === 20'h0, $sformatf("laser_offset is %h after reset, not 0", laser_offset));
  drops_allowed = 0;
  progress("reset released, every domain ready");
endtask

// write GATE_CTRL
task automatic set_gates_bounded(input logic [2:0] value, input int bound);
  if (value[0]) begin
    outputs_quiet = 0;
  end else begin
    drops_allowed = 1;
  end
  register_write_bounded(GATE_CTRL, {29'h0, value}, bound);
  if (value[0]) begin
    drops_allowed = 0;
    drop_seen = 0;
  end else begin
    outputs_quiet = 1;
  end
endtask

task automatic set_gates(input logic [2:0] value);
  set_gates_bounded(value, -1);
endtask

// load the loop
task automatic loop_load();
  if (stream_source != SOURCE_IDLE || in_valid) begin
    stream_source = SOURCE_IDLE;
  end
  samp_wait(LATENCY + 4);
  register_write(LOOP_CTRL, 32'h1);
  last_load_cycle = samp_cycle;
  model_load({shadow[OMEGA_PRELOAD_HI >> 2][15:0], shadow[OMEGA_PRELOAD_LO >> 2]}, shadow[RHO_PRELOAD >> 2],
             shadow[LOOP_GAINS >> 2]);
  model_active = 1;
endtask

task automatic write_omega_preload(input logic [47:0] omega);
  register_write(OMEGA_PRELOAD_LO, omega[31:0]);
  register_write(OMEGA_PRELOAD_HI, {16'h0, omega[47:32]});
endtask

function automatic logic [47:0] omega_of(input real hz);
  real value;
  longint rounded;
  value = hz / OMEGA_LSB_HZ;
  rounded = longint'(value);
  return rounded[47:0];
endfunction

function automatic logic [19:0] laser_code_of(input real hz);
  real value;
  int rounded;
  value = hz / LASER_LSB_HZ;
  rounded = int'(value);
  return rounded[19:0];
endfunction

function automatic logic [31:0] gains_word(input int kp, input int ki, input int kr);
  logic [31:0] word;
  word = '0;
  if (kp >= 0) begin
    word[4:0] = kp[4:0];
    word[7] = 1;
  end
  if (ki >= 0) begin
    word[12:8] = ki[4:0];
    word[15] = 1;
  end
  if (kr >= 0) begin
    word[20:16] = kr[4:0];
    word[23] = 1;
  end
  return word;
endfunction

// read a fresh loop status
task automatic loop_status_push(output logic [31:0] omega_status, output logic [31:0] rho_status,
                                output logic [31:0] loop_status, output logic [31:0] offload_count);
  logic [2:0] gates;
  gates = shadow[GATE_CTRL >> 2][2:0];
  if (gates[2]) begin
    register_write(GATE_CTRL, {29'h0, gates & ~LOOP});
  end
  register_read(OMEGA_STATUS, omega_status);
  register_read(RHO_STATUS, rho_status);
  register_read(LOOP_STATUS, loop_status);
  register_read(OFFLOAD_COUNT, offload_count);
  if (gates[2]) begin
    register_write(GATE_CTRL, {29'h0, gates});
  end
endtask

// start a search
task automatic search_start(output logic [15:0] count_before);
  logic [31:0] value;
  register_read(SEARCH_COUNT, value);
  count_before = value[15:0];
  register_write(SEARCH_CTRL, 32'h1);
endtask

// wait for a search
task automatic search_wait(input logic [15:0] count_before, input int bound_cycles, input string context_text,
                           output bit completed);
  logic [31:0] value;
  int start, limit;
  start = samp_cycle;
  limit = bound_cycles + 600;
  completed = 0;
  forever begin
    register_read(SEARCH_COUNT, value);
    if (value[15:0] != count_before) begin
      completed = 1;
      check(value[15:0] == 16'(count_before + 1), $sformatf("%s: SEARCH_COUNT went from %0d to %0d, expected one more",
                                                            context_text, count_before, value[15:0]));
      break;
    end
    if (samp_cycle - start > limit) begin
      fail($sformatf("%s: no search completed within %0d clk_samp cycles of the capture", context_text, limit));
      break;
    end
  end
endtask

// check search status
task automatic search_check(input logic [63:0] expected, input string context_text, output logic [31:0] peak_bin);
  logic [31:0] magnitude, cycles;
  register_read(PEAK_BIN, peak_bin);
  register_read(PEAK_MAG, magnitude);
  register_read(SEARCH_CYCLES, cycles);
  check(peak_bin === expected[63:32], $sformatf("%s: PEAK_BIN %h, expected %h", context_text, peak_bin, expected[63:32]));
  check(magnitude === expected[31:0], $sformatf("%s: PEAK_MAG %h, expected %h", context_text, magnitude, expected[31:0]));
  check(cycles[15:0] > 0 && cycles[15:0] <= SEARCH_BOUND, $sformatf("%s: SEARCH_CYCLES %0d, bound %0d", context_text,
                                                                   cycles[15:0], SEARCH_BOUND));
  if (reference_search_cycles < 0) begin
    reference_search_cycles = cycles[15:0];
  end else begin
    check(cycles[15:0] == reference_search_cycles, $sformatf("%s: SEARCH_CYCLES %0d, earlier searches took %0d",
                                                             context_text, cycles[15:0], reference_search_cycles));
  end
endtask

function automatic int signed_bin(input logic [31:0] peak_bin);
  return $signed(peak_bin[10:0]);
endfunction

// run a search case
task automatic run_search_case(input string name);
  logic [63:0] expected;
  logic [31:0] peak_bin, omega_status, rho_status, loop_status, offload_count;
  logic [47:0] omega;
  logic [15:0] count_before;
  bit completed;
  int length;
  expected = load_expected(name);
  length = load_stream(name, 0);
  case_compare = 0;
  stream_stop(LATENCY + 4);
  if (shadow[GATE_CTRL >> 2][2:0] != GATES_ALL) begin
    set_gates(GATES_ALL);
  end
  apply_config(name);
  omega = {shadow[OMEGA_PRELOAD_HI >> 2][15:0], shadow[OMEGA_PRELOAD_LO >> 2]};
  omega = omega + 48'($signed(shadow[RHO_PRELOAD >> 2])) * length;
  search_start(count_before);
  stream_case_words(length, 0);
  search_wait(count_before, SEARCH_BOUND, name, completed);
  if (!completed) begin
    return;
  end
  search_check(expected, name, peak_bin);
  if (expected[48]) begin
    omega = omega + ({{37{peak_bin[10]}}, peak_bin[10:0]} << 36);
    model_active = 0;
  end
  loop_status_push(omega_status, rho_status, loop_status, offload_count);
  check(omega_status === omega[47:16], $sformatf("%s: OMEGA_STATUS %h after the search, expected %h", name, omega_status,
                                                 omega[47:16]));
  progress($sformatf("%s: peak bin %0d, magnitude %0d, applied %0d, matched", name, signed_bin(peak_bin),
                     expected[31:0], expected[48]));
endtask

// run a stream case
task automatic run_stream_case(input string name, input bit gaps, input bit against_case);
  int length, earlier;
  length = load_stream(name, 1);
  stream_stop(LATENCY + 4);
  apply_config(name);
  case_compare = against_case;
  earlier = mismatches_reported;
  words_out = 0;
  stream_case_words(length, gaps);
  check(words_out == length, $sformatf("%s: %0d words out of %0d", name, words_out, length));
  if (mismatches_reported == earlier) begin
    progress($sformatf("%s: %0d words matched %s", gaps ? {name, " with gaps"} : name, words_out,
                       against_case ? "the case file" : "the bench model"));
  end
  case_compare = 1;
endtask

// pulse resets
task automatic pulse_resets(input bit samp, input bit register, input bit tune, input real length_ns);
  if (samp) begin
    note_samp_reset();
    rst_samp_n = 0;
  end
  if (register) begin
    rst_reg_n = 0;
  end
  if (tune) begin
    rst_tune_n = 0;
  end
  #(length_ns);
  rst_samp_n = 1;
  rst_reg_n = 1;
  rst_tune_n = 1;
  if (register) begin
    shadow_reset();
  end
endtask

// wait for offload steps
task automatic wait_steps(input int target, input int limit_cycles, input string context_text);
  int start;
  start = samp_cycle;
  while (laser_steps < target && samp_cycle - start < limit_cycles) begin
    @(posedge clk_samp);
  end
  check(laser_steps >= target, $sformatf("%s: %0d offload steps after %0d cycles, expected %0d", context_text,
                                         laser_steps, samp_cycle - start, target));
endtask
