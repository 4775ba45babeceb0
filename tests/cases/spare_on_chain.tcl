# an unused spare flop clocked and stitched in front of the first flop of chain 0, which the record does not count
proc first_flop {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match *buf* [[$inst getMaster] getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
        set next [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      error "spare on chain: chain $chain reaches no flop"
    }
    set net [$next getNet]
  }
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set spare ""
foreach inst [[block] getInsts] {
  if {[string match spare_*_sdfrbpq_1 [$inst getName]] && [tied [$inst findITerm CLK]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "spare on chain: no unused spare flop"
}
set target [first_flop 0]

# the tie nets are held against repairs
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
}
set held {}
foreach pin {CLK D RESET_B SCE SCD} {
  set net [[$target findITerm $pin] getNet]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  [$spare findITerm $pin] connect $net
}
set link [odb::dbNet_create [block] spare_on_chain_link]
[$spare findITerm Q] connect $link
[$target findITerm SCD] disconnect
[$target findITerm SCD] connect $link
foreach net $held {
  $net setDoNotTouch 1
}
puts "spare on chain: [$spare getName] in front of [$target getName] on chain 0"
