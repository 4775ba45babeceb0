source flow/common.tcl
source flow/cell_classes.tcl
source flow/eco1_settings.tcl
read_views
read_db $eco_base_dir/10_final.odb

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc find_instance {prefix} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances named $prefix*"
  }
  return [lindex $found 0]
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {hypot($ix - $x, $iy - $y)}]
}

proc is_tie_net {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [cell_class [[$driver getInst] getMaster]] eq "tie"}]
}

# every net whose pins change is routed again, and only those
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# nets that the change reuses
set tlast_register [find_instance "$eco_skid.skid_data\[$eco_tlast_bit\]"]
set status_decode [pin_net $tlast_register D]
set decode_driver [driver_of $status_decode]
if {[master_of [$decode_driver getInst]] ne "sg13g2_inv_1" && ![string match sg13g2_inv_* [master_of [$decode_driver getInst]]]} {
  error "eco: the status beat 1 decode [$status_decode getName] is not driven by an inverter"
}
set status_decode_n [pin_net [$decode_driver getInst] A]
set skid_valid [pin_net [find_instance "$eco_skid.skid_valid"] Q]
puts "eco: status beat 1 decode [$status_decode getName], its complement [$status_decode_n getName], skid valid [$skid_valid getName]"

set field_loads [dict create]
set field_complements [dict create]
set skid_registers {}
foreach bit $eco_bits {
  set register [find_instance "$eco_skid.skid_data\[$bit\]"]
  lappend skid_registers $register
  set field [pin_net $register D]
  set field_driver [driver_of $field]
  if {![string match sg13g2_inv_* [master_of [$field_driver getInst]]]} {
    error "eco: beat bit $bit ([$field getName]) is not driven by an inverter"
  }
  dict set field_complements $bit [pin_net [$field_driver getInst] A]
  dict set field_loads $bit [loads_of $field]
  touch $field
  puts "eco: beat bit $bit is [$field getName] with [llength [loads_of $field]] loads, complement [[dict get $field_complements $bit] getName]"
}

# centre of the fan-in and fan-out
set centre_x 0
set centre_y 0
set centre_insts [concat $skid_registers [list $tlast_register [$decode_driver getInst]]]
foreach inst $centre_insts {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $centre_insts]}]
set centre_y [expr {$centre_y / [llength $centre_insts]}]

# each unit's cells by tile, to find the clusters in the box extractor's area
set tile [dbu $eco_owner_tile]
set owners [dict create]
set clusters [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp "^(${spare_prefix}b\\d+_r\\d+_c\\d+)_" $name -> cluster]} {
    dict lappend clusters $cluster $inst
    continue
  }
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit]} continue
  lassign [$inst getLocation] x y
  dict incr owners "[expr {$x / $tile}],[expr {$y / $tile}],$unit"
}

proc cluster_owner {flop} {
  global owners tile
  lassign [$flop getLocation] x y
  set counts [dict create]
  foreach key [dict keys $owners] {
    lassign [split $key ,] tile_x tile_y unit
    if {abs($tile_x - $x / $tile) <= 1 && abs($tile_y - $y / $tile) <= 1} {
      dict incr counts $unit [dict get $owners $key]
    }
  }
  set owner none
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set owner $unit
      set most $count
    }
  }
  return $owner
}

# a free cluster has every input on a tie and every output open
proc cluster_is_free {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![is_tie_net $net]} {
        return 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [cell_class [$inst getMaster]] ne "tie"} {
        return 0
      }
    }
  }
  return 1
}

# a net that reaches an output port, directly or through buffers and delay cells
proc drives_port {net {depth 3}} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_port [$output getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# clock nets behind the unit's root gate that drive flop clock pins, with room under the fanout limit. Nets
# that clock output port registers are left out: a new load there makes the box stream's outputs later.
set root_gate [find_instance "$eco_unit.u_root_gate.u_cell"]
set clock_room [dict create]
set port_clocks 0
set queue [list [pin_net $root_gate GCLK]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set flops 0
  set port_registers 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set class [cell_class [$inst getMaster]]
    if {$class eq "flop"} {
      incr flops
      if {[drives_port [pin_net $inst Q]]} {
        incr port_registers
      }
    } elseif {[string match sg13g2_buf_* [master_of $inst]]} {
      lappend queue [pin_net $inst X]
    }
  }
  set room [expr {$eco_max_fanout - [llength [loads_of $net]]}]
  if {$port_registers} {
    incr port_clocks
  } elseif {$flops > 0 && $room > 0} {
    dict set clock_room [$net getName] [list $net $room]
  }
}
puts "eco: [dict size $clock_room] clock nets of [$root_gate getName] drive flops and have room, $port_clocks clock output registers"

