# worst endpoints of a clock, with the logic cells (buffers and inverters aside) and all cells on each path
proc report_path_depth {group_name group_count} {
  puts "paths of $group_name: slack, logic cells, all cells, start and end"
  foreach path_end [find_timing_paths -path_delay max -path_group $group_name -group_path_count $group_count] {
    set pins [lreverse [[$path_end path] pins]]
    set start [get_full_name [lindex $pins 0]]
    set cells {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[string match */CLK $name] || [string match */GCLK $name]} {
        set start $name
        set cells {}
      } elseif {[$pin is_driver] && ![$pin is_top_level_port] && ![string match */Q $name]} {
        lappend cells [get_name [[$pin instance] liberty_cell]]
      }
    }
    set logic [llength [lsearch -all -inline -not -regexp $cells {^sg13g2_(buf|inv|dlygate)}]]
    puts [format "path %7.3f ns %3d %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $logic [llength $cells] $start [get_full_name [lindex $pins end]]]
  }
}
