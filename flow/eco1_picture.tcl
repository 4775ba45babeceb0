source flow/common.tcl
foreach lef [abstracts] {
  read_lef $lef
}
read_def $flow_dir/10_final.def

# the rerouted nets in one colour and the spare cells that the change uses in another
set list [open $flow_dir/touched_nets.txt]
set touched [split [string trim [read $list]] \n]
close $list
foreach name $touched {
  select -type Net -name $name -highlight 0
}
set used {}
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 &&
        ![string match *tielo [[$inst getMaster] getName]]} {
      lappend used [$inst getName]
    }
  }
}
foreach name $used {
  select -type Inst -name $name -highlight 3
}
puts "picture: [llength $touched] nets and [llength $used] cells marked"

# the area around the change, then the whole block
set box {2120 760 2746 1080}
save_image -area $box -resolution 0.5 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} $flow_dir/eco1_change.png
