source flow/settings.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "10_final"}]
set path_count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
set search_count 3000
set_thread_count $threads

set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "slow"}]

# func mode at one corner a session, on the final parasitics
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
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# each stream input's worst setup and hold, and the delay cells on its paths to the registers
foreach port [get_ports {s_pt_tdata[*] s_pt_tvalid s_pt_tlast m_box_tready}] {
  set slacks {}
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -from $port -path_delay $side] 0]
    lappend slacks [expr {$path_end eq "" ? "untimed" : [format %.3f [sta::time_sta_ui [$path_end slack]]]}]
  }
  set delay_cells {}
  foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_driver] && ![$pin is_top_level_port] && [string match sg13g2_dlygate* [get_name [[$pin instance] liberty_cell]]]} {
        dict set delay_cells [get_full_name [$pin instance]] [get_name [[$pin instance] liberty_cell]]
      }
    }
  }
  puts [format "stream input: %-16s setup %7s ns, hold %7s ns, %d delay cells %s, in func at %s" \
    [get_full_name $port] {*}$slacks [dict size $delay_cells] [lsort -unique [dict values $delay_cells]] $corner]
}
if {$corner ne "slow"} {
  exit
}

# register to register, the crossings' bounds included and ports left out
with_output_to_variable text {
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count $search_count -endpoint_path_count 1 -fields {fanout input_pin net} -digits 4 -no_line_splits
}

# each path as its slack, group, clock latencies and points {fanout delay pin cell net}
set paths {}
foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
  if {![regexp {Path Group: (.*?)\n} $block -> group] || ![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} {
    error "worst paths: a path of the report could not be read"
  }
  set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $block]
  set credit 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $block -> credit
  set points {}
  foreach line [split $block \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*(\d*)\s+(-?[0-9.]+)\s+-?[0-9.]+ [\^v] (\S+) \((\S+)\)$} $line -> fanout delay pin cell]} {
      lappend points [list $fanout $delay $pin $cell ""]
    } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> net] && [llength $points]} {
      lset points end 4 $net
    }
  }
  lappend paths [list $slack $group [lmap {-> latency} $latencies { set latency }] $credit $points]
}
if {![llength $paths]} {
  error "worst paths: the report holds no register to register path"
}
set paths [lsort -real -index 0 $paths]

# the worst paths, then the worst of each unit that is not among them
set shown [lrange $paths 0 [expr {$path_count - 1}]]
set units [lsort -unique [lmap path $shown { lindex [split [lindex $path end end 2] .] 0 }]]
foreach path [lrange $paths $path_count end] {
  set unit [lindex [split [lindex $path end end 2] .] 0]
  if {$unit ni $units} {
    lappend shown $path
    lappend units $unit
  }
}

# carry stages of an adder as synthesis maps them: and-or cells and the sum's xor
set carry_cells {^sg13g2_(a21o|a21oi|o21a|o21ai|a22oi|a221oi|o22ai|maj|xor|xnor)}

puts "worst paths: $path_count register to register paths in func at slow on $stage, then the worst of each other unit"
set rank 0
foreach path $shown {
  incr rank
  lassign $path slack group latencies credit points
  if {$group eq "path delay"} {
    set group crossing
  }

  # the launching clock pin, then output and input pins in turn
  set start [lindex $points 1 2]
  set end [lindex $points end 2]
  set unit [lindex [split $end .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  lassign [lindex $points 1] -> start_delay -> start_cell
  set depth 0
  set cells 0
  set worst_wire {0 -}
  set worst_fanout [list [lindex $points 1 0] [lindex $points 1 4] $start_delay]
  set carry_run 0
  set carry_delay 0.0
  set longest_carry {0 0.0}
  set wire 0.0
  set buffers 0
  set buffer_delay 0.0
  set logic_delay 0.0
  set previous_net [lindex $points 1 4]
  foreach point [lrange $points 2 end] {
    lassign $point fanout delay pin cell net
    if {$fanout eq ""} {
      set wire $delay
      if {$delay > [lindex $worst_wire 0]} {
        set worst_wire [list $delay $previous_net]
      }
      continue
    }
    incr cells
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $delay + $wire}]
    } else {
      incr depth
      set logic_delay [expr {$logic_delay + $delay + $wire}]
    }
    if {$fanout > [lindex $worst_fanout 0]} {
      set worst_fanout [list $fanout $net [expr {$delay + $wire}]]
    }
    if {[regexp $carry_cells $cell]} {
      incr carry_run
      set carry_delay [expr {$carry_delay + $delay + $wire}]
      if {$carry_run > [lindex $longest_carry 0]} {
        set longest_carry [list $carry_run $carry_delay]
      }
    } elseif {![regexp {^sg13g2_(buf|inv)} $cell]} {
      set carry_run 0
      set carry_delay 0.0
    }
    set previous_net $net
  }

  # what limits the path, largest first
  set limits {}
  if {[string match RM_IHPSG13_* $start_cell]} {
    lappend limits [list $start_delay "macro clock-to-output $start_delay ns"]
  } else {
    lappend limits [list $start_delay "clock-to-output $start_delay ns"]
  }
  if {$depth} {
    lappend limits [list $logic_delay [format "logic of %d levels %.4f ns" $depth $logic_delay]]
  }
  if {$buffers >= 4} {
    lappend limits [list $buffer_delay [format "%d buffers %.4f ns" $buffers $buffer_delay]]
  }
  lassign $worst_fanout fanout net delay
  if {$fanout >= 16} {
    lappend limits [list $delay "fanout $fanout on $net $delay ns"]
  }
  lassign $worst_wire delay net
  if {$delay >= 0.1} {
    lappend limits [list $delay "wire $delay ns on $net"]
  }
  lassign $longest_carry stages delay
  if {$stages >= 6} {
    lappend limits [list $delay [format "adder chain of %d stages %.4f ns" $stages $delay]]
  }
  if {[llength $latencies] == 2} {
    set skew [expr {[lindex $latencies 1] - [lindex $latencies 0] + $credit}]
    if {$skew < 0} {
      lappend limits [list [expr {-$skew}] [format "capture clock %.4f ns early" [expr {-$skew}]]]
    }
  }
  set limits [lmap limit [lsort -real -decreasing -index 0 $limits] { lindex $limit 1 }]

  puts [format "worst paths: %2d %8s ns %-10s %-8s depth %2d cells %2d  %s -> %s" $rank $slack $unit $group $depth $cells $start $end]
  puts "worst paths: $rank limited by [join $limits {, }]"
}
