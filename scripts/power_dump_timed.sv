`timescale 1ns/1ps

// The timed simulation counts activity from the window start given on its command line,
// and this module ends the run at the window end, before the bench prints its summary.
module power_dump_timed;

  real end_ns;

  initial begin
    if ($value$plusargs("dump_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("power dump: stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind arendal_ogc_tb power_dump_timed u_power_dump_timed ();

// The kit's SRAM model starts with every word and its read register unknown, where the
// zero-delay run starts from random values. Random values are written at time 0, so that
// reads of words not yet written do not spread unknowns through the datapath.
module sram_random_start;

  initial begin
    foreach (i_SRAM_1P_behavioral_bm_bist.memory[word]) begin
      i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
    end
    i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_random_start u_random_start ();
bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_random_start u_random_start ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_random_start u_random_start ();
