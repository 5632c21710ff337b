// Sample stream, carrier and output checks

localparam int RING = 64;
localparam int LATENCY = 6;
localparam real SAMPLE_RATE = 8.0e9;
localparam real BIN_HZ = 1.953125e6;
localparam real OMEGA_LSB_HZ = SAMPLE_RATE / 281474976710656.0;
localparam real LASER_LSB_HZ = SAMPLE_RATE / 524288.0;
localparam int PROBE_WORDS = 256;

typedef enum int {
  SOURCE_IDLE,
  SOURCE_CASE,
  SOURCE_CARRIER,
  SOURCE_RANDOM
} source_t;

typedef enum int {
  FADE_NONE,
  FADE_STOP,
  FADE_NOISE
} fade_t;

// words driven, by edge
int           samp_cycle = 0;
bit           ring_valid [0:RING-1];
logic [127:0] ring_data [0:RING-1];
int           ring_case_index [0:RING-1];
logic [15:0]  ring_symbols [0:RING-1];
bit           ring_phased [0:RING-1];
int           ring_probe_index [0:RING-1];

// stream control
source_t      stream_source = SOURCE_IDLE;
bit           idle_noise = 0;
int           random_density = 100;
logic [127:0] case_input [0:4095];
logic [159:0] case_output [0:4095];
string        case_name = "";
int           case_length = 0;
int           case_position = 0;
int           case_first_capture = -1;
bit           case_gaps = 0;
bit           case_compare = 1;
int           words_in = 0;
int           words_out = 0;
real          samp_time_origin = 0.0;

// single gaps in the carrier, by capture edge or after the next request
int           gap_capture = -1;
int           gap_after_request = 0;
bit           gap_request_armed = 0;
bit           request_watch = 0;
real          gap_armed_ns = 0.0;
int           request_cycle = -1;
int           first_drop_capture = -1;

// output checks
bit  outputs_armed = 0;
bit  drops_allowed = 0;
bit  outputs_quiet = 0;
bit  monotonic_drops = 0;
bit  drop_seen = 0;
bit  model_active = 0;
int  samp_reset_edges = 0;
int  mismatches_reported = 0;

// symbol phase checks
bit  phase_check = 0;
bit  phase_reference_set = 0;
int  phase_quadrant = 0;
real phase_error_limit = PI / 8.0;
real phase_error_max = 0.0;
int  phase_words_checked = 0;

// carrier synthesis
real   carrier_phase = 0.0;
real   carrier_offset_turns = 0.0;
real   doppler_hz = 0.0;
real   doppler_rate = 0.0;
real   doppler_origin_ns = 0.0;
real   laser_applied_hz = 0.0;
bit    carrier_follows_laser = 1;
real   carrier_amplitude = 88.0;
real   carrier_noise = 3.0;
real   fade_noise = 10.0;
fade_t carrier_fade = FADE_NONE;
int    carrier_random_state = 17;
int    carrier_words = 0;
int    carrier_step_word = -1;
real   carrier_step_radians = 0.0;
int    carrier_first_capture = -1;

// loop delay probe
int  probe_pass = -1;
real probe_estimate [0:1][0:PROBE_WORDS-1];

// draw carrier random numbers
// The carrier has its own generator so that two passes can repeat a stream.
function automatic real carrier_uniform();
  int unsigned value;
  value = $random(carrier_random_state);
  return (value + 0.5) / 4294967296.0;
endfunction

function automatic real carrier_gaussian();
  return $sqrt(-2.0 * $ln(carrier_uniform())) * $cos(2.0 * PI * carrier_uniform());
endfunction

function automatic logic [7:0] to_sample(input real value);
  int rounded;
  rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
  if (rounded > 127) begin
    rounded = 127;
  end
  if (rounded < -128) begin
    rounded = -128;
  end
  return rounded[7:0];
endfunction

// carrier offset at the input
function automatic real carrier_frequency();
  real offset;
  offset = doppler_hz + doppler_rate * ($realtime - doppler_origin_ns) * 1.0e-9;
  if (carrier_follows_laser) begin
    offset = offset - laser_applied_hz;
  end
  return offset;
endfunction

