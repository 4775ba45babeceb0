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

# macro clocks against their read registers. A macro clocked after a register that captures its read
# data takes that time from the read, which is the longest path of the block, so it fails here.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getName] $pin
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers behind each read pin, through buffers and inverters only
proc read_registers {macro} {
  global register_clocks
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set front [list [list [$iterm getNet] 0]]
    while {[llength $front]} {
      set front [lassign $front next]
      lassign $next net depth
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $register_clocks [$inst getName]]} {
          lappend found [list $pin_name [centre [$iterm getBBox]] $inst $depth]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend front [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        } else {
          lappend found [list $pin_name [centre [$iterm getBBox]] $inst logic]
        }
      }
    }
  }
  return $found
}

foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set macro_times [arrivals [get_pins $name/A_CLK]]
  if {![dict size $macro_times]} {
    puts "clock check: macro $name has no clock in $mode at $corner"
    incr faults
    continue
  }
  set clock [lindex [dict keys $macro_times] 0]
  set macro_time [lindex [dict get $macro_times $clock] 0]
  set worst ""
  set buffered 0
  set farthest 0
  set registers 0
  foreach entry [read_registers $macro] {
    lassign $entry pin_name location inst depth
    if {$depth eq "logic"} {
      puts "clock check: read pin $name/$pin_name reaches [$inst getName] ([[$inst getMaster] getName]), not a register"
      incr faults
      continue
    }
    incr registers
    if {$depth > 0} {
      incr buffered
    }
    lassign $location pin_x pin_y
    lassign [centre [$inst getBBox]] register_x register_y
    set distance [expr {abs($register_x - $pin_x) + abs($register_y - $pin_y)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
    set register_clock [dict get $register_clocks [$inst getName]]
    set times [arrivals $register_clock]
    if {![dict exists $times $clock]} continue
    set margin [expr {[lindex [dict get $times $clock] 0] - $macro_time}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin [get_full_name [$register_clock instance]]]
    }
  }
  if {$worst eq ""} {
    puts "clock check: macro $name has no read register on $clock in $mode at $corner"
    incr faults
    continue
  }
  puts [format "clock check: macro %s clocked at %.3f ns, margin to its read registers %+.3f ns at %s, %d registers, %d behind buffers, farthest %.1f um from its pin, in %s at %s" \
    $name $macro_time {*}$worst $registers $buffered [expr {$farthest / double([[ord::get_db_block] getDbUnitsPerMicron])}] $mode $corner]
  if {[lindex $worst 0] < 0} {
    puts [format "clock check: macro %s is clocked %.3f ns after its read register %s in %s at %s" $name [expr {-[lindex $worst 0]}] [lindex $worst 1] $mode $corner]
    incr faults
  }
  if {$farthest > $read_register_reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
    puts [format "clock check: a read register of %s stands %.1f um from its pin, over %.1f um" \
      $name [expr {$farthest / double([[ord::get_db_block] getDbUnitsPerMicron])}] $read_register_reach]
    incr faults
  }
}

# clock slew, where the constraints limit it
set slew_limit ""
set pending $sdc_files
set read_files {}
while {[llength $pending]} {
  set pending [lassign $pending file]
  if {$file in $read_files} continue
  lappend read_files $file
  set text [read [set channel [open $file]]]
  close $channel
  foreach {-> source} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
    lappend pending $source
  }
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s} $line -> value]} {
      puts "clock check: a clock slew limit in $file is not read: [string trim $line]"
      incr faults
      continue
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
if {$slew_limit eq ""} {
  puts "clock check: the constraints of $mode set no clock slew limit, so clock slew is not read"
} else {
  # every pin of the clock network: the cells' clock inputs, and the pins of buffers, delay cells and gate
  # outputs between them, which carry no clock attribute of their own
  set pins {cell 0 network 0}
  set worst {cell {0.0 ""} network {0.0 ""}}
  set over {cell 0 network 0}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set kind [expr {[get_property $pin is_clock] ? "cell" : "network"}]
    dict incr pins $kind
    set slew [get_property $pin slew_max]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$slew > $slew_limit} {
      if {[dict get $over cell] + [dict get $over network] < 10} {
        puts [format "clock check: slew %.3f ns at %s is over %.3f ns in %s at %s" $slew [get_full_name $pin] $slew_limit $mode $corner]
      }
      dict incr over $kind
    }
  }
  foreach {kind label} {cell "clock pins of cells" network "other pins of the clock network"} {
    lassign [dict get $worst $kind] slew name
    puts [format "clock check: %d %s, worst slew %.3f ns at %s, %d over %.3f ns in %s at %s" \
      [dict get $pins $kind] $label $slew $name [dict get $over $kind] $slew_limit $mode $corner]
  }
  if {[dict get $pins network] == 0} {
    puts "clock check: no pin of the clock network besides the cells' clock pins was found in $mode at $corner"
    incr faults
  }
  set over [expr {[dict get $over cell] + [dict get $over network]}]
  incr faults $over
}

if {$faults} {
  puts "clock check: $faults faults in $mode at $corner"
  exit 1
}
puts "clock check: $mode at $corner passes"
