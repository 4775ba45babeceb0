# same libraries, corner, constraints, parasitics and window activity as the power check
source scripts/power_report.tcl

set out $::env(SPLIT_OUT)
set window $::env(SPLIT_WINDOW)

# connectivity of the layout
if {$::env(SPLIT_CONNECTIVITY) ne ""} {
  set handle [open $::env(SPLIT_CONNECTIVITY) w]
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $handle "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lappend pins "P\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
    if {[llength $pins] == 0 && [string match sg13g2_fill* [$master getName]]} continue
    puts $handle "I\t[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? {block} : {core}}]"
    if {[llength $pins]} {
      puts $handle [join $pins \n]
    }
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    puts $handle "C\t[get_full_name $pin]"
  }
  close $handle
}

# every cell but the fillers, with the window activity as read
set cells [get_cells -filter "ref_name !~ sg13g2_fill*"]
puts "split cells: [llength $cells]"
report_power -instances $cells -digits 6 > $out/$window.cells.rpt

# flops again, with every pin but the clock held at its window level
set duty [dict create]
set handle [open $::env(SPLIT_DUTY)]
while {[gets $handle line] >= 0} {
  dict set duty [lindex $line 0] [lindex $line 1]
}
close $handle

set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set flops [all_registers -edge_triggered]
set held 0
set unannotated 0
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} continue
    if {![dict exists $duty $name]} {
      if {$::env(SPLIT_UNANNOTATED) ne "keep"} {
        error "split: no window duty for $name"
      }
      incr unannotated
      continue
    }
    set_power_activity -pins $pin -density 0 -duty [dict get $duty $name]
    incr held
  }
}
puts "split flops: [llength $flops], held pins $held, left unannotated $unannotated"
report_power -instances $flops -digits 6 > $out/$window.held.rpt
