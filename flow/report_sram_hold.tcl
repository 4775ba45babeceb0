source flow/settings.tcl
set corner $::env(HOLD_CORNER)
set spef $::env(HOLD_SPEF)
set pin_list $::env(HOLD_PINS)
set report $::env(HOLD_REPORT)
set_thread_count $threads

# one corner a session, with the final parasitics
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
read_db $flow_dir/10_final.odb
read_spef $spef

# mission mode, as the workload runs
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# worst hold path into each pin, rising and falling, with the library's hold time there
set input [open $pin_list]
set output [open $report w]
puts $output "corner\tpin\tedge\tslack_ns\thold_ns\tstartpoint"
set count 0
while {[gets $input name] >= 0} {
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts $output "$corner\t$name\t-\tabsent\t-\t-"
    continue
  }
  foreach edge {rise fall} {
    with_output_to_variable text {report_checks -path_delay min -${edge}_to $pin -format full -digits 4}
    set slack none
    set hold none
    set start -
    regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold
    regexp {Startpoint: (\S+)} $text -> start
    puts $output "$corner\t$name\t$edge\t$slack\t$hold\t$start"
  }
  incr count
}
close $input
close $output
puts "sram hold: $count pins at $corner in $report"
