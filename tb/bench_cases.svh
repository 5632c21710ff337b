// Test-case files

localparam string CASE_FOLDER = "tests/cases/";
localparam logic [47:0] CONFIG_END = 48'hFFFF_FFFF_FFFF;

logic [47:0] case_config [0:63];
logic [63:0] case_expected [0:0];
logic [31:0] case_meta [0:0];
logic [31:0] twiddle_file [0:255];

// count data lines
function automatic int case_lines(input string file);
  int handle, count;
  string line;
  handle = $fopen(file, "r");
  if (handle == 0) begin
    fail($sformatf("cannot read %s", file));
    return -1;
  end
  count = 0;
  while ($fgets(line, handle) != 0) begin
    if (line.len() > 1 && line.substr(0, 1) != "//") begin
      count++;
    end
  end
  $fclose(handle);
  return count;
endfunction

function automatic logic [31:0] twiddle_word(input int t);
  real wr, wi;
  int real_part, imag_part;
  wr = 32767.0 * $cos(2.0 * PI * t / 1024.0);
  wi = -32767.0 * $sin(2.0 * PI * t / 1024.0);
  real_part = $rtoi(wr >= 0.0 ? wr + 0.5 : wr - 0.5);
  imag_part = $rtoi(wi >= 0.0 ? wi + 0.5 : wi - 0.5);
  return {imag_part[15:0], real_part[15:0]};
endfunction

// load the twiddle store
task automatic load_twiddles_bounded(input int bound);
  string file;
  file = {CASE_FOLDER, "twiddle.hex"};
  if (case_lines(file) != 256) begin
    fail($sformatf("%s does not hold 256 twiddles", file));
  end else begin
    $readmemh(file, twiddle_file);
    for (int t = 0; t < 256; t++) begin
      if (twiddle_file[t] !== twiddle_word(t)) begin
        fail($sformatf("%s holds %h at %0d, the formula gives %h", file, twiddle_file[t], t, twiddle_word(t)));
        break;
      end
    end
  end
  register_write_bounded(TWIDDLE_ADDR, 32'h0, bound);
  for (int t = 0; t < 256; t++) begin
    register_write_bounded(TWIDDLE_DATA, twiddle_word(t), bound);
  end
  register_expect(TWIDDLE_ADDR, 32'h0, 32'hFF, "after 256 twiddle writes");
  progress("twiddle store loaded");
endtask

task automatic load_twiddles();
  load_twiddles_bounded(-1);
endtask

// apply case writes
task automatic apply_config(input string name);
  string file;
  file = {CASE_FOLDER, name, "_cfg.hex"};
  for (int i = 0; i < 64; i++) begin
    case_config[i] = CONFIG_END;
  end
  if (case_lines(file) < 1) begin
    return;
  end
  $readmemh(file, case_config);
  for (int i = 0; i < 64 && case_config[i] != CONFIG_END; i++) begin
    if (case_config[i][47:32] == LOOP_CTRL) begin
      loop_load();
    end else begin
      register_write(case_config[i][47:32], case_config[i][31:0]);
    end
  end
endtask

// read case words
function automatic int load_stream(input string name, input bit with_output);
  string file;
  int length;
  file = {CASE_FOLDER, name, "_in.hex"};
  length = case_lines(file);
  if (length < 1 || length > 4096) begin
    fail($sformatf("%s holds %0d words", file, length));
    return 0;
  end
  $readmemh(file, case_input, 0, length - 1);
  if (with_output) begin
    file = {CASE_FOLDER, name, "_out.hex"};
    if (case_lines(file) != length) begin
      fail($sformatf("%s does not hold %0d words", file, length));
      return 0;
    end
    $readmemh(file, case_output, 0, length - 1);
  end
  case_name = name;
  return length;
endfunction

// read expected peak
function automatic logic [63:0] load_expected(input string name);
  string file;
  file = {CASE_FOLDER, name, "_exp.hex"};
  if (case_lines(file) != 1) begin
    fail($sformatf("%s does not hold one line", file));
    return '0;
  end
  $readmemh(file, case_expected);
  return case_expected[0];
endfunction

function automatic int load_meta(input string name);
  string file;
  file = {CASE_FOLDER, name, "_meta.hex"};
  if (case_lines(file) != 1) begin
    fail($sformatf("%s does not hold one line", file));
    return -1;
  end
  $readmemh(file, case_meta);
  return case_meta[0];
endfunction
