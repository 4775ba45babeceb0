source flow/common.tcl
source flow/cell_classes.tcl
read_views
read_verilog $netlist
link_design $design
report_cell_classes synthesized
