source flow/settings.tcl
source flow/eco1_settings.tcl
set corner $::env(CHECK_CORNER)
set clock_nets_file $::env(ECO_CLOCK_NETS)
set_thread_count $threads

# one corner a session, on the extracted layout, in the functional mode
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
read_spef $flow_dir/10_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set layout $::env(LAYOUT_NAME)

# clock nets that take the new flops: arrival at their flop clock pins, spread and slew
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set late ""
  foreach {-> clock early value} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    set late $value
  }
  return $late
}
set list [open $clock_nets_file]
set clock_nets [split [string trim [read $list]] \n]
close $list
foreach name $clock_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco report: clock net $name is not in $flow_dir"
  }
  set times {}
  set slews {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set time [arrival $pin]
    if {$time eq ""} {
      error "eco report: no clock arrival at [$iterm getName]"
    }
    lappend times $time
    lappend slews [get_property $pin slew_max]
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "eco report: %s %s %s: %d sinks, insertion %.3f to %.3f ns, spread %.3f ns, clock-pin slew up to %.3f ns" \
    $layout $corner $name [llength $times] $earliest $latest [expr {$latest - $earliest}] [tcl::mathfunc::max {*}$slews]]
}

# paths through the used spare cells, told from unused ones by their connections
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set class [[[$iterm getInst] getMaster] getName]
      if {$class ne "sg13g2_tielo"} {
        lappend outputs [get_pins [$iterm getName]]
      }
    }
  }
}
puts "eco report: $layout $corner: [llength $outputs] spare outputs in use"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[llength $outputs]} {
  foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -through $outputs -format full_clock_expanded -digits 3 -fields {fanout cap slew}}
    puts $text
    regexp {([-0-9.]+)\s+slack} $text -> slack
    puts [format "eco report: %s %s worst %s slack through the change %s ns" $layout $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
}
