set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(SDF_CORNER)
set_thread_count $::env(SDF_THREADS)

# layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}
read_def $::env(SDF_DEF)
write_verilog $::env(SDF_NETLIST)

# The drivers and loads of the ports only. Case analysis and derates are left out,
# because the simulation needs every arc at its nominal delay.
read_sdc constraints/boundary.sdc
read_spef $::env(SDF_SPEF)
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_FILE)
puts "sdf: $corner, $::env(SDF_SPEF)"
