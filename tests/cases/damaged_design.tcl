# planted faults for the flow's own checks: an open scan data pin, a macro pushed
# onto its neighbour and a cell cut off its supply.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    [$inst findITerm SCD] disconnect
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 100000}] $y
    $inst setPlacementStatus FIRM
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
