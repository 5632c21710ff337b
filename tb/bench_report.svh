// Verdict, progress and random numbers

localparam int FAILURE_LIMIT = 12;

int  failures = 0;
real watchdog_ns = 400000.0;

// report a failed check
function automatic void fail(input string message);
  failures++;
  $display("BENCH FAIL: %s (test %s, %0.1f ns)", message, test_name, $realtime);
  if (failures >= FAILURE_LIMIT) begin
    $display("test %s: stopped after %0d failed checks", test_name, failures);
    $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end
endfunction

// report a fatal failure
function automatic void fatal(input string message);
  failures++;
  $display("BENCH FAIL: %s (test %s, %0.1f ns)", message, test_name, $realtime);
  $display("BENCH FAIL: run ended after %0d failed checks", failures);
  $finish;
endfunction

function automatic void progress(input string message);
  $display("test %s: %s", test_name, message);
endfunction

function automatic void check(input bit condition, input string message);
  if (!condition) begin
    fail(message);
  end
endfunction

// print the verdict last
task automatic finish_run();
  if (failures == 0) begin
    progress($sformatf("done at %0.1f us", $realtime / 1000.0));
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d checks failed", failures);
  end
  $finish;
endtask

// stop a hung run
task automatic start_watchdog();
  fork
    begin
      #(watchdog_ns);
      fatal($sformatf("watchdog: the test did not finish within %0.0f us", watchdog_ns / 1000.0));
    end
  join_none
endtask

// draw random numbers
// The simulator's $urandom ignores a seed argument, so the bench keeps its own generator seeded by +seed.
function automatic int unsigned random_word();
  return $random(random_state);
endfunction

function automatic int random_below(input int limit);
  int unsigned value;
  value = $random(random_state);
  return value % limit;
endfunction

function automatic real random_uniform();
  int unsigned value;
  value = $random(random_state);
  return (value + 0.5) / 4294967296.0;
endfunction