proc nearest_clock {x y} {
  global clock_room
  set best ""
  set best_distance inf
  dict for {name entry} $clock_room {
    lassign $entry net room
    if {$room <= 0} continue
    set d [distance [[driver_of $net] getInst] $x $y]
    if {$d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# free clusters of the unit's area with a clock net in reach, nearest to the centre first
set candidates {}
dict for {cluster cells} $clusters {
  set flop ""
  foreach inst $cells {
    if {[cell_class [$inst getMaster]] eq "flop"} {
      set flop $inst
    }
  }
  if {$flop eq "" || [cluster_owner $flop] ne $eco_unit || ![cluster_is_free $cells]} continue
  lassign [$flop getLocation] flop_x flop_y
  if {[lindex [nearest_clock $flop_x $flop_y] 1] > [dbu $eco_clock_reach]} continue
  lappend candidates [list $cluster [distance $flop $centre_x $centre_y] $flop]
}
set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$eco_cluster_count - 1}]]
if {[llength $candidates] < [llength $eco_bits]} {
  error "eco: [llength $candidates] free clusters in the area of $eco_unit for [llength $eco_bits] bits"
}

# bit 0 at the nearest cluster, each next bit at the nearest one left, so that the carry runs short
set order {}
set left $candidates
set last_x $centre_x
set last_y $centre_y
while {[llength $left]} {
  set best 0
  set best_distance inf
  for {set i 0} {$i < [llength $left]} {incr i} {
    set d [distance [lindex $left $i 2] $last_x $last_y]
    if {$d < $best_distance} {
      set best $i
      set best_distance $d
    }
  }
  set pick [lindex $left $best]
  lappend order $pick
  set left [lreplace $left $best $best]
  lassign [[lindex $pick 2] getLocation] last_x last_y
}

proc cluster_cell {cells master occurrence} {
  set seen 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    if {[master_of $inst] eq $master} {
      if {$seen == $occurrence} {
        return $inst
      }
      incr seen
    }
  }
  error "eco: no $master number $occurrence in the cluster"
}

# the registered reset's complement, found through the reset buffers, at nets with room for a load
set reset_register [find_instance "rst_n\$"]
set reset_nets {}
set queue [list [list [pin_net $reset_register Q] 1]]
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net polarity
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  if {!$polarity && [llength [loads_of $net]] < $eco_max_fanout} {
    lappend reset_nets $net
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set class [cell_class [$inst getMaster]]
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[string match sg13g2_inv_* [master_of $inst]]} {
      lappend queue [list [pin_net $inst Y] [expr {1 - $polarity}]]
    } elseif {[string match sg13g2_buf_* [master_of $inst]]} {
      lappend queue [list [pin_net $inst X] $polarity]
    }
  }
}
puts "eco: [llength $reset_nets] nets carry the reset's complement with room for a load"

proc nearest_net {nets x y} {
  set best ""
  set best_distance inf
  foreach net $nets {
    set d [distance [[driver_of $net] getInst] $x $y]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# scan chains in order, from each scan input through buffers, delay cells and lockup latches
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [loads_of $candidate] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list [$iterm getInst] [expr {$candidate eq $net}]]
        }
      }
      foreach iterm [loads_of $candidate] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|dllrq|inv)} [master_of $inst]] && [[$iterm getMTerm] getName] ni {GATE_N RESET_B}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set chains [dict create]
foreach chain $eco_chains {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set direct {}
  while {1} {
    set step [next_on_chain $net]
    if {$step eq {}} break
    lassign $step flop is_direct
    lappend flops $flop
    lappend direct $is_direct
    set net [pin_net $flop Q]
  }
  dict set chains $chain [list $flops $direct]
  puts "eco: chain $chain holds [llength $flops] flops"
}