// synthesize one QPSK word
function automatic void carrier_next(output bit valid, output logic [127:0] data, output logic [15:0] symbols,
                                     output bit phased, output int probe_index);
  real step, phase, si, sq, xi, xq;
  step = carrier_frequency() / SAMPLE_RATE;
  valid = (carrier_fade != FADE_STOP);
  phased = (carrier_fade == FADE_NONE);
  data = '0;
  symbols = '0;
  probe_index = -1;
  if (valid) begin
    if (carrier_words == carrier_step_word) begin
      carrier_offset_turns = carrier_offset_turns + carrier_step_radians / (2.0 * PI);
    end
    for (int k = 0; k < 8; k++) begin
      phase = 2.0 * PI * (carrier_phase + k * step + carrier_offset_turns);
      if (carrier_fade == FADE_NOISE) begin
        xi = fade_noise * carrier_gaussian();
        xq = fade_noise * carrier_gaussian();
      end else begin
        symbols[2 * k] = carrier_uniform() < 0.5;
        symbols[2 * k + 1] = carrier_uniform() < 0.5;
        si = symbols[2 * k] ? -carrier_amplitude : carrier_amplitude;
        sq = symbols[2 * k + 1] ? -carrier_amplitude : carrier_amplitude;
        xi = si * $cos(phase) - sq * $sin(phase);
        xq = si * $sin(phase) + sq * $cos(phase);
        if (carrier_noise > 0.0) begin
          xi = xi + carrier_noise * carrier_gaussian();
          xq = xq + carrier_noise * carrier_gaussian();
        end
      end
      data[16 * k +: 8] = to_sample(xi);
      data[16 * k + 8 +: 8] = to_sample(xq);
    end
    if (probe_pass >= 0 && carrier_words < PROBE_WORDS) begin
      probe_index = carrier_words;
    end
    if (carrier_words == 0) begin
      carrier_first_capture = samp_cycle + 1;
    end
    carrier_words++;
  end
  carrier_phase = carrier_phase + 8.0 * step;
  carrier_phase = carrier_phase - $floor(carrier_phase);
endfunction

// restart the carrier
function automatic void carrier_restart(input int random_seed);
  carrier_phase = 0.0;
  carrier_offset_turns = 0.0;
  carrier_words = 0;
  carrier_step_word = -1;
  carrier_random_state = random_seed;
endfunction

function automatic int sample_i(input logic [159:0] word, input int k);
  return $signed(word[20 * k +: 10]);
endfunction

function automatic int sample_q(input logic [159:0] word, input int k);
  return $signed(word[20 * k + 10 +: 10]);
endfunction

// compare one output word
function automatic void compare_word(input logic [159:0] got, input logic [159:0] expected, input string source,
                                     input int index);
  int k;
  if (got === expected) begin
    return;
  end
  k = 0;
  while (k < 7 && got[20 * k +: 20] === expected[20 * k +: 20]) begin
    k++;
  end
  mismatches_reported++;
  if (mismatches_reported <= 6) begin
    fail($sformatf("%s word %0d: out_data sample %0d is (%0d, %0d), expected (%0d, %0d)", source, index, k,
                   sample_i(got, k), sample_q(got, k), sample_i(expected, k), sample_q(expected, k)));
  end
endfunction

// check symbol phases
function automatic void check_phase(input logic [159:0] word, input logic [15:0] symbols);
  real re, im, angle, error;
  int si, sq, yi, yq;
  for (int k = 0; k < 8; k++) begin
    yi = sample_i(word, k);
    yq = sample_q(word, k);
    si = symbols[2 * k] ? -1 : 1;
    sq = symbols[2 * k + 1] ? -1 : 1;
    re = yi * si + yq * sq;
    im = yq * si - yi * sq;
    angle = $atan2(im, re);
    if (!phase_reference_set) begin
      phase_quadrant = $rtoi($floor(angle / (PI / 2.0) + 0.5));
      phase_reference_set = 1;
    end
    error = angle - phase_quadrant * PI / 2.0;
    error = error - 2.0 * PI * $floor((error + PI) / (2.0 * PI));
    if (error < 0.0) begin
      error = -error;
    end
    if (error > phase_error_max) begin
      phase_error_max = error;
    end
    if (error > phase_error_limit) begin
      mismatches_reported++;
      if (mismatches_reported <= 6) begin
        fail($sformatf("derotated sample %0d is %0.3f rad from its symbol, limit %0.3f (cycle slip or lost lock)", k,
                       error, phase_error_limit));
      end
    end
  end
  phase_words_checked++;
endfunction

// estimate the applied derotation
function automatic real applied_phase(input logic [127:0] word_in, input logic [159:0] word_out);
  real re, im;
  int xi, xq, yi, yq;
  re = 0.0;
  im = 0.0;
  for (int k = 0; k < 8; k++) begin
    xi = $signed(word_in[16 * k +: 8]);
    xq = $signed(word_in[16 * k + 8 +: 8]);
    yi = sample_i(word_out, k);
    yq = sample_q(word_out, k);
    re = re + xi * yi + xq * yq;
    im = im + xq * yi - xi * yq;
  end
  return $atan2(im, re);
endfunction

