source flow/common.tcl
set corner $::env(PORTS_CORNER)
set record_file $::env(PORTS_RECORD)

# one corner a session, from the views that the flow reads. Sign-off reads the platform's copy of the cell
# Liberty, an earlier revision, and its port slacks come out about 0.05 ns higher.
set library_corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $library_corners $corner] cell_corner sram_corner
define_corners $corner
foreach lef [abstracts] {
  read_lef $lef
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master $sram_masters {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}
set database $flow_dir/10_final.odb
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database

# a case file may move or cut the layout, in this session only
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set spef [string map [list CORNER $cell_corner] $::env(PORTS_SPEF)]
if {![file exists $spef]} {
  error "$spef is missing"
}
read_spef $spef

# func mode as sign-off constrains it
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set record [open $record_file w]
proc emit {args} {
  puts $::record [join $args \t]
}
emit corner $corner
emit read database $database
emit read spef $spef
foreach library $libraries {
  emit read liberty $library
}
emit read sdc constraints/func.sdc

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
emit unannotated $unannotated
foreach line [lrange [split $annotation \n] 1 end] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    emit unannotated_driver $name
  }
}

set die [[block] getDieArea]
emit die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# register clock pins by instance
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[string match *lgcp* [get_name [[$pin instance] liberty_cell]]]} {
    return gate
  }
  if {[dict exists $::clock_pins $name]} {
    return register
  }
  if {[[[[block] findInst $name] getMaster] isBlock]} {
    return macro
  }
  return other
}

proc clock_pin {pin kind} {
  set name [get_full_name [$pin instance]]
  if {$kind eq "register"} {
    return [dict get $::clock_pins $name]
  }
  if {$kind eq "gate"} {
    return [get_pins -of_objects [$pin instance] -filter "name == CLK"]
  }
  return ""
}

# arrival midway between early and late, at the rise of the clock
proc arrival {pin} {
  if {$pin eq ""} {
    return {- -}
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    return [list $clock [format %.4f [expr {($early + $late) / 2}]]]
  }
  return {- -}
}

proc worst_slack {from to side} {
  set worst ""
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : [format %.4f $worst]}]
}

# each stream port, the cells on its pin net, and the registers behind them
set port_count 0
set reach_count 0
set ports {}
foreach pattern $::env(PORTS_STREAM) {
  set matched [get_ports -quiet $pattern]
  if {![llength $matched]} {
    error "no port matches $pattern"
  }
  lappend ports {*}$matched
}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set terminal [[block] findBTerm $name]
  emit port $name $direction {*}[centre [$terminal getBBox]]
  incr port_count

  set net [$terminal getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
      set inst [$iterm getInst]
      emit cell $name $role [$inst getName] {*}[centre [$inst getBBox]]
    }
  }

  if {$direction eq "input"} {
    set found [get_fanout -from $port -endpoints_only -trace_arcs all]
  } else {
    set found [get_fanin -to $port -startpoints_only -trace_arcs all]
  }
  foreach pin $found {
    if {[$pin is_top_level_port] && [get_full_name $pin] eq $name} continue
    set kind [kind $pin]
    if {$kind eq "port"} {
      set location [centre [[[block] findBTerm [get_full_name $pin]] getBBox]]
    } else {
      set location [centre [[[block] findInst [get_full_name [$pin instance]]] getBBox]]
    }
    if {$direction eq "input"} {
      set timing [list [worst_slack $port $pin max] [worst_slack $port $pin min]]
    } else {
      set timing [list [worst_slack $pin $port max] [worst_slack $pin $port min]]
    }
    emit reach $name [get_full_name $pin] $kind {*}$location {*}$timing {*}[arrival [clock_pin $pin $kind]]
    incr reach_count
  }
}
emit end $port_count $reach_count
close $record
puts "port report: $port_count ports and $reach_count registers at $corner"
