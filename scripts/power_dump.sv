`timescale 1ns/1ps

// Activity of the whole netlist from time 0 up to +dump_end_ns, then the run stops.
// The simulator's SAIF counts from the dump start but reports the duration from time 0,
// so a window is taken as the difference of two such dumps.
module power_dump;

  real end_ns;
  string path;

  initial begin
    if ($value$plusargs("dump_end_ns=%f", end_ns) && $value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, arendal_ogc_tb.dut);
      #(end_ns);
      $display("power dump: stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind arendal_ogc_tb power_dump u_power_dump ();
