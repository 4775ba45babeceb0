source flow/common.tcl
source flow/cell_classes.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]
read_views
read_db $flow_dir/$stage.odb
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set faults 0
proc fault {text} {
  global faults
  puts "floorplan check: $text"
  incr faults
}

# targets of the specification
set target_utilization 0.52
set target_aspect 1.5
set target_rows {MX R0 MX R0}
set target_edges {s_pt_* left m_box_* right clk_* top rst_* top scan_* bottom}
set target_chains 8
set target_top_layer TopMetal1
set target_taps 5

# the flow's settings against them
if {abs($utilization - $target_utilization) > 1e-6} {
  fault "settings give a starting utilization of $utilization"
}
if {abs($die_aspect - $target_aspect) > 1e-6} {
  fault "settings give a die aspect of $die_aspect"
}
if {[lmap row $macro_rows { lindex $row 0 }] ne $target_rows} {
  fault "settings give the macro rows [lmap row $macro_rows { lindex $row 0 }]"
}
if {[lindex [split $signal_layers -] end] ne $target_top_layer || $top_signal_layer ne $target_top_layer} {
  fault "settings route signals on $signal_layers"
}
if {$chain_count != $target_chains || $tap_count != $target_taps} {
  fault "settings give $chain_count chains and $tap_count taps"
}

# outline and utilization
set die [[block] getDieArea]
set core [[block] getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.005 * $target_aspect} {
  fault "die [microns [$die dx]] x [microns [$die dy]] um is not 3:2"
}
set used 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[cell_class $master] eq "fill"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used_share [expr {$used / $core_area}]
puts "floorplan check: utilization [format %.1f [expr {100 * $used_share}]] % of the core"
if {$used_share < $target_utilization - 0.005 || $used_share > $max_utilization} {
  fault "utilization [format %.1f [expr {100 * $used_share}]] % lies outside [expr {100 * $target_utilization}] to [expr {100 * $max_utilization}] %"
}

# macros: count, rows by orientation from north to south, keep-outs
if {[llength $macros] != 14} {
  fault "[llength $macros] macros, not 14"
}
foreach row $macro_rows target $target_rows {
  foreach pattern [lindex $row 1] {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if {[llength $found] != 1} {
      fault "pattern $pattern finds [llength $found] macros"
      continue
    }
    set inst [[block] findInst [lindex $found 0]]
    if {[$inst getOrient] ne $target} {
      fault "[$inst getName] is [$inst getOrient], not $target"
    }
    lappend row_tops($target,[lsearch $macro_rows $row]) [[$inst getBBox] yMax]
  }
}
set previous ""
for {set row 0} {$row < 4} {incr row} {
  set key [lindex $target_rows $row],$row
  if {![info exists row_tops($key)]} continue
  set top [tcl::mathfunc::min {*}$row_tops($key)]
  if {$previous ne "" && $top >= $previous} {
    fault "macro row [expr {$row + 1}] does not lie below row $row"
  }
  set previous $top
}
# rows must stay out of every keep-out; cells are held to it once they are legalized.
set halo [dbu $macro_halo]
set legal [expr {$stage ni {4_global_place 5_scan_stitch}}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [[block] getRows] {
    set cell [$row getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fault "row [$row getName] runs into the keep-out of [$macro getName]"
    }
  }
  if {!$legal} continue
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fault "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# pins by edge, in the central part of their edge
foreach term [[block] getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {pattern side} $target_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    fault "port $name has no edge"
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      left { set ok [expr {[$box xMin] == [$die xMin] && abs($y - [$die yCenter]) < [$die dy] / 4}] }
      right { set ok [expr {[$box xMax] == [$die xMax] && abs($y - [$die yCenter]) < [$die dy] / 4}] }
      top { set ok [expr {[$box yMax] == [$die yMax] && abs($x - [$die xCenter]) < [$die dx] / 8}] }
      bottom { set ok [expr {[$box yMin] == [$die yMin] && abs($x - [$die xCenter]) < [$die dx] / 8}] }
    }
    if {!$ok} {
      fault "pin $name is not at the centre of the $edge edge"
    }
  }
}

