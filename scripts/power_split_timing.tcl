set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(NETS_CORNER)
set mode $::env(NETS_MODE)
set_thread_count $::env(NETS_THREADS)

# one corner and one mode a session, with the routed parasitics
set library_corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $library_corners $corner] cell_corner sram_corner
define_corners $corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_def $::env(NETS_DEF)
read_spef $::env(NETS_SPEF)

# the corner picks the neighbours' arrival in the port constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# worst hold and setup slack of the paths through each pin
set input [open $::env(NETS_PINS)]
set output [open $::env(NETS_REPORT) w]
set count 0
while {[gets $input name] >= 0} {
  if {[string first / $name] >= 0} {
    set object [get_pins -quiet $name]
  } else {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "nets timing: $name matches [llength $object] pins"
  }
  puts $output "$name\t[get_property $object slack_min]\t[get_property $object slack_max]"
  incr count
}
close $input
close $output
puts "nets timing: $count pins, $mode mode at $corner"
