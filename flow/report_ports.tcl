source flow/common.tcl
source flow/cell_classes.tcl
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

# routed wire from a stream pin to each register or gate that it reaches, through buffers and logic. Each net
# counts from its driver to the load on the path, along its wire; an endpoint reached on several paths takes the
# longest. The router writes every segment as a path of its own, and a branch may end inside another segment,
# so segments join where an end meets another segment on the same layer.
proc wire_graph {net} {
  set graph [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $graph
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set segments {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_VWIRE]} {
      error "net [$net getName]: a wire branches by junction, which the wire trace does not read"
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node $x,$y,$layer
      dict lappend graph $node
      if {$previous ne "" && $previous ne $node} {
        lassign [split $previous ,] x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        dict lappend graph $node [list $previous $length]
        dict lappend graph $previous [list $node $length]
        lappend segments [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] \
          [expr {max($y0, $y)}] $previous $node]
      }
      set previous $node
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign [split $previous ,] x y
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set node $x,$y,$layer
      dict lappend graph $node [list $previous 0]
      dict lappend graph $previous [list $node 0]
      set previous $node
    }
  }

  # a node inside a segment of its layer joins both of its ends
  foreach node [dict keys $graph] {
    lassign [split $node ,] x y layer
    foreach segment $segments {
      lassign $segment segment_layer x0 y0 x1 y1 first last
      if {$segment_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      if {$node eq $first || $node eq $last} continue
      foreach end [list $first $last] {
        lassign [split $end ,] end_x end_y
        set length [expr {abs($x - $end_x) + abs($y - $end_y)}]
        dict lappend graph $node [list $end $length]
        dict lappend graph $end [list $node $length]
      }
    }
  }
  return $graph
}

# the wire nodes that touch a pin's box, each with no gap, or else the nearest one and the gap to it
proc attach {graph box} {
  set touching {}
  set best ""
  foreach node [dict keys $graph] {
    lassign [split $node ,] x y
    set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$gap == 0} {
      lappend touching [list $node 0]
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $node
      set best_gap $gap
    }
  }
  if {[llength $touching]} {
    return $touching
  }
  return [list [list $best $best_gap]]
}

# length along the wire from the driver of a net to each of its loads, in um, by load name
proc load_wires {net} {
  global load_wire_cache
  if {[info exists load_wire_cache($net)]} {
    return $load_wire_cache($net)
  }
  set graph [wire_graph $net]
  set ends {}
  set source ""
  foreach term [$net getBTerms] {
    set role [expr {[$term getIoType] eq "INPUT" ? "driver" : "load"}]
    lappend ends [list $role [$term getName] [$term getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set role driver
    } elseif {[$iterm isInputSignal]} {
      set role load
    } else {
      continue
    }
    lappend ends [list $role [pin_name $iterm] [$iterm getBBox]]
  }
  set lengths [dict create]
  if {[llength $ends] < 2} {
    set load_wire_cache($net) $lengths
    return $lengths
  }
  if {![dict size $graph]} {
    error "net [$net getName] has no routed wire"
  }

  set distance [dict create]
  set queue {}
  foreach end $ends {
    lassign $end role name box
    if {$role ne "driver"} continue
    foreach point [attach $graph $box] {
      lassign $point node gap
      dict set distance $node $gap
      lappend queue $node
    }
  }
  if {![llength $queue]} {
    error "net [$net getName] has no driver"
  }
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set here [dict get $distance $node]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set through [expr {$here + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        lappend queue $next
      }
    }
  }
  foreach end $ends {
    lassign $end role name box
    if {$role ne "load"} continue
    set shortest ""
    foreach point [attach $graph $box] {
      lassign $point node gap
      if {[dict exists $distance $node] && ($shortest eq "" || [dict get $distance $node] + $gap < $shortest)} {
        set shortest [expr {[dict get $distance $node] + $gap}]
      }
    }
    if {$shortest eq ""} {
      error "net [$net getName]: the wire to $name is not joined to its driver"
    }
    dict set lengths $name [microns $shortest]
  }
  set load_wire_cache($net) $lengths
  return $lengths
}

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc note_wire {pin length} {
  global wires
  if {![dict exists $wires $pin] || [dict get $wires $pin] < $length} {
    dict set wires $pin $length
  }
}

proc wire_ahead {net length depth} {
  if {$depth > 20} {
    error "the logic behind [$net getName] is deeper than 20 cells"
  }
  set lengths [load_wires $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set through [expr {$length + [dict get $lengths [pin_name $iterm]]}]
    set inst [$iterm getInst]
    if {[cell_class [$inst getMaster]] in {flop clock_gate macro}} {
      note_wire [pin_name $iterm] $through
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        wire_ahead [$output getNet] $through [expr {$depth + 1}]
      }
    }
  }
}

proc wire_behind {net load length depth} {
  if {$depth > 20} {
    error "the logic ahead of [$net getName] is deeper than 20 cells"
  }
  set through [expr {$length + [dict get [load_wires $net] $load]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set class [cell_class [$inst getMaster]]
    if {$class in {flop clock_gate macro}} {
      note_wire [pin_name $iterm] $through
      continue
    }
    if {$class eq "tie"} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        wire_behind [$input getNet] [pin_name $input] $through [expr {$depth + 1}]
      }
    }
  }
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

  set wires [dict create]
  if {$net ne "NULL"} {
    if {$direction eq "input"} {
      wire_ahead $net 0.0 0
    } else {
      wire_behind $net $name 0.0 0
    }
  }
  dict for {pin length} $wires {
    emit wire $name $pin [format %.1f $length]
  }
}
emit end $port_count $reach_count
close $record
puts "port report: $port_count ports and $reach_count registers at $corner"
