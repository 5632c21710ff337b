// Activity dump for power

`timescale 1ns/1ps

module power_dump;

  doppler_tracker_tb bench ();

  string file_name;

  // dump the whole run
  // The simulator ignores $dumpoff and the scope of $dumpvars, so the traced scope is set in its configuration file
  // and the window is cut from the dump afterwards.
  initial begin
    if (!$value$plusargs("dump_file=%s", file_name)) begin
      file_name = "activity.vcd";
    end
    $display("power_dump: recording %s", file_name);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
  end

endmodule
