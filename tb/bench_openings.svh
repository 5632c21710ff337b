// Loop region openings

localparam int TRACKED_CYCLES = 4096;
localparam int WINDOW_EDGES = 4;
localparam int OFFSET_STEP = 128;
localparam int OFFSET_CAUSES = 3;
localparam int DIAGNOSIS_WORDS = 8;
localparam int STALE_TERMS = 4;
localparam int STALE_SETS = 1 << STALE_TERMS;

typedef enum int {
  CLOCK_UNTRACKED,
  CLOCK_RUNS,
  CLOCK_STOPPING,
  CLOCK_STOPPED,
  CLOCK_OPENING,
  CLOCK_WINDOW_WAIT,
  CLOCK_WINDOW
} loop_clock_t;

// loop clock as the output words show it
loop_clock_t loop_clock = CLOCK_UNTRACKED;
int          loop_clock_from = 0;
int          loop_first_edge = 0;
int          loop_last_edge = -1;
int          window_edges = 0;

// NCO and word errors expected by the bench
typedef struct packed {
  logic [31:0] theta;
  logic [47:0] omega;
  logic [31:0] rho;
} nco_state_t;

nco_state_t  tracked_nco = '0;
logic [31:0] tracked_gains = '0;
bit          tracked_valid [0:TRACKED_CYCLES-1];
int          tracked_error [0:TRACKED_CYCLES-1];
int          tracked_cycle = 0;
int          tracked_words = 0;
bit          tracked_failed = 0;
string       tracked_context = "";

// theta offset of a mismatch, narrowed by the words after it
bit          diagnosing = 0;
int          diagnosis_cycle = 0;
int          diagnosis_words = 0;
int          diagnosis_low = 0;
int          diagnosis_high = 0;
logic [31:0] diagnosis_theta = '0;
string       diagnosis_context = "";
string       diagnosis_reference = "";

// NCO and words with stale terms applied on the reopening edge
// Set bit 0 adds P, bit 1 I, bit 2 the rho step and bit 3 R of the word whose terms were in the filter at the stop.
nco_state_t  stale_nco [0:STALE_SETS-1];
bit          stale_live [0:STALE_SETS-1];
int          stale_words [0:STALE_SETS-1];
bit          stale_tracking = 0;
bit          stale_present = 0;
int          stale_cycle = 0;
int          stale_error = 0;
int          stale_total = 0;
logic [31:0] stale_rho = '0;

// loop filter terms of one word
function automatic logic [31:0] proportional_term(input int error_sum);
  longint error;
  logic [63:0] term;
  error = error_sum;
  term = (error <<< 16) >>> tracked_gains[4:0];
  return tracked_gains[7] ? term[31:0] : 32'h0;
endfunction

function automatic logic [47:0] integral_term(input int error_sum);
  longint error;
  logic [63:0] term;
  error = error_sum;
  term = (error <<< 24) >>> tracked_gains[12:8];
  return tracked_gains[15] ? term[47:0] : 48'h0;
endfunction

function automatic logic [31:0] rate_term(input int error_sum);
  longint error;
  logic [63:0] term;
  error = error_sum;
  term = (error <<< 8) >>> tracked_gains[20:16];
  return tracked_gains[23] ? term[31:0] : 32'h0;
endfunction

// NCO after a loop edge
// The edge advances the NCO for the word of the cycle before and applies the terms of the word nine cycles back,
// unless that word came before the opening. The rho step into omega goes with every applied word, whatever the gains.
function automatic nco_state_t nco_after_edge(input nco_state_t nco, input int cycle, input int first_edge);
  nco_state_t next;
  int earlier, error_sum;
  next = nco;
  if (tracked_valid[(cycle - 1) % TRACKED_CYCLES]) begin
    next.theta = next.theta + nco.omega[44:13];
  end
  earlier = cycle - 9;
  if (earlier >= first_edge && tracked_valid[earlier % TRACKED_CYCLES]) begin
    error_sum = tracked_error[earlier % TRACKED_CYCLES];
    next.theta = next.theta + proportional_term(error_sum);
    next.omega = next.omega + {{16{nco.rho[31]}}, nco.rho} + integral_term(error_sum);
    next.rho = next.rho + rate_term(error_sum);
  end
  return next;
endfunction

function automatic bit derotates_with(input logic [127:0] word, input logic [31:0] theta, input logic [47:0] omega);
  int error_sum, good_votes;
  return derotate_word(word, theta, omega, error_sum, good_votes) === out_data;
endfunction

