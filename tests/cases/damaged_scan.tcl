# flops of one chain in shift order, through any buffers between them
proc chain_flops {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$inst findITerm Q]
        lappend flops $inst
        break
      }
      if {[string match *buf* [[$inst getMaster] getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
        set next [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} break
    set net [$next getNet]
    if {[llength [$net getBTerms]]} break
  }
  return $flops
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

# chain 1 grows by one flop and chain 7 loses it
set moved [lindex $order(7) 0]
set head_7 [scan_input $moved]
set head_1 [scan_input [lindex $order(1) 0]]
relink [lindex $order(7) 1] $head_7
relink $moved $head_1
relink [lindex $order(1) 0] [[$moved findITerm Q] getNet]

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
