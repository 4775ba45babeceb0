source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $threads
file mkdir $handoff_dir/work

# one corner a session: with several loaded, every timing model gets the slow corner's clock-to-output
set library_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C slow}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C typical}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner neighbour_role
define_corners $corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $flow_dir/10_final.odb

# a mode session writes that mode's constraints from the corner's parasitics, which the corner session wrote
set spef $handoff_dir/$design.$corner.spef
if {[info exists ::env(HANDOFF_MODE)]} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# the mode's constraints as one file, optionally without the driving cells
proc flatten_sdc {source target keep_drivers} {
  set input [open $source]
  set output [open $target a]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      close $output
      flatten_sdc $included $target $keep_drivers
      set output [open $target a]
    } elseif {$keep_drivers || ![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $neighbour_role

# constraints for the integrator, with the clocks propagated through the built tree
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set flat $handoff_dir/work/$mode.$corner.sdc
  file delete $flat
  flatten_sdc constraints/$mode.sdc $flat 1
  read_sdc $flat
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  # one set of constraints for each speed grade, named after its sign-off level
  set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : $design}]
  write_sdc -digits 4 $handoff_dir/$level.$mode.sdc
  puts "handoff: wrote $level.$mode.sdc at $corner, clk_core at $::env(CORE_PERIOD_NS) ns"
  exit
}

# timing model from the functional constraints. The driving cells are left out, because the
# model would count the clock port's driver into every arc.
set flat $handoff_dir/work/func_undriven.$corner.sdc
file delete $flat
flatten_sdc constraints/func.sdc $flat 0
read_sdc $flat
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/$design.$corner.lib
puts "handoff: wrote $design.$corner.lib and $design.$corner.spef"

# abstract once, since it holds no timing
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  puts "handoff: wrote $design.lef"
}
