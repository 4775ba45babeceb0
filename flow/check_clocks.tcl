source flow/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "10_final"}]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set_thread_count $threads

# one corner and one mode a session, on the extracted layout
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
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $flow_dir/check_clocks_${mode}_$corner.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
set sdc_files [list constraints/$mode.sdc]
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# a case file may tighten the limits or the constraints
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
  lappend sdc_files $::env(DAMAGE)
}

# arrival midway between early and late, and the late one, at the rise of each clock at a pin
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list [expr {($early + $late) / 2}] $late]
  }
  return $found
}

set gates {}
foreach inst [get_cells -hierarchical *] {
  if {[string match *lgcp* [get_name [$inst liberty_cell]]]} {
    lappend gates [get_pins -of_objects $inst -filter "name == CLK"]
  }
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  lappend sinks [list $pin [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]]
}
foreach pin $gates {
  lappend sinks [list $pin gate]
}

set faults 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set counts [dict create flop 0 macro 0 gate 0]
  set insertion 0.0
  set latest ""
  set first ""
  set last ""
  foreach sink $sinks {
    lassign $sink pin kind
    set times [arrivals $pin]
    if {![dict exists $times $name]} continue
    lassign [dict get $times $name] middle late
    dict incr counts $kind
    if {$late > $insertion} {
      set insertion $late
      set latest [get_full_name $pin]
    }
    if {$kind eq "gate"} continue
    if {$first eq "" || $middle < [lindex $first 0]} {
      set first [list $middle [get_full_name $pin]]
    }
    if {$last eq "" || $middle > [lindex $last 0]} {
      set last [list $middle [get_full_name $pin]]
    }
  }
  if {$first eq ""} {
    puts "clock check: $name reaches no sink in $mode at $corner"
    incr faults
    continue
  }
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts [format "clock check: %s %s %s: %d flops, %d macros, %d gates, insertion %.3f ns at %s, skew %.3f ns from %s to %s" \
    $name $mode $corner [dict get $counts flop] [dict get $counts macro] [dict get $counts gate] $insertion $latest $skew [lindex $first 1] [lindex $last 1]]
  if {$insertion > $clock_insertion_limit} {
    puts [format "clock check: %s insertion %.3f ns is over %.1f ns in %s at %s" $name $insertion $clock_insertion_limit $mode $corner]
    incr faults
  }
  if {$skew > $clock_skew_limit} {
    puts [format "clock check: %s skew %.3f ns is over %.1f ns in %s at %s" $name $skew $clock_skew_limit $mode $corner]
    incr faults
  }
}

# clock slew, where the constraints limit it
set slew_limit ""
foreach file $sdc_files {
  set text [read [set channel [open $file]]]
  close $channel
  foreach source [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
    if {[string match constraints/* $source]} {
      append text [read [set channel [open $source]]]
      close $channel
    }
  }
  foreach {-> value} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $text] {
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
if {$slew_limit eq ""} {
  puts "clock check: the constraints of $mode set no clock slew limit, so clock slew is not read"
} else {
  set pins 0
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $slew_limit} {
      if {$over < 10} {
        puts [format "clock check: slew %.3f ns at %s is over %.3f ns in %s at %s" $slew [get_full_name $pin] $slew_limit $mode $corner]
      }
      incr over
    }
  }
  puts [format "clock check: %d clock pins, worst slew %.3f ns, %d over %.3f ns in %s at %s" $pins $worst $over $slew_limit $mode $corner]
  incr faults $over
}

if {$faults} {
  puts "clock check: $faults faults in $mode at $corner"
  exit 1
}
puts "clock check: $mode at $corner passes"