// E of an observed output word
// The loop's errors come from the words it derotated, so the bench takes them from out_data, which keeps the loop's
// own corrections modelled after a mismatch too.
function automatic int observed_error(input logic [159:0] result);
  int yi, yq, error_sum;
  error_sum = 0;
  for (int k = 0; k < 8; k++) begin
    yi = $signed(result[20 * k +: 10]);
    yq = $signed(result[20 * k + 10 +: 10]);
    error_sum += (yi >= 0 ? yq : -yq) - (yq >= 0 ? yi : -yi);
  end
  return error_sum;
endfunction

// find the theta offsets that give the observed word
// The table takes ten bits of each lane's phase, so one word fixes theta only to an interval. Offsets of theta[31:8]
// are tried in steps of OFFSET_STEP, and the run of matches nearest zero is returned.
function automatic bit offset_range(input logic [127:0] word, input nco_state_t nco, output int low,
                                   output int high);
  logic [31:0] theta;
  int nearest;
  bit found;
  theta = nco.theta;
  found = 0;
  nearest = 0;
  for (int distance = 0; distance <= (1 << 23) && !found; distance += OFFSET_STEP) begin
    if (derotates_with(word, theta + 32'(distance << 8), nco.omega)) begin
      nearest = distance;
      found = 1;
    end else if (derotates_with(word, theta - 32'(distance << 8), nco.omega)) begin
      nearest = -distance;
      found = 1;
    end
  end
  low = nearest;
  high = nearest;
  if (!found) begin
    return 0;
  end
  while (high - low < (1 << 23) && derotates_with(word, theta + 32'((high + OFFSET_STEP) << 8), nco.omega)) begin
    high += OFFSET_STEP;
  end
  while (high - low < (1 << 23) && derotates_with(word, theta + 32'((low - OFFSET_STEP) << 8), nco.omega)) begin
    low -= OFFSET_STEP;
  end
  return 1;
endfunction

function automatic string offset_degrees(input longint offset);
  real degrees;
  degrees = 360.0 * offset / 4294967296.0;
  if (degrees < 0.0) begin
    return $sformatf("%0.3f", degrees);
  end
  return $sformatf("+%0.3f", degrees);
endfunction

// name the P terms that fit an offset
// Candidates are the words whose errors were still in the loop when its clock last stopped, alone and summed from the
// oldest, and the sixteen words before the mismatch.
function automatic string offset_causes(input int low, input int high, input int cycle);
  longint term, sum, bottom, top;
  string causes;
  int count, first;
  bottom = longint'(low) * 256;
  top = longint'(high + OFFSET_STEP) * 256;
  causes = "";
  count = 0;
  sum = 0;
  first = loop_last_edge - 8;
  for (int word = first; word <= loop_last_edge && count < OFFSET_CAUSES; word++) begin
    if (word < 0 || !tracked_valid[word % TRACKED_CYCLES]) begin
      continue;
    end
    term = $signed(proportional_term(tracked_error[word % TRACKED_CYCLES]));
    sum += term;
    if (term >= bottom && term < top) begin
      causes = {causes, $sformatf("; it fits the P term of the word of cycle %0d (E %0d, P %0d)", word,
                                  tracked_error[word % TRACKED_CYCLES], term)};
      count++;
    end else if (word > first && sum >= bottom && sum < top) begin
      causes = {causes, $sformatf("; it fits the P terms of the words of cycles %0d to %0d (sum %0d)", first, word,
                                  sum)};
      count++;
    end
  end
  for (int word = cycle - 16; word < cycle && count < OFFSET_CAUSES; word++) begin
    if (word < 0 || !tracked_valid[word % TRACKED_CYCLES]) begin
      continue;
    end
    term = $signed(proportional_term(tracked_error[word % TRACKED_CYCLES]));
    if (term != 0 && term >= bottom && term < top) begin
      causes = {causes, $sformatf("; it fits the P term of the word of cycle %0d (E %0d, P %0d)", word,
                                  tracked_error[word % TRACKED_CYCLES], term)};
      count++;
    end
  end
  return causes;
endfunction

// report the offset of a mismatch
function automatic void finish_diagnosis();
  longint bottom, top;
  if (!diagnosing) begin
    return;
  end
  diagnosing = 0;
  bottom = longint'(diagnosis_low) * 256;
  top = longint'(diagnosis_high + OFFSET_STEP) * 256 - 1;
  fail($sformatf("%s: the word of cycle %0d is derotated with theta off by %0d to %0d (%s to %s degrees, from %s)%s%s",
                 diagnosis_context, diagnosis_cycle, bottom, top, offset_degrees(bottom), offset_degrees(top),
                 diagnosis_words == 1 ? "this word" : $sformatf("%0d words", diagnosis_words),
                 $sformatf(" against %h, %s", diagnosis_theta, diagnosis_reference),
                 offset_causes(diagnosis_low, diagnosis_high, diagnosis_cycle)));
endfunction

// narrow the offset with a later word
// A later word narrows it only while the loop adds no term that the bench lacks, so it stops at the first word that
// fits none of the offsets left.
function automatic void narrow_offset(input logic [127:0] word);
  int low, high;
  bit found;
  found = 0;
  low = 0;
  high = 0;
  for (int offset = diagnosis_low; offset <= diagnosis_high; offset += OFFSET_STEP) begin
    if (derotates_with(word, tracked_nco.theta + 32'(offset << 8), tracked_nco.omega)) begin
      if (!found) begin
        low = offset;
      end
      high = offset;
      found = 1;
    end
  end
  if (!found) begin
    finish_diagnosis();
    return;
  end
  diagnosis_low = low;
  diagnosis_high = high;
  diagnosis_words++;
  if (diagnosis_words >= DIAGNOSIS_WORDS) begin
    finish_diagnosis();
  end
endfunction

function automatic longint offset_size(input int low, input int high);
  longint middle;
  middle = longint'(low) + longint'(high);
  return middle < 0 ? -middle : middle;
endfunction

// start the report of a word derotated with the wrong theta
// Where the rule allows two thetas the offset is taken from the nearer. While the clock runs or stays stopped the
// offset is narrowed by the words that follow; a mismatch inside a transition is reported at once.
function automatic void report_theta(input int cycle, input logic [127:0] word, input string reference,
                                     input bit other_allowed, input nco_state_t other,
                                     input string other_reference);
  int low, high, other_low, other_high;
  bit found, other_found;
  tracked_failed = 1;
  found = offset_range(word, tracked_nco, low, high);
  other_found = other_allowed && offset_range(word, other, other_low, other_high);
  diagnosis_cycle = cycle;
  diagnosis_words = 1;
  diagnosis_context = tracked_context;
  diagnosis_theta = tracked_nco.theta;
  diagnosis_reference = reference;
  diagnosis_low = low;
  diagnosis_high = high;
  if (other_found && (!found || offset_size(other_low, other_high) < offset_size(low, high))) begin
    found = 1;
    diagnosis_theta = other.theta;
    diagnosis_reference = other_reference;
    diagnosis_low = other_low;
    diagnosis_high = other_high;
  end
  if (!found) begin
    fail($sformatf("%s: the word of cycle %0d fits no theta with omega %h; expected theta %h, %s", tracked_context,
                   cycle, tracked_nco.omega, tracked_nco.theta, reference));
    return;
  end
  diagnosing = 1;
  if (loop_clock != CLOCK_RUNS && loop_clock != CLOCK_STOPPED) begin
    finish_diagnosis();
  end
endfunction

// name the thetas that the rule allowed
function automatic void report_mismatch(input int cycle, input logic [127:0] word, input nco_state_t stayed,
                                        input nco_state_t moved);
  case (loop_clock)
    CLOCK_RUNS: report_theta(cycle, word, "the running loop's theta", 0, '0, "");
    CLOCK_STOPPING: report_theta(cycle, word, "the running loop's theta", cycle >= loop_clock_from, stayed,
                                 "theta unchanged, as for a stop");
    CLOCK_OPENING: report_theta(cycle, word, "theta as the loop stopped", cycle >= loop_clock_from, moved,
                                "theta after the first edge of the opening");
    CLOCK_WINDOW_WAIT: report_theta(cycle, word, "theta as the loop stopped", cycle >= loop_clock_from, moved,
                                    "theta after the first edge of a load opening");
    CLOCK_WINDOW: report_theta(cycle, word, $sformatf("theta after edge %0d of the load opening", window_edges + 1), 0,
                               '0, "");
    default: report_theta(cycle, word, $sformatf("theta as the loop stopped after cycle %0d", loop_last_edge), 0, '0,
                          "");
  endcase
endfunction

// follow the loop clock through one word
// Where the rule allows the clock to run or to stay stopped at an edge, the word of that cycle decides, and the state
// held so far wins a tie.
function automatic void track_cycle(input int cycle);
  logic [127:0] word;
  logic [159:0] expected;
  nco_state_t stayed, moved;
  bit valid, may_stay, may_run, runs;
  int slot, first_edge, error_sum, expected_error, good_votes;
  slot = cycle % TRACKED_CYCLES;
  valid = out_valid === 1'b1 && ring_valid[cycle % RING];
  word = ring_data[cycle % RING];
  error_sum = valid ? observed_error(out_data) : 0;
  if (loop_clock != CLOCK_UNTRACKED && (!tracked_failed || diagnosing)) begin

    // list the clock states allowed at this edge
    may_stay = 1;
    may_run = 1;
    case (loop_clock)
      CLOCK_RUNS: begin
        may_stay = cycle < loop_clock_from;
        may_run = !may_stay;
      end
      CLOCK_STOPPING: may_stay = cycle >= loop_clock_from;
      CLOCK_STOPPED: may_run = 0;
      CLOCK_OPENING, CLOCK_WINDOW_WAIT: may_run = cycle >= loop_clock_from;
      default: may_stay = 0;
    endcase
    first_edge = (loop_clock == CLOCK_OPENING || loop_clock == CLOCK_WINDOW_WAIT) ? cycle : loop_first_edge;
    stayed = tracked_nco;
    moved = nco_after_edge(tracked_nco, cycle, first_edge);

    // let the word decide
    runs = may_run && (loop_clock == CLOCK_RUNS || loop_clock == CLOCK_STOPPING || loop_clock == CLOCK_WINDOW);
    if (valid && may_run && may_stay) begin
      if (runs && !derotates_with(word, moved.theta, moved.omega) &&
          derotates_with(word, stayed.theta, stayed.omega)) begin
        runs = 0;
      end else if (!runs && !derotates_with(word, stayed.theta, stayed.omega) &&
                   derotates_with(word, moved.theta, moved.omega)) begin
        runs = 1;
      end
    end
    tracked_nco = runs ? moved : stayed;

    // check the word
    if (valid) begin
      expected = derotate_word(word, tracked_nco.theta, tracked_nco.omega, expected_error, good_votes);
      if (diagnosing) begin
        narrow_offset(word);
      end else if (expected !== out_data) begin
        report_mismatch(cycle, word, stayed, moved);
      end else begin
        tracked_words++;
      end
    end

    // follow the clock
    case (loop_clock)
      CLOCK_STOPPING: begin
        if (!runs) begin
          loop_clock = CLOCK_STOPPED;
          loop_last_edge = cycle - 1;
        end
      end
      CLOCK_OPENING: begin
        if (runs) begin
          loop_clock = CLOCK_RUNS;
          loop_first_edge = cycle;
          loop_clock_from = cycle;
        end
      end
      CLOCK_WINDOW_WAIT: begin
        if (runs) begin
          loop_clock = CLOCK_WINDOW;
          loop_first_edge = cycle;
          window_edges = 1;
        end
      end
      CLOCK_WINDOW: begin
        window_edges++;
        if (window_edges == WINDOW_EDGES) begin
          loop_clock = CLOCK_STOPPED;
          loop_last_edge = cycle;
        end
      end
      default: ;
    endcase
  end

  // follow the NCOs with stale terms
  if (stale_tracking && loop_clock == CLOCK_RUNS) begin
    stale_total += valid;
    for (int set = 1; set < STALE_SETS; set++) begin
      if (!stale_live[set]) begin
        continue;
      end
      if (cycle >= loop_clock_from) begin
        stale_nco[set] = nco_after_edge(stale_nco[set], cycle, loop_first_edge);
      end
      if (valid && derotates_with(word, stale_nco[set].theta, stale_nco[set].omega)) begin
        stale_words[set]++;
      end else if (valid) begin
        stale_live[set] = 0;
      end
    end
  end
  tracked_valid[slot] = valid;
  tracked_error[slot] = error_sum;
  tracked_cycle = cycle;
endfunction

// check each output word after the stream's own checks
initial begin
  for (int i = 0; i < TRACKED_CYCLES; i++) begin
    tracked_valid[i] = 0;
    tracked_error[i] = 0;
  end
  forever begin
    @(posedge clk_samp);
    #(samp_period * 0.3);
    if (samp_cycle > LATENCY) begin
      track_cycle(samp_cycle - LATENCY);
    end
  end
end

// wait until the words of a cycle are checked
task automatic wait_tracked(input int cycle);
  while (tracked_cycle < cycle) begin
    @(posedge clk_samp);
    #(samp_period / 2.0);
  end
endtask

// pick an omega far from a whole turn per word
// W lies between 2^20 and 2^23, and a word's advance 8W stays at least an eighth of a turn from zero, so a word
// derotated one advance early or late never matches.
function automatic logic [47:0] opening_omega();
  logic [23:0] whole, advance;
  whole = 24'h10_0000 + 24'(random_below(24'h70_0000));
  advance = whole << 3;
  while (advance < 24'h20_0000 || advance > 24'hE0_0000) begin
    whole = 24'h10_0000 + 24'(random_below(24'h70_0000));
    advance = whole << 3;
  end
  return {whole, 24'(random_word())};
endfunction

// load the loop and open it with the lanes
task automatic start_tracked_loop(input logic [31:0] gains, input logic [47:0] omega, input logic [31:0] rho,
                                  input string context_text);
  register_write(LOOP_GAINS, gains);
  write_omega_preload(omega);
  register_write(RHO_PRELOAD, rho);
  register_write(LOOP_CTRL, 32'h1);
  set_gates(LANES | LOOP);
  tracked_nco.theta = '0;
  tracked_nco.omega = omega;
  tracked_nco.rho = rho;
  tracked_gains = gains;
  tracked_failed = 0;
  tracked_context = context_text;
  loop_first_edge = samp_cycle;
  loop_clock_from = samp_cycle;
  loop_clock = CLOCK_RUNS;

  // send a random word every cycle
  random_density = 100;
  stream_source = SOURCE_RANDOM;
endtask

// stop the words and the tracking
task automatic stop_tracked_loop();
  stream_stop(LATENCY + 4);
  finish_diagnosis();
  loop_clock = CLOCK_UNTRACKED;
endtask

// close the loop region
// Under traffic the words show the last loop edge. Without words the clock is taken as stopped once the write is done.
// After a mismatch the clock model is left as it is, so that the words after it can narrow the offset.
task automatic close_tracked_loop(input logic [2:0] gates, input bit traffic, input string context_text);
  int completed;
  if (tracked_failed) begin
    set_gates(gates);
    return;
  end
  tracked_context = context_text;
  loop_clock_from = samp_cycle;
  loop_clock = CLOCK_STOPPING;
  set_gates(gates);
  completed = samp_cycle;
  wait_tracked(completed);
  if (tracked_failed) begin
    return;
  end
  if (loop_clock == CLOCK_STOPPING && traffic) begin
    tracked_failed = 1;
    fail($sformatf("%s: the loop clock still ran at cycle %0d, after GATE_CTRL %0d closed the region", context_text,
                   completed, gates));
  end else if (loop_clock == CLOCK_STOPPING) begin
    loop_clock = CLOCK_STOPPED;
    loop_last_edge = completed;
  end
endtask

// open the loop region
// Under traffic the words show the first loop edge. Without words the opening is placed at the end of the write, as no
// word then depends on where it fell.
task automatic open_tracked_loop(input logic [2:0] gates, input bit traffic, output int requested,
                                 output int completed);
  requested = samp_cycle;
  if (tracked_failed) begin
    set_gates(gates);
    completed = samp_cycle;
    return;
  end
  if (traffic) begin
    loop_clock_from = requested;
    loop_clock = CLOCK_OPENING;
  end
  set_gates(gates);
  completed = samp_cycle;
  if (!traffic) begin
    loop_first_edge = completed;
    loop_clock_from = completed;
    loop_clock = CLOCK_RUNS;
    return;
  end
  wait_tracked(completed);
  if (!tracked_failed && loop_clock == CLOCK_OPENING) begin
    tracked_failed = 1;
    fail($sformatf("%s: no word was advanced in cycles %0d to %0d, so GATE_CTRL %0d never opened the loop region",
                   tracked_context, requested, completed, gates));
  end
endtask

// write a loop register while the region is stopped
// The write opens the region for four edges somewhere between the request and the acknowledge, and the words show
// where.
task automatic write_in_window(input logic [15:0] address, input logic [31:0] value, input bit traffic,
                               output int requested, output int completed);
  requested = samp_cycle;
  if (tracked_failed) begin
    register_write(address, value);
    completed = samp_cycle;
    return;
  end
  window_edges = 0;
  loop_clock_from = requested;
  loop_clock = CLOCK_WINDOW_WAIT;
  register_write(address, value);
  completed = samp_cycle;
  wait_tracked(completed);
  if (tracked_failed) begin
    return;
  end
  if (loop_clock == CLOCK_WINDOW) begin
    tracked_failed = 1;
    fail($sformatf("%s: the load opening still ran at cycle %0d, after the write completed", tracked_context,
                   completed));
  end else if (loop_clock == CLOCK_WINDOW_WAIT && traffic) begin
    tracked_failed = 1;
    fail($sformatf("%s: no word was advanced between cycles %0d and %0d, so the write never opened the loop region",
                   tracked_context, requested, completed));
  end else begin
    loop_clock = CLOCK_STOPPED;
  end
endtask

// note the terms left in the filter at a stop
// The filter holds the terms of the word eight edges before the last one, meant for the edge that the stop took away.
function automatic void note_stale_terms();
  stale_cycle = loop_last_edge - 8;
  stale_present = stale_cycle >= loop_first_edge && tracked_valid[stale_cycle % TRACKED_CYCLES];
  stale_error = stale_present ? tracked_error[stale_cycle % TRACKED_CYCLES] : 0;
  stale_rho = tracked_nco.rho;
endfunction

// list the stale terms that are not zero
function automatic int stale_mask();
  int mask;
  mask = 0;
  if (proportional_term(stale_error) != 0) begin
    mask |= 1;
  end
  if (integral_term(stale_error) != 0) begin
    mask |= 2;
  end
  if (stale_rho != 0) begin
    mask |= 4;
  end
  if (rate_term(stale_error) != 0) begin
    mask |= 8;
  end
  return mask;
endfunction

function automatic string stale_names(input int set);
  string names [$];
  string text;
  if (set[0]) begin
    names.push_back("P");
  end
  if (set[1]) begin
    names.push_back("I");
  end
  if (set[2]) begin
    names.push_back("the rho step");
  end
  if (set[3]) begin
    names.push_back("R");
  end
  text = names[0];
  for (int i = 1; i < names.size(); i++) begin
    text = {text, i == names.size() - 1 ? " and " : ", ", names[i]};
  end
  return text;
endfunction

function automatic string stale_values();
  return $sformatf("E %0d: P %0d, I %0d, rho step %0d, R %0d", stale_error, $signed(proportional_term(stale_error)),
                   $signed(integral_term(stale_error)), $signed(stale_rho), $signed(rate_term(stale_error)));
endfunction

// start one NCO for each set of stale terms at a reopening
// A set with a zero term is left out, as it would match a smaller set word for word.
function automatic void start_stale_sets();
  int mask;
  mask = stale_mask();
  for (int set = 1; set < STALE_SETS; set++) begin
    stale_nco[set] = tracked_nco;
    stale_words[set] = 0;
    stale_live[set] = (set & ~mask) == 0;
    if (set[0]) begin
      stale_nco[set].theta = stale_nco[set].theta + proportional_term(stale_error);
    end
    if (set[1]) begin
      stale_nco[set].omega = stale_nco[set].omega + integral_term(stale_error);
    end
    if (set[2]) begin
      stale_nco[set].omega = stale_nco[set].omega + {{16{stale_rho[31]}}, stale_rho};
    end
    if (set[3]) begin
      stale_nco[set].rho = stale_nco[set].rho + rate_term(stale_error);
    end
  end
  stale_total = 0;
  stale_tracking = stale_present && mask != 0 && !tracked_failed;
endfunction

function automatic string stale_shown(input int set);
  if (stale_live[set]) begin
    return $sformatf("not within %0d words", stale_total);
  end
  return $sformatf("at word %0d", stale_words[set] + 1);
endfunction

// report the stale terms that the words show
// After a mismatch the sets that fit every word since the reopening name the terms that the NCO applied. On a pass
// the first word that each term alone, and all of them together, would have changed is reported.
function automatic void finish_stale_sets(input string name);
  string fits, shown;
  int mask;
  if (!stale_tracking) begin
    return;
  end
  stale_tracking = 0;
  mask = stale_mask();
  if (tracked_failed) begin
    fits = "";
    for (int set = 1; set < STALE_SETS; set++) begin
      if (stale_live[set]) begin
        fits = {fits, fits == "" ? "" : " or ", stale_names(set)};
      end
    end
    fail($sformatf("%s: the %0d words since the reopening fit %s of the word of cycle %0d (%s) added on the first edge",
                   name, stale_total, fits == "" ? "no set of the terms" : fits, stale_cycle, stale_values()));
    return;
  end
  shown = "";
  for (int term = 0; term < STALE_TERMS; term++) begin
    if (mask[term]) begin
      shown = {shown, $sformatf(", %s alone %s", stale_names(1 << term), stale_shown(1 << term))};
    end
  end
  progress($sformatf("%s: added on the first edge, the terms of the word of cycle %0d (%s) would show%s, together %s",
                     name, stale_cycle, stale_values(), shown, stale_shown(mask)));
endfunction

// sequence 1: full openings after a stop under traffic
task automatic check_full_opening();
  logic [47:0] omega;
  int requested, completed, words, stop;
  omega = opening_omega();
  words = tracked_words;
  start_tracked_loop(32'h0000_0080, omega, 32'h0, "sequence 1, loop running");
  samp_wait(200 + random_below(201));
  progress($sformatf("sequence 1: W %0d, %0d words through the running loop", omega[47:24], tracked_words - words));

  // stop the loop under traffic
  close_tracked_loop(LANES, 1, "sequence 1, loop closing under traffic");
  stop = loop_last_edge;
  words = tracked_words;
  samp_wait(40);
  if (!tracked_failed) begin
    progress($sformatf("sequence 1: loop clock stopped after cycle %0d, %0d words since with theta as it stopped", stop,
                       tracked_words - words));
  end

  // close the lanes, reopen the loop alone, then the lanes
  set_gates(GATES_NONE);
  open_tracked_loop(LOOP, 0, requested, completed);
  if (!tracked_failed) begin
    tracked_context = $sformatf("sequence 1, loop stopped after cycle %0d and reopened in cycles %0d to %0d", stop,
                                requested, completed);
  end
  words = tracked_words;
  set_gates(LANES | LOOP);
  samp_wait(100 + random_below(101));
  if (!tracked_failed) begin
    progress($sformatf("sequence 1: loop reopened with no word in the lanes, %0d words since from theta as it stopped",
                       tracked_words - words));
  end
  stop_tracked_loop();
endtask

// sequence 1 with a load opening: a write opens the stopped loop while the lanes are closed
task automatic check_stopped_load();
  logic [47:0] omega;
  int requested, completed, words, stop;
  string name;
  name = "sequence 1 with a load opening";
  omega = opening_omega();
  words = tracked_words;
  start_tracked_loop(32'h0000_0080, omega, 32'h0, {name, ", loop running"});
  samp_wait(200 + random_below(201));
  progress($sformatf("%s: W %0d, %0d words through the running loop", name, omega[47:24], tracked_words - words));

  // stop under traffic, close the lanes, write LOCK_LEVEL
  close_tracked_loop(LANES, 1, {name, ", loop closing under traffic"});
  stop = loop_last_edge;
  set_gates(GATES_NONE);
  write_in_window(LOCK_LEVEL, 32'd6000 + random_below(200), 0, requested, completed);
  if (!tracked_failed) begin
    tracked_context = $sformatf("%s, loop stopped after cycle %0d and opened by LOCK_LEVEL in cycles %0d to %0d", name,
                                stop, requested, completed);
  end

  // open the lanes alone
  words = tracked_words;
  set_gates(LANES);
  samp_wait(100 + random_below(101));
  if (!tracked_failed) begin
    progress($sformatf("%s: LOCK_LEVEL opened the loop stopped after cycle %0d, %0d words since with its theta", name,
                       stop, tracked_words - words));
  end

  // reopen the loop under traffic
  // The lane phases stand still while the loop is stopped, and moving them again shows a small theta error.
  if (!tracked_failed) begin
    tracked_context = {tracked_context, ", then reopened under traffic"};
  end
  open_tracked_loop(LANES | LOOP, 1, requested, completed);
  words = tracked_words;
  samp_wait(100 + random_below(101));
  if (!tracked_failed) begin
    progress($sformatf("%s: loop reopened under traffic at cycle %0d, %0d words since", name, loop_first_edge,
                       tracked_words - words));
  end
  stop_tracked_loop();
endtask

// sequence 2: load openings of a loop stopped with nothing in flight
task automatic check_load_openings();
  logic [47:0] omega;
  int shift, requested, completed, words;
  string name;
  omega = opening_omega();
  shift = random_below(8);
  words = tracked_words;
  name = $sformatf("sequence 2 (kp_shift %0d)", shift);
  start_tracked_loop(gains_word(shift, -1, -1), omega, 32'h0, {name, ", loop running"});
  samp_wait(200 + random_below(201));
  progress($sformatf("sequence 2: kp_shift %0d, W %0d, %0d words through the running loop", shift, omega[47:24],
                     tracked_words - words));

  // drain the lanes, then stop the loop
  tracked_context = {name, ", lanes closing"};
  set_gates(LOOP);
  close_tracked_loop(GATES_NONE, 0, {name, ", loop closing"});
  tracked_context = {name, ", loop stopped"};
  set_gates(LANES);
  samp_wait(20);

  // write LOCK_LEVEL four times
  for (int write = 1; write <= 4; write++) begin
    samp_wait(30 + random_below(31));
    tracked_context = $sformatf("%s, LOCK_LEVEL write %0d", name, write);
    write_in_window(LOCK_LEVEL, 32'd6000 + random_below(200), 1, requested, completed);
    if (tracked_failed) begin
      break;
    end
    progress($sformatf("sequence 2: LOCK_LEVEL write %0d in cycles %0d to %0d ran the loop on cycles %0d to %0d only",
                       write, requested, completed, loop_first_edge, loop_last_edge));
    tracked_context = $sformatf("%s, loop stopped after LOCK_LEVEL write %0d in cycles %0d to %0d", name, write,
                                requested, completed);
  end
  samp_wait(30 + random_below(31));

  // reopen the loop under traffic
  if (!tracked_failed) begin
    tracked_context = {name, ", loop reopened after four LOCK_LEVEL writes"};
  end
  open_tracked_loop(LANES | LOOP, 1, requested, completed);
  words = tracked_words;
  samp_wait(100 + random_below(101));
  if (!tracked_failed) begin
    progress($sformatf("sequence 2: loop reopened under traffic at cycle %0d, %0d words since", loop_first_edge,
                       tracked_words - words));
  end
  stop_tracked_loop();
endtask

// sequence 3: sequence 1 with I, R and a rho preload
// A stale I term or rho step leaves omega wrong and a stale R leaves rho wrong, so the theta error grows word by word
// after the reopening. rho is preloaded far above a pass's 2,462 so that a stale rho step alone shows within a few
// dozen words. kr_shift stays at 0 or 1 so that a stale R shows within a few hundred, unless the word's E is near 0.
task automatic check_frequency_opening();
  logic [47:0] omega;
  logic [31:0] rho;
  int integral_shift, rate_shift, requested, completed, words, stop;
  string name;
  name = "sequence 3";
  omega = opening_omega();
  integral_shift = 2 + random_below(7);
  rate_shift = random_below(2);
  rho = 32'h0400_0000 + 32'(random_below(32'h0400_0000));
  if (random_below(2) == 1) begin
    rho = -rho;
  end
  words = tracked_words;
  start_tracked_loop(gains_word(-1, integral_shift, rate_shift), omega, rho, {name, ", loop running"});
  samp_wait(200 + random_below(201));
  progress($sformatf("%s: ki_shift %0d, kr_shift %0d, W %0d, rho %0d, %0d words through the running loop", name,
                     integral_shift, rate_shift, omega[47:24], $signed(rho), tracked_words - words));

  // stop the loop under traffic
  close_tracked_loop(LANES, 1, {name, ", loop closing under traffic"});
  stop = loop_last_edge;
  note_stale_terms();
  words = tracked_words;
  samp_wait(40);
  if (!tracked_failed) begin
    progress($sformatf("%s: loop clock stopped after cycle %0d with W %0d and rho %0d, %0d words since", name, stop,
                       tracked_nco.omega[47:24], $signed(tracked_nco.rho), tracked_words - words));
  end

  // close the lanes, reopen the loop alone, then the lanes
  set_gates(GATES_NONE);
  open_tracked_loop(LOOP, 0, requested, completed);
  start_stale_sets();
  if (!tracked_failed) begin
    tracked_context = $sformatf("%s, loop stopped after cycle %0d and reopened in cycles %0d to %0d", name, stop,
                                requested, completed);
  end
  words = tracked_words;
  set_gates(LANES | LOOP);
  samp_wait(400 + random_below(101));
  if (!tracked_failed) begin
    progress($sformatf("%s: loop reopened with no word in the lanes, %0d words since with omega and rho as it stopped",
                       name, tracked_words - words));
  end
  stop_tracked_loop();
  finish_stale_sets(name);
endtask

// loop region openings
task automatic test_openings();
  power_up();
  check_full_opening();
  check_stopped_load();
  check_load_openings();
  check_frequency_opening();

  // A run with no mismatch must still have checked its words.
  if (failures == 0) begin
    check(tracked_words > 1000, $sformatf("only %0d words were checked against the loop clock", tracked_words));
  end
  progress($sformatf("%0d words checked against the loop clock's openings and stops", tracked_words));
endtask

// run the test alone or after test gating
// The gating run hands over to this process instead of calling test_openings, so that Verilator keeps one copy of the
// task. The generator then restarts from the seed, so that the sequences draw what a run of test openings alone draws.
initial begin
  int start_state;
  wait (test_started);
  start_state = random_state;
  if (test_name == "gating") begin
    wait (gating_done);
    random_state = start_state;
    progress("gating checks done, loop openings next");
  end
  if (test_name == "openings" || test_name == "gating") begin
    test_openings();
    finish_run();
  end
end
