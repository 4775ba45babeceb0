# flops of one chain in shift order
proc chain_flops {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  return $flops
}

# the flop whose scan input the net reaches through buffers, delay cells and the inverter pairs of
# the routed layout's repairs; the nearest one is taken, since only a chain link ends at a scan input
proc next_flop {net} {
  set level [list $net]
  set seen [dict create]
  while {[llength $level]} {
    set following {}
    foreach net $level {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend following [$term getNet]
            }
          }
        }
      }
    }
    set level $following
  }
  return ""
}

proc scan_input {flop} {
  return [[$flop findITerm SCD] getNet]
}

proc relink {flop net} {
  set pin [$flop findITerm SCD]
  $pin disconnect
  if {$net ne ""} {
    $pin connect $net
  }
}

foreach chain {1 2 3 5 6 7} {
  set order($chain) [chain_flops $chain]
}

# chain 1 grows by two flops and chain 7 loses them
set moved [lindex $order(7) 0]
set head_7 [scan_input $moved]
set head_1 [scan_input [lindex $order(1) 0]]
relink [lindex $order(7) 2] $head_7
relink $moved $head_1
relink [lindex $order(1) 0] [[[lindex $order(7) 1] findITerm Q] getNet]

# chain 2 is open at its 100th flop
relink [lindex $order(2) 99] ""

# chain 3 inverts at its 200th flop
set flop [lindex $order(3) 199]
set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_1] damaged_scan_inverter]
set inverted [odb::dbNet_create [block] damaged_scan_inverted]
[$inverter findITerm A] connect [scan_input $flop]
[$inverter findITerm Y] connect $inverted
relink $flop $inverted

# chains 5 and 6 swap the links into their 300th and 400th flops
set flop_5 [lindex $order(5) 299]
set flop_6 [lindex $order(6) 399]
set link_5 [scan_input $flop_5]
set link_6 [scan_input $flop_6]
relink $flop_5 $link_6
relink $flop_6 $link_5

puts "damaged scan: chains 1, 2, 3, 5, 6 and 7 changed"
