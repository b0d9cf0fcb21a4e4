`timescale 1ns/1ps
// Ends a run that overruns its time or stops making progress
module brg_watchdog;
  import brg_tb_pkg::*;
  import brg_env_pkg::*;

  real limit_ns = 5.0e6;
  real stall_ns = 300.0e3;

  initial begin
    int unsigned seen;
    realtime moved_ns;
    seen = 0;
    moved_ns = 0;
    forever begin
      #(1000.0);
      if (progress != seen) begin
        seen = progress;
        moved_ns = $realtime;
      end
      if ($realtime > limit_ns || $realtime - moved_ns > stall_ns) begin
        fail($realtime > limit_ns ? $sformatf("watchdog: run still going after %0.0f us", limit_ns / 1000.0)
                                  : $sformatf("watchdog: no traffic for %0.0f us", stall_ns / 1000.0));
        if (sb != null) sb.list_open();
        $finish;
      end
    end
  end
endmodule
