# the placed netlist without the scan outputs, which the RTL drives as constants
source flow/common.tcl
read_views
read_db $flow_dir/$::env(EQUIV_STAGE).odb
foreach term [[block] getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST)
