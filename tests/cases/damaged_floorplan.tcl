# planted faults for the floorplan check, applied to a loaded layout: a turned macro,
# a row in a keep-out, a point stream pin off its edge, a cut scan chain, three flops
# moved from one chain to another and a supply wire on TopMetal2.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
  if {[[$inst getMaster] isBlock] && [string match *u_bank4* [$inst getName]]} {
    set keep_out [$inst getBBox]
  }
}
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
odb::dbRow_create [ord::get_db_block] ROW_DAMAGED $site [expr {[$keep_out xMax] + 480}] [$keep_out yMin] R0 HORIZONTAL 100 480

set pin [lindex [[[ord::get_db_block] findBTerm s_pt_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 20000 $width [expr {20000 + $height}]

set buffered [[[[ord::get_db_block] findInst scan_in_buffer_3] findITerm X] getNet]
foreach iterm [$buffered getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

set vdd [[ord::get_db_block] findNet VDD]
set wire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer TopMetal2] 100000 100000 400000 104000 STRIPE

# the first three flops of chain 5 moved to the head of chain 2
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      error "damaged floorplan: chain $chain reaches no flop"
    }
    set net $next
  }
}

proc next_in_chain {flop} {
  set net [[$flop findITerm Q] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      error "damaged floorplan: the chain stops after [$flop getName]"
    }
    set net $next
  }
}

set first [chain_head 5]
set third [next_in_chain [next_in_chain $first]]
set fourth [next_in_chain $third]
set head_5 [[$first findITerm SCD] getNet]
set after_third [[$fourth findITerm SCD] getNet]
set target [chain_head 2]
set head_2 [[$target findITerm SCD] getNet]
foreach {flop net} [list $fourth $head_5 $first $head_2 $target $after_third] {
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $net
}
