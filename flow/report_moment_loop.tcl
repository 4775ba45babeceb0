source flow/common.tcl
source flow/cell_classes.tcl

# the functional mode at the slow corner, on the extracted final layout
define_corners slow
foreach lef [abstracts] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $flow_dir/10_final.odb
read_spef $flow_dir/10_final.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# the launching register of a path, after its clock network
proc start_register {path_end} {
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      set start [string range $name 0 end-4]
    }
  }
  return $start
}

proc path_line {label path_end} {
  set pins [[$path_end path] pins]
  puts [format "moment loop: %-34s %7.3f ns  %s -> %s" $label [sta::time_sta_ui [$path_end slack]] \
    [start_register $path_end] [get_full_name [lindex $pins 0]]]
}

# endpoints of the entry register
set endpoints [get_pins -of_objects [get_cells u_moments.write_entry*] -filter "direction == input"]
set data_pins {}
foreach pin $endpoints {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend data_pins $pin
  }
}
puts "moment loop: [llength $data_pins] data pins of u_moments.write_entry"

# worst endpoints, one line each
puts "moment loop: worst endpoints"
foreach path_end [find_timing_paths -to $data_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  path_line endpoint $path_end
}

# worst slack of each entry field
set fields {N 0 23 Sx 24 63 Sy 64 103 Sxx 104 143 Syy 144 183 Sxy 184 223 hmin 224 235 hmax 236 247}
foreach {field low high} $fields {
  set pins {}
  foreach pin $data_pins {
    regexp {write_entry\[(\d+)\]} [get_full_name $pin] -> bit
    if {$bit >= $low && $bit <= $high} {
      lappend pins $pin
    }
  }
  set path_end [lindex [find_timing_paths -to $pins -path_delay max] 0]
  path_line "field $field" $path_end
}

# the worst path in full
report_checks -to $data_pins -path_delay max -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 3

# the worst path from each start group of the loop
foreach start {u_moments.op_valid* u_moments.op_kind* u_moments.op_first* u_moments.op_forward* u_moments.select_* u_moments.add_enable* u_moments.operand_a_zero* u_moments.write_entry* u_moments.contribution* u_moments.u_slice*.read_data*} {
  set cells [get_cells -quiet $start]
  if {![llength $cells]} {
    puts "moment loop: no register matches $start"
    continue
  }
  set path_ends [find_timing_paths -from $cells -to $data_pins -path_delay max]
  if {![llength $path_ends]} {
    puts "moment loop: no path from $start"
    continue
  }
  path_line "from $start" [lindex $path_ends 0]
}

# cells of the unit: its named cells, and every other standard cell whose loads, through logic, are
# all in the unit. Clock tree buffers and spares are left out.
proc sink_units {inst} {
  global units_of
  set name [$inst getName]
  if {[dict exists $units_of $name]} {
    return [dict get $units_of $name]
  }
  dict set units_of $name {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend found top
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend found {*}[load_units [$load getInst]]
    }
  }
  set found [lsort -unique $found]
  dict set units_of $name $found
  return $found
}

proc load_units {inst} {
  set name [$inst getName]
  set class [cell_class [$inst getMaster]]
  if {$class in {flop clock_gate macro} || [string match u_moments.* $name]} {
    return [expr {[string match u_moments.* $name] ? "moments" : "other"}]
  }
  return [sink_units $inst]
}

set units_of [dict create]
set unit_cells 0
set unit_flops 0
foreach inst [[block] getInsts] {
  set class [cell_class [$inst getMaster]]
  set name [$inst getName]
  if {$class in {fill macro} || [string match ${spare_prefix}* $name] || [string match clkbuf* $name]} continue
  if {[string match u_moments.* $name]} {
    incr unit_cells
    if {$class eq "flop"} {
      incr unit_flops
    }
  } elseif {$class ni {flop clock_gate} && [sink_units $inst] eq "moments"} {
    incr unit_cells
  }
}
puts "moment loop: u_moments holds $unit_cells cells, $unit_flops of them flip-flops"
report_cell_classes final
