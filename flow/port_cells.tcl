# Buffers and delay cells that the repairs put on a stream port's path go onto the straight line between
# the pin and its register or, for an input that fans out, the middle of that net's loads. The legalizer
# would else take the nearest free site among the packed stream registers, and the wire from the pin
# would zigzag across the packed rows.
proc chain_cell {inst} {
  expr {[cell_class [$inst getMaster]] in {buffer hold} && [llength [$inst getITerms]] <= 4}
}

proc net_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc line_up_port_chains {} {
  global stream_ports
  set moved 0
  foreach bterm [[block] getBTerms] {
    set matched 0
    foreach pattern $stream_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # the cells between the pin and the first cell that is no single buffer or delay cell
    set chain {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || ![chain_cell [[lindex $loads 0] getInst]]} break
        set inst [[lindex $loads 0] getInst]
        lappend chain $inst
        set net [[net_driver_of_inst $inst] getNet]
      }
      set ends [lmap load [net_loads $net] { [$load getInst] getLocation }]
    } else {
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![chain_cell [$driver getInst]]} break
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
      }
      set driver [net_driver $net]
      set ends [expr {$driver eq "" ? {} : [list [[$driver getInst] getLocation]]}]
      set chain [lreverse $chain]
    }
    if {![llength $chain] || ![llength $ends]} continue
    set end_x [expr {[tcl::mathop::+ {*}[lmap point $ends { lindex $point 0 }]] / [llength $ends]}]
    set end_y [expr {[tcl::mathop::+ {*}[lmap point $ends { lindex $point 1 }]] / [llength $ends]}]

    # evenly from the pin towards the far end, the first cell nearest the pin
    set count [llength $chain]
    set index 0
    foreach inst $chain {
      incr index
      set share [expr {double($index) / ($count + 1)}]
      $inst setLocation [expr {round($pin_x + $share * ($end_x - $pin_x))}] [expr {round($pin_y + $share * ($end_y - $pin_y))}]
      incr moved
    }
  }
  puts "stream ports: $moved buffers and delay cells on the line from their pin"
}

# Each cell of the logic behind an input of port_cone_inputs goes where the wire from the pin to each
# register or gate that it reaches is no more than their Manhattan distance. That place is the overlap of
# the boxes spanned by the pin and each of them, and the cell takes its middle. One place for the whole
# cone, at the corner farthest from the packed edge, piled its cells among the packed registers and
# gates, and the legalizer then pushed them up to 40 um past every register. Registers and gates out of
# reach belong to a branch that leaves the edge, such as the fe root gate's enable.
proc gather_port_cones {} {
  global port_cone_inputs port_cone_reach
  set reach [dbu $port_cone_reach]
  foreach input $port_cone_inputs {
    set bterm [[block] findBTerm $input]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # the cone from the pin, and the near registers and gates ending it
    set cone {}
    set ends [dict create]
    set seen [dict create]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[cell_class [$inst getMaster]] in {flop clock_gate macro tie}} {
          lassign [$inst getLocation] x y
          if {hypot($x - $pin_x, $y - $pin_y) <= $reach} {
            dict set ends [$inst getName] [list $x $y]
          }
          continue
        }
        lappend cone $inst
        lappend pending [[net_driver_of_inst $inst] getNet]
      }
    }
    if {![dict size $ends]} {
      puts "stream ports: no register or gate within [microns $reach] um of $input, its logic stays"
      continue
    }

    set moved 0
    set places [dict create]
    foreach inst $cone {
      set points [cone_cell_ends $inst $ends]
      if {![llength $points]} continue
      lassign [lindex $points 0] x y
      lassign [lsort -integer [list $x $pin_x]] low_x high_x
      lassign [lsort -integer [list $y $pin_y]] low_y high_y
      foreach point $points {
        lassign $point x y
        set low_x [expr {max($low_x, min($x, $pin_x))}]
        set high_x [expr {min($high_x, max($x, $pin_x))}]
        set low_y [expr {max($low_y, min($y, $pin_y))}]
        set high_y [expr {min($high_y, max($y, $pin_y))}]
      }
      set target_x [expr {($low_x + $high_x) / 2}]
      set target_y [expr {($low_y + $high_y) / 2}]
      $inst setLocation $target_x $target_y
      dict set places "$target_x $target_y" 1
      incr moved
    }
    puts [format "stream ports: %d of %d cells behind %s at %d places, for %d registers and gates" \
      $moved [llength $cone] $input [dict size $places] [dict size $ends]]
  }
}

# the near registers and gates that a cell of a port's cone reaches through the cone
proc cone_cell_ends {inst ends} {
  set points {}
  set seen [dict create]
  set pending [list [[net_driver_of_inst $inst] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [net_loads $net] {
      set load_inst [$load getInst]
      set name [$load_inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $ends $name]} {
        lappend points [dict get $ends $name]
      } elseif {[cell_class [$load_inst getMaster]] ni {flop clock_gate macro tie}} {
        lappend pending [[net_driver_of_inst $load_inst] getNet]
      }
    }
  }
  return $points
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# The tree builder would move the stream registers' gates to the middle of their registers, away from the
# port inputs that enable them, now that a gate drives its registers without a buffer of its own.
proc hold_stream_gates {} {
  global port_registers root_gates
  set held 0
  foreach side $port_registers {
    lassign $side edge patterns
    foreach inst [[block] getInsts] {
      if {[cell_class [$inst getMaster]] ne "flop"} continue
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set matched 1
        }
      }
      if {!$matched} continue
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      if {$driver eq ""} continue
      set gate [$driver getInst]
      if {[cell_class [$gate getMaster]] ne "clock_gate" || [$gate getPlacementStatus] eq "FIRM"} continue
      set root 0
      foreach pattern $root_gates {
        if {[string match $pattern [$gate getName]]} {
          set root 1
        }
      }
      if {$root} continue
      $gate setPlacementStatus FIRM
      incr held
    }
  }
  puts "stream ports: $held gates of the stream registers held in place"
}
