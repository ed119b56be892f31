// Workload bench on the netlist, stopped early for a power window
`timescale 1ns/1ps

module power_harness;

  cdm_engine_tb bench ();

  // End of the load window. Without +stop_ns the bench runs to its own end,
  // which is the end of the idle window.
  real stop_ns;

  initial
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power_harness: stopped at %0.1f ns", $realtime);
      $finish;
    end

endmodule
