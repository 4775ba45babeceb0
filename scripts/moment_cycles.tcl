# same libraries, corner, constraints, parasitics and reading of the activity as the power check
source scripts/power_report.tcl

set cells [get_cells -filter "ref_name !~ sg13g2_fill*"]
puts "cycle cells: [llength $cells]"
report_power -instances $cells -digits 6 > $::env(CYCLE_REPORT)