# scan-enable nets of the port's polarity, found from the port through buffers and inverters, with room for a load
set enable_nets {}
set queue [list [list [[[block] findBTerm scan_en] getNet] 1]]
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net polarity
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set has_flop 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      set has_flop 1
    } elseif {[string match sg13g2_buf_* [master_of $inst]]} {
      lappend queue [list [pin_net $inst X] $polarity]
    } elseif {[string match sg13g2_inv_* [master_of $inst]]} {
      lappend queue [list [pin_net $inst Y] [expr {1 - $polarity}]]
    }
  }
  if {$polarity && $has_flop && [llength [loads_of $net]] < $eco_max_fanout} {
    lappend enable_nets $net
  }
}
puts "eco: [llength $enable_nets] scan-enable nets have room for a load"


# the change, bit by bit on its cluster
set count [new_net eco1_count0]
set reset_load [dict create]
set bit_index 0
set used {}
foreach bit $eco_bits cluster_entry $order {
  lassign $cluster_entry cluster cluster_distance flop
  set cells [dict get $clusters $cluster]
  lassign [$flop getLocation] flop_x flop_y
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  set high_inverter [cluster_cell $cells sg13g2_inv_1 0]
  set count_inverter [cluster_cell $cells sg13g2_inv_1 1]
  set field_nand [cluster_cell $cells sg13g2_nand2_1 0]
  set field_or [cluster_cell $cells sg13g2_nand2_1 1]
  set next_nor [cluster_cell $cells sg13g2_nor2_1 0]
  set enable_nor [cluster_cell $cells sg13g2_nor2_1 1]
  set carry_gate [cluster_cell $cells sg13g2_a21oi_1 0]
  set flip_gate [cluster_cell $cells sg13g2_xnor2_1 0]

  # register: a high reset level from an inverter left on its tie
  set q [new_net eco1_sequence$bit_index]
  set high [new_net eco1_high$bit_index]
  wire_pin $high_inverter Y $high
  wire_pin $flop RESET_B $high
  wire_pin $flop Q $q
  lappend used $flop $high_inverter

  # clock from the nearest net behind the root gate with room
  lassign [nearest_clock $flop_x $flop_y] best best_distance
  if {$best eq ""} {
    error "eco: no clock net of $eco_unit has room for bit $bit"
  }
  lassign [dict get $clock_room $best] clock room
  dict set clock_room $best [list $clock [expr {$room - 1}]]
  wire_pin $flop CLK $clock
  puts [format "eco: bit %d on %s, %.0f um from the centre, clock %s %.0f um away" $bit $cluster \
    [microns $cluster_distance] $best [microns $best_distance]]

  # enable of the count: the status beat 1 decode while the skid buffer takes a beat
  if {$bit_index == 0} {
    wire_pin $enable_nor A $status_decode_n
    wire_pin $enable_nor B $skid_valid
    wire_pin $enable_nor Y $count
    lappend used $enable_nor
  }

  # next state: the count's bit, held at zero by the registered reset
  set count_in $count
  set flip [new_net eco1_flip$bit_index]
  set next [new_net eco1_next$bit_index]
  set reset_n [nearest_net [lmap net $reset_nets { expr {[dict get [dict merge [dict create [$net getName] 0] $reset_load] [$net getName]] + [llength [loads_of $net]] < $eco_max_fanout ? $net : [continue]} }] $flop_x $flop_y]
  if {$reset_n eq ""} {
    error "eco: no net of the reset's complement has room for bit $bit"
  }
  dict incr reset_load [$reset_n getName]
  wire_pin $flip_gate A $q
  wire_pin $flip_gate B $count_in
  wire_pin $flip_gate Y $flip
  wire_pin $next_nor A $flip
  wire_pin $next_nor B $reset_n
  wire_pin $next_nor Y $next
  wire_pin $flop D $next
  lappend used $flip_gate $next_nor
  puts "eco: bit $bit reset from [$reset_n getName]"

  # carry into the next bit
  if {$bit_index < [llength $eco_bits] - 1} {
    set carry_n [new_net eco1_carry[expr {$bit_index + 1}]]
    set count [new_net eco1_count[expr {$bit_index + 1}]]
    wire_pin $carry_gate A1 $count_in
    wire_pin $carry_gate A2 $q
    wire_pin $carry_gate Y $carry_n
    wire_pin $count_inverter A $carry_n
    wire_pin $count_inverter Y $count
    lappend used $carry_gate $count_inverter
  }

  # the field: the old beat bit, or the count while the decode selects status beat 1
  set field_n [new_net eco1_field_n$bit_index]
  set field [new_net eco1_field$bit_index]
  wire_pin $field_nand A $status_decode
  wire_pin $field_nand B $q
  wire_pin $field_nand Y $field_n
  wire_pin $field_or A [dict get $field_complements $bit]
  wire_pin $field_or B $field_n
  wire_pin $field_or Y $field
  foreach load [dict get $field_loads $bit] {
    wire_pin [$load getInst] [[$load getMTerm] getName] $field
  }
  lappend used $field_nand $field_or

  dict set bit_flops $bit_index $flop
  incr bit_index
}

