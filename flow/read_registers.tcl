# every macro's read registers on the rows in front of its read pins, each at its own pin in pin order.
# The timing-driven placement would else pull them toward their loads, up to 500 um from the pins,
# and the read is the longest path of the block.
proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc pack_read_registers {} {
  global read_register_rows
  set packed {}
  set removed 0
  set macros [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach macro $macros {
    set macro_box [$macro getBBox]

    # read pins and the register behind each, with the buffers that placement put between them taken out
    set entries {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set buffers [lsort -unique [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]]
      set gone {}
      while {[llength $buffers]} {
        set buffers [lassign $buffers buffer]
        if {$buffer in $gone} continue
        set inverter [is_inverter $buffer]
        if {$inverter} {
          set output [[$buffer findITerm Y] getNet]
          set pairs [lmap load [$output getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
          if {0 in [lmap second $pairs { is_inverter $second }]} continue
        } elseif {[cell_class [$buffer getMaster]] ne "buffer"} {
          continue
        } else {
          set pairs [list $buffer]
        }
        foreach second $pairs {
          set second_output [[$second findITerm [expr {[is_inverter $second] ? "Y" : "X"}]] getNet]
          foreach load [$second_output getITerms] {
            if {[$load getInst] eq $second} continue
            $load disconnect
            $load connect $net
            lappend buffers [$load getInst]
          }
          odb::dbInst_destroy $second
          odb::dbNet_destroy $second_output
          lappend gone $second
          incr removed
        }
        if {$inverter} {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          lappend gone $buffer
          incr removed
        }
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [cell_class [[$load getInst] getMaster]] eq "flop"} {
          lappend entries [list [$load getInst] $pin_x $pin_y]
        }
      }
    }
    if {![llength $entries]} continue
    set pin_y [lindex $entries 0 2]
    set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]

    # rows on the pin side that the macro spans, nearest first
    set rows {}
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
      if {$below && [$box yMax] <= [$macro_box yMin]} {
        lappend rows [list $row [expr {[$macro_box yMin] - [$box yMax]}]]
      } elseif {!$below && [$box yMin] >= [$macro_box yMax]} {
        lappend rows [list $row [expr {[$box yMin] - [$macro_box yMax]}]]
      }
    }
    set rows [lrange [lsort -integer -index 1 $rows] 0 [expr {$read_register_rows - 1}]]
    if {![llength $rows]} {
      error "no row in front of the pins of [$macro getName]"
    }
    array unset next
    foreach entry $rows {
      set row [lindex $entry 0]
      set next([$row getName]) [[$row getBBox] xMin]
    }

    # west to east, each register on the nearest row with room at its pin
    set farthest 0
    foreach entry [lsort -integer -index 1 $entries] {
      lassign $entry inst pin_x
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach row_entry $rows {
        set row [lindex $row_entry 0]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {max($next([$row getName]), $pin_x - $width / 2)}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x + $width > [$box xMax]} continue
        set distance [expr {abs($x + $width / 2 - $pin_x) + [lindex $row_entry 1]}]
        if {$best eq "" || $distance < $best_distance} {
          set best $row
          set best_x $x
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "no room in front of the pins of [$macro getName] for [$inst getName]"
      }
      $inst setOrient [$best getOrient]
      $inst setLocation $best_x [[$best getBBox] yMin]
      $inst setPlacementStatus FIRM
      set next([$best getName]) [expr {$best_x + $width}]
      set farthest [expr {max($farthest, $best_distance)}]
      lappend packed $inst
    }
    puts [format "read registers: %d in front of %s, the farthest %.1f um from its pin" \
      [llength $entries] [$macro getName] [microns $farthest]]
  }
  puts "read registers: $removed buffers taken out of the read nets"
  return $packed
}
