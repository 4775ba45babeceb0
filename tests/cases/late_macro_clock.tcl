# a delay cell ahead of one grid bank's macro clock, as a tree that hung the macro behind its registers would
# leave it, and one of that bank's read registers moved 200 um along the macro, away from its pin
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_binner.u_bank7.u_sram.u_macro/A_CLK] \
  -buffer_name late_macro_clock -net_name late_macro_clock
set register [[ord::get_db_block] findInst {u_binner.u_bank7.u_sram.read_data\[0\]$_DFFE_PP_}]
lassign [$register getLocation] x y
$register setLocation [expr {$x + 200 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