# supply taps: five per rail on each of the north and south edges, evenly spaced, on TopMetal1 only
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  foreach edge {north south} {
    set xs {}
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $target_top_layer} {
            fault "supply pin [$term getName] is on [[$box getTechLayer] getName]"
          }
          if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] != $target_taps} {
      fault "$net_name has [llength $xs] taps on the $edge edge"
      continue
    }
    set spacing [expr {[lindex $xs 1] - [lindex $xs 0]}]
    for {set tap 2} {$tap < [llength $xs]} {incr tap} {
      if {abs([lindex $xs $tap] - [lindex $xs $tap-1] - $spacing) > [dbu 1.0]} {
        fault "$net_name taps on the $edge edge are not evenly spaced"
      }
    }
  }
}

# nothing on TopMetal2, which belongs to the chip
set forbidden [[[ord::get_db] getTech] findLayer $forbidden_layer]
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $forbidden} {
        fault "[$net getName] has a wire on $forbidden_layer"
        break
      }
    }
  }
}
foreach term [[block] getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $forbidden} {
        fault "pin [$term getName] is on $forbidden_layer"
      }
    }
  }
}

# scan chains, traced from each scan_in through buffers and delay cells
proc next_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
      continue
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set through $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set through [expr {!$inverted}]
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[next_loads [$output getNet] $through]
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list port [$term getName] $inverted]
    }
  }
  return $found
}

proc clock_root {net} {
  foreach term [$net getBTerms] {
    return [$term getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return ""
}

# A spare flop whose clock pin stays on a tie stands on no chain. Once a metal change clocks it,
# it must be on a chain like every other flop.
proc unused_spare {inst} {
  global spare_prefix
  if {![string match ${spare_prefix}* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 1
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

set scan_masters [dict values [dict create {*}$scan_pairs]]
set flop_count 0
set domain_flops [dict create clk_fe 0 clk_core 0]
foreach inst [[block] getInsts] {
  if {[unused_spare $inst]} continue
  if {[cell_class [$inst getMaster]] eq "flop"} {
    incr flop_count
    dict incr domain_flops [clock_root [[$inst findITerm CLK] getNet]]
    if {[[$inst getMaster] getName] ni $scan_masters} {
      fault "[$inst getName] is no scan flop"
    }
  }
}
set chained 0
set chain_lengths [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set term [[block] findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    fault "no scan_in\[$chain\]"
    continue
  }
  set net [$term getNet]
  set length 0
  set last ""
  set clocks {}
  while 1 {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain branches or stops after $length flops, at net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind item inverted
    if {$inverted} {
      fault "chain $chain inverts after $length flops, at net [$net getName]"
    }
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at $item"
      }
      break
    }
    if {[info exists seen([$item getName])]} {
      fault "chain $chain passes [$item getName] twice"
      break
    }
    set seen([$item getName]) 1
    set root [clock_root [[$item findITerm CLK] getNet]]
    dict incr clocks $root
    set last $item
    incr length
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain stops at [$item getName]"
      break
    }
  }
  incr chained $length
  puts "floorplan check: chain $chain holds $length flops on [dict keys $clocks]"
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  set wanted [expr {$chain == $fe_chain ? "clk_fe" : "clk_core"}]
  if {[dict keys $clocks] ne $wanted} {
    fault "chain $chain holds flops on [dict keys $clocks], not $wanted alone"
  }
  dict set chain_lengths $chain $length
}
if {$chained != $flop_count} {
  fault "the chains hold $chained of $flop_count flops"
}

# chain balance: the fe chain holds every clk_fe flop, and the others share the clk_core flops to within one
set fe_flops [dict get $domain_flops clk_fe]
set core_flops [dict get $domain_flops clk_core]
set core_chains [expr {$target_chains - 1}]
set shortest [expr {$core_flops / $core_chains}]
set longest [expr {($core_flops + $core_chains - 1) / $core_chains}]
puts "floorplan check: $fe_flops clk_fe flops, $core_flops clk_core flops, $shortest to $longest a clk_core chain"
dict for {chain length} $chain_lengths {
  if {$chain == $fe_chain} {
    if {$length != $fe_flops} {
      fault "chain $chain holds $length flops, not the $fe_flops clk_fe flops"
    }
  } elseif {$length < $shortest || $length > $longest} {
    fault "chain $chain holds $length flops, not $shortest to $longest of the $core_flops clk_core flops"
  }
}

if {$faults} {
  error "floorplan check: $faults faults in $stage"
}
puts "floorplan check: $stage meets the floorplan and scan targets"
