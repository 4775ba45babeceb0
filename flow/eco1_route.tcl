# a scratch session from the DEF: every net but the touched ones is held as special wiring, so that the
# router can neither move nor rip it, and only the touched nets are routed
source flow/common.tcl
source flow/eco1_settings.tcl
foreach lef [abstracts] {
  read_lef $lef
}
read_def $flow_dir/1_netlist.def

set touched [dict create]
set list [open $flow_dir/touched_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  dict set touched $name 1
}
close $list

set held 0
set held_nets {}
set shapes 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# the touched nets on the lower layers only, so that the layers above stay as made
set_routing_layers -signal $eco_signal_layers
global_route -verbose
detailed_route -output_drc $flow_dir/2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# only the touched nets' wiring is taken from here; the held nets' copies, whose patches DEF can't
# write as special paths, are dropped
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $flow_dir/2_route.def