# each new flop joins the shortest chain that passes within reach of its cluster, between two flops
# linked directly, preferring a link whose next flop shares its clock net, then the shortest detour
set reach [dbu $eco_chain_reach]
dict for {bit_index flop} $bit_flops {
  lassign [$flop getLocation] flop_x flop_y
  set clock [pin_net $flop CLK]
  set best {}
  foreach chain $eco_insert_chains {
    lassign [dict get $chains $chain] flops direct
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {![lindex $direct $i]} continue
      set from [lindex $flops [expr {$i - 1}]]
      set to [lindex $flops $i]
      if {[distance $to $flop_x $flop_y] > $reach} continue
      if {[llength [loads_of [pin_net $from Q]]] >= $eco_max_fanout || [drives_port [pin_net $from Q]]} continue
      lassign [$from getLocation] from_x from_y
      set detour [expr {[distance $from $flop_x $flop_y] + [distance $to $flop_x $flop_y] - [distance $to $from_x $from_y]}]
      set other_clock [expr {[pin_net $to CLK] ne $clock}]
      set key [list [llength $flops] $other_clock $detour $chain $i]
      if {$best eq {} || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && ([lindex $key 1] < [lindex $best 1] ||
          ([lindex $key 1] == [lindex $best 1] && [lindex $key 2] < [lindex $best 2])))} {
        set best $key
      }
    }
  }
  if {$best eq {}} {
    error "eco: no scan chain passes within $eco_chain_reach um of [$flop getName]"
  }
  lassign $best length other_clock detour chain i
  lassign [dict get $chains $chain] flops direct
  set from [lindex $flops [expr {$i - 1}]]
  set to [lindex $flops $i]
  set enable [pin_net $to SCE]
  if {[llength [loads_of $enable]] >= $eco_max_fanout} {
    set enable [nearest_net $enable_nets $flop_x $flop_y]
  }
  if {$enable eq ""} {
    error "eco: no scan-enable net has room near [$flop getName]"
  }
  wire_pin $flop SCD [pin_net $from Q]
  wire_pin $flop SCE $enable
  wire_pin $to SCD [pin_net $flop Q]
  dict set chains $chain [list [linsert $flops $i $flop] [linsert $direct $i 1]]
  puts [format "eco: %s on chain %d between %s and %s, %.0f um of detour, scan enable %s" [$flop getName] $chain \
    [$from getName] [$to getName] [microns $detour] [$enable getName]]
}

# the gates keep dont_touch, as every spare gate does
foreach inst $used {
  if {[cell_class [$inst getMaster]] ne "flop"} {
    $inst setDoNotTouch 1
  }
}

# every touched net has one driver and stays within the fanout limit; the old beat bits and ties may be left open
set faults 0
dict for {name net} $touched {
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
  set loads [llength [loads_of $net]]
  if {$drivers == 1 && $loads == 0 && ([is_tie_net $net] || ![string match eco1_* $name])} {
    puts "eco: $name is left without a load"
  } elseif {$drivers != 1 || $loads == 0 || $loads > $eco_max_fanout} {
    puts "eco: FAIL $name has $drivers drivers and $loads loads"
    incr faults
  }
}
set kinds [dict create]
foreach inst $used {
  dict incr kinds [master_of $inst]
}
puts "eco: spare cells used: [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] {, }]"
puts "eco: [dict size $touched] nets touched"
if {$faults} {
  error "eco: $faults touched nets break the driver or fanout rule"
}

# chain record of the changed layout, in the stitching stage's form
set record [open $flow_dir/scan_chains.log w]
foreach chain $eco_chains {
  set flops [lindex [dict get $chains $chain] 0]
  puts $record "scan: chain $chain holds [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $record

# clock nets that took new flops, for the before-and-after report
set list [open $flow_dir/clock_nets.txt w]
foreach name [lsort -unique [lmap {index flop} $bit_flops { [pin_net $flop CLK] getName }]] {
  puts $list $name
}
close $list

# touched nets lose their wires, to be routed again with every other net held
set list [open $flow_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $list $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $list
save_stage 1_netlist
