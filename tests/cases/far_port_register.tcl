# planted faults for the port check: a capture register of s_pt_tdata[5] moved to 300 um east of
# its pin, s_pt_tlast cut from its loads, and the pin net of m_box_tvalid routed again with a
# detour of 300 um to the west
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

set term [[ord::get_db_block] findBTerm m_box_tvalid]
set net [$term getNet]
set pin [$term getBBox]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getBBox]
  }
}
set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2}]
set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2}]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer Metal3] ROUTED
$encoder addPoint $driver_x $driver_y
$encoder addPoint [expr {$driver_x - [dbu 150.0]}] $driver_y
$encoder addPoint [expr {$driver_x - [dbu 150.0]}] $pin_y
$encoder addPoint $pin_x $pin_y
$encoder end
