`timescale 1ns/1ps

// The bench with the design's switching activity dumped over one time window, for the power measurements
module jyc_activity;

  jyc_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

  // The dump ends the run, since a SAIF counts from its start to the end of the simulation
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_file=%s", file_name)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.3f %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
