source flow/common.tcl
source flow/cell_classes.tcl
source flow/eco1_settings.tcl
set ::clock_tree_built 1
read_views
read_def $flow_dir/3_splice.def
read_timing

check_placement -verbose
check_antennas
check_design 10_final 1 1
report_cell_classes final
report_spares

# the DEF stays the spliced text, which differs from the base only in the touched nets
write_db $flow_dir/10_final.odb
file copy -force $flow_dir/3_splice.def $flow_dir/10_final.def
write_verilog $flow_dir/10_final.v

# parasitics for the own checks and the hand-off, as the base's final stage writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/10_final.spef