// check one output word
function automatic void check_output();
  int index;
  bit expected_valid, observed_valid, accepted;
  logic [159:0] predicted;
  if (samp_cycle <= LATENCY) begin
    return;
  end
  index = (samp_cycle - LATENCY) % RING;
  expected_valid = ring_valid[index];
  if (!outputs_armed) begin
    return;
  end
  if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
    fail("out_valid is unknown");
    return;
  end
  observed_valid = out_valid;
  if (samp_reset_edges > 8 && observed_valid) begin
    fail("out_valid is high while clk_samp is in reset");
  end else if (outputs_quiet && observed_valid) begin
    fail("out_valid is high while the lanes are closed");
  end else if (observed_valid && !expected_valid) begin
    fail("out_valid is high with no input word six cycles earlier (stale or misplaced word)");
  end
  if (expected_valid && !observed_valid && first_drop_capture < 0) begin
    first_drop_capture = samp_cycle - LATENCY;
  end
  accepted = drops_allowed ? (observed_valid && expected_valid) : expected_valid;
  if (!drops_allowed && expected_valid && !observed_valid) begin
    fail("a word was lost: out_valid is low six cycles after its in_valid");
  end
  if (monotonic_drops && expected_valid) begin
    if (!observed_valid) begin
      drop_seen = 1;
    end else if (drop_seen) begin
      fail("a word was taken after an earlier word had been dropped by the closing lanes");
    end
  end
  predicted = '0;
  if (model_active) begin
    predicted = model_step(accepted, ring_data[index]);
  end
  if (!(observed_valid && expected_valid)) begin
    return;
  end
  words_out++;
  if ($isunknown(out_data)) begin
    fail($sformatf("out_data is unknown: %h", out_data));
    return;
  end
  if (ring_case_index[index] >= 0 && case_compare) begin
    compare_word(out_data, case_output[ring_case_index[index]], {"case ", case_name}, ring_case_index[index]);
  end else if (model_active) begin
    compare_word(out_data, predicted, "bench model", words_out);
  end
  if (phase_check && ring_phased[index]) begin
    check_phase(out_data, ring_symbols[index]);
  end
  if (probe_pass >= 0 && ring_probe_index[index] >= 0) begin
    probe_estimate[probe_pass][ring_probe_index[index]] = applied_phase(ring_data[index], out_data);
  end
endfunction

// drive the next word
function automatic void drive_input();
  int index;
  bit valid;
  logic [127:0] data;
  logic [15:0] symbols;
  bit phased;
  int case_index, probe_index;
  fade_t saved_fade;
  index = (samp_cycle + 1) % RING;
  if (request_watch && last_request_ns > gap_armed_ns) begin
    request_cycle = $rtoi($floor((last_request_ns - samp_time_origin) / samp_period)) + 1;
    request_watch = 0;
    if (gap_request_armed) begin
      gap_capture = request_cycle + gap_after_request;
      gap_request_armed = 0;
    end
  end
  valid = 0;
  data = '0;
  symbols = '0;
  phased = 0;
  case_index = -1;
  probe_index = -1;
  case (stream_source)
    SOURCE_CASE: begin
      if (case_gaps && random_below(4) == 0) begin
        data = {random_word(), random_word(), random_word(), random_word()};
      end else if (case_position < case_length) begin
        valid = 1;
        if (case_position == 0) begin
          case_first_capture = samp_cycle + 1;
        end
        data = case_input[case_position];
        case_index = case_position;
        case_position++;
      end
      if (case_position >= case_length) begin
        stream_source = SOURCE_IDLE;
      end
    end
    SOURCE_CARRIER: begin
      if (samp_cycle + 1 == gap_capture) begin
        saved_fade = carrier_fade;
        carrier_fade = FADE_STOP;
        carrier_next(valid, data, symbols, phased, probe_index);
        carrier_fade = saved_fade;
      end else begin
        carrier_next(valid, data, symbols, phased, probe_index);
      end
    end
    SOURCE_RANDOM: begin
      valid = random_below(100) < random_density;
      data = {random_word(), random_word(), random_word(), random_word()};
    end
    default: begin
      if (idle_noise) begin
        for (int k = 0; k < 16; k++) begin
          data[8 * k +: 8] = to_sample(4.0 * carrier_gaussian());
        end
      end
    end
  endcase
  in_valid = valid;
  in_data = data;
  ring_valid[index] = valid;
  ring_data[index] = data;
  ring_case_index[index] = case_index;
  ring_symbols[index] = symbols;
  ring_phased[index] = phased;
  ring_probe_index[index] = probe_index;
  if (valid) begin
    words_in++;
  end
endfunction

// check and drive each cycle
initial begin
  for (int i = 0; i < RING; i++) begin
    ring_valid[i] = 0;
    ring_data[i] = '0;
    ring_case_index[i] = -1;
    ring_symbols[i] = '0;
    ring_phased[i] = 0;
    ring_probe_index[i] = -1;
  end
  forever begin
    @(posedge clk_samp);
    samp_cycle++;
    if (samp_cycle == 1) begin
      samp_time_origin = $realtime;
    end
    samp_reset_edges = (rst_samp_n === 1'b0) ? samp_reset_edges + 1 : 0;
    #(samp_period / 4.0);
    check_output();
    drive_input();
  end
end

// wait clk_samp cycles
task automatic samp_wait(input int cycles);
  repeat (cycles) @(posedge clk_samp);
endtask

// stop the stream
task automatic stream_stop(input int cycles);
  stream_source = SOURCE_IDLE;
  samp_wait(cycles);
endtask

// play loaded words
task automatic stream_case_words(input int length, input bit gaps);
  case_length = length;
  case_position = 0;
  case_gaps = gaps;
  stream_source = SOURCE_CASE;
  wait (stream_source == SOURCE_IDLE);
  samp_wait(LATENCY + 4);
endtask
