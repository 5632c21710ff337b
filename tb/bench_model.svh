// Sample path and loop model

localparam real PI = 3.14159265358979323846;

int sine_table [0:255];

logic [31:0] model_theta;
logic [47:0] model_omega;
logic [31:0] model_rho;
logic [31:0] model_gains;
bit          model_error_valid [0:8];
int          model_error [0:8];
bit          model_last_valid;

// fill the quarter-wave table
function automatic void build_sine_table();
  for (int i = 0; i < 256; i++) begin
    sine_table[i] = $rtoi($floor(511.0 * $sin(2.0 * PI * (i + 0.5) / 1024.0) + 0.5));
  end
endfunction

// look up sine and cosine
function automatic void lane_phasor(input logic [23:0] phase, output int sine, output int cosine);
  int index;
  index = phase[21:14];
  case (phase[23:22])
    2'd0: begin sine = sine_table[index];        cosine = sine_table[255 - index];  end
    2'd1: begin sine = sine_table[255 - index];  cosine = -sine_table[index];       end
    2'd2: begin sine = -sine_table[index];       cosine = -sine_table[255 - index]; end
    default: begin sine = -sine_table[255 - index]; cosine = sine_table[index];     end
  endcase
endfunction

// derotate one word
function automatic logic [159:0] derotate_word(input logic [127:0] word, input logic [31:0] theta,
                                              input logic [47:0] omega, output int error_sum,
                                              output int good_votes);
  logic [23:0] base;
  logic [23:0] step;
  logic [23:0] phase;
  logic [159:0] result;
  int sine, cosine, xi, xq, real_part, imag_part, yi, yq, di, dq, error;
  base = theta[31:8];
  step = omega[47:24];
  error_sum = 0;
  good_votes = 0;
  result = '0;
  for (int k = 0; k < 8; k++) begin
    phase = base + step * k;
    lane_phasor(phase, sine, cosine);
    xi = $signed(word[16 * k +: 8]);
    xq = $signed(word[16 * k + 8 +: 8]);
    real_part = xi * cosine + xq * sine;
    imag_part = xq * cosine - xi * sine;
    yi = (real_part + 128) >>> 8;
    yq = (imag_part + 128) >>> 8;
    result[20 * k +: 10] = yi[9:0];
    result[20 * k + 10 +: 10] = yq[9:0];
    di = (yi >= 0) ? 1 : -1;
    dq = (yq >= 0) ? 1 : -1;
    error = di * yq - dq * yi;
    error_sum += error;
    if (4 * (error < 0 ? -error : error) < (yi < 0 ? -yi : yi) + (yq < 0 ? -yq : yq)) begin
      good_votes++;
    end
  end
  return result;
endfunction

// apply a LOOP_CTRL load
function automatic void model_load(input logic [47:0] omega, input logic [31:0] rho, input logic [31:0] gains);
  model_theta = '0;
  model_omega = omega;
  model_rho = rho;
  model_gains = gains;
  model_last_valid = 0;
  for (int i = 0; i < 9; i++) begin
    model_error_valid[i] = 0;
    model_error[i] = 0;
  end
endfunction

// advance one clk_samp edge
function automatic logic [159:0] model_step(input bit valid, input logic [127:0] word);
  longint error;
  logic [63:0] proportional, integral, rate;
  logic [31:0] theta_next;
  logic [47:0] omega_next;
  logic [31:0] rho_next;
  logic [159:0] result;
  int error_sum, good_votes;

  // advance and correct the NCO
  theta_next = model_theta;
  omega_next = model_omega;
  rho_next = model_rho;
  if (model_last_valid) begin
    theta_next = theta_next + model_omega[44:13];
  end
  if (model_error_valid[8]) begin
    error = model_error[8];
    proportional = model_gains[7] ? ((error <<< 16) >>> model_gains[4:0]) : 0;
    integral = model_gains[15] ? ((error <<< 24) >>> model_gains[12:8]) : 0;
    rate = model_gains[23] ? ((error <<< 8) >>> model_gains[20:16]) : 0;
    theta_next = theta_next + proportional[31:0];
    omega_next = omega_next + {{16{model_rho[31]}}, model_rho} + integral[47:0];
    rho_next = rho_next + rate[31:0];
  end
  model_theta = theta_next;
  model_omega = omega_next;
  model_rho = rho_next;

  // derotate and queue the error
  result = '0;
  error_sum = 0;
  if (valid) begin
    result = derotate_word(word, model_theta, model_omega, error_sum, good_votes);
  end
  for (int i = 8; i > 0; i--) begin
    model_error_valid[i] = model_error_valid[i - 1];
    model_error[i] = model_error[i - 1];
  end
  model_error_valid[0] = valid;
  model_error[0] = error_sum;
  model_last_valid = valid;
  return result;
endfunction
