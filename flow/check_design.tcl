source flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_scan_stitch"}]
read_views
read_db $flow_dir/$stage.odb
set faults 0
if {[info exists ::env(EXTRA_SDC)]} {
  set flow_sdc [list $flow_sdc $::env(EXTRA_SDC)]
}
foreach file $flow_sdc {
  set saved $flow_sdc
  set flow_sdc $file
  if {[catch {read_timing} message]} {
    puts "check: $message"
    incr faults
  }
  set flow_sdc $saved
}
set_layers
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

if {[catch {check_design $stage [string equal $stage 6_place] 1} message]} {
  puts $message
  incr faults
}
if {$faults} {
  error "check: $stage fails"
}
