# netlist of a stitched layout for the scan shift check
source flow/common.tcl
read_views
read_db $::env(SCAN_ODB)

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

write_verilog $::env(SCAN_NETLIST)
