`timescale 1ns/1ps

// Value changes of the netlist's nets from +vcd_start_ns, then the run stops at +vcd_end_ns.
module window_dump;

  real start_ns;
  real end_ns;
  string path;

  initial begin
    if ($value$plusargs("vcd_start_ns=%f", start_ns) && $value$plusargs("vcd_end_ns=%f", end_ns) &&
        $value$plusargs("vcd=%s", path)) begin
      #(start_ns);
      $dumpfile(path);
      $dumpvars(1, arendal_ogc_tb.dut);
      #(end_ns - start_ns);
      $display("window dump: stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind arendal_ogc_tb window_dump u_window_dump ();
