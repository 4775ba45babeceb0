source flow/settings.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "10_final"}]
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "slow"}]
set sdc [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "constraints/shift.sdc"}]
set mode [file rootname [file tail $sdc]]
set_thread_count $threads

# one mode at one corner a session, on the final parasitics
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
read_db $flow_dir/$stage.odb
set spef $flow_dir/$stage.spef
if {![file exists $spef]} {
  error "$spef is missing"
}
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# every scan enable pin of a clock's flops must be timed from scan_en, for setup and for hold
foreach clock {clk_core clk_fe} {
  set enable_pins [lsearch -all -inline -glob [lmap pin [all_registers -clock $clock -data_pins] { get_full_name $pin }] */SCE]
  if {![llength $enable_pins]} {
    error "scan enable: no $clock flop has a scan enable pin"
  }
  set figures {}
  foreach side {max min} {
    set path_ends [find_timing_paths -from [get_ports scan_en] -to [get_pins $enable_pins] -path_delay $side \
      -group_path_count [llength $enable_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [llength [lsort -unique [lmap path_end $path_ends { get_full_name [$path_end pin] }]]]
    if {$timed != [llength $enable_pins]} {
      error "scan enable: $timed of [llength $enable_pins] $clock scan enable pins timed for [dict get {max setup min hold} $side] in $mode at $corner"
    }
    set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends {
      list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]
    }]] 0]
    lappend figures [format %.3f [lindex $worst 0]] [lindex $worst 1]
  }
  puts [format "scan enable: %-8s %5d pins, setup %7s ns at %s, hold %7s ns at %s, in %s at %s" \
    $clock [llength $enable_pins] {*}$figures $mode $corner]
}
