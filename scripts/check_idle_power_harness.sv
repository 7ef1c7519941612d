// =============================================================================
// check_idle_power_harness.sv  Activity window around the workload bench
// =============================================================================

`timescale 1ns / 1ps

module check_idle_power_harness;

  nikau_cle_tb bench ();

  // The dump opens at the window's start and the run stops at its end
  real   from_ns;
  real   to_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) &&
        $value$plusargs("power_to_ns=%f", to_ns) &&
        $value$plusargs("power_file=%s", activity_file)) begin
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end

endmodule
