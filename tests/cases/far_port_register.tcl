# planted faults for the port check: a capture register of s_pt_tdata[5] moved to 300 um east of
# its pin, and s_pt_tlast cut from its loads
set pin [[[ord::get_db_block] findBTerm {s_pt_tdata[5]}] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ingress.in_beat\[5\]*} [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$pin_x + [dbu 300.0] - $width / 2}] [expr {$pin_y - $height / 2}]
  }
}

foreach iterm [[[[ord::get_db_block] findBTerm s_pt_tlast] getNet] getITerms] {
  $iterm disconnect
}
