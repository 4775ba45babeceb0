source flow/common.tcl
foreach lef [abstracts] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_place"}]
read_def $flow_dir/$stage.def

# cells show only at about a micron a pixel; the Makefile scales the picture down
save_image -resolution 1.0 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/${stage}_full.png
