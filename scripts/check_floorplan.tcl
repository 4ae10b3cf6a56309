# DATABASE=placed.odb openroad -exit scripts/check_floorplan.tcl
# holds the placed design and the flow's settings to the floorplan and scan targets

set database $::env(DATABASE)
set failures {}
proc fail {text} { lappend ::failures $text }

# settings of the flow
set config ""
foreach file [lsort [glob flow/*.mk]] { append config [read [open $file]] }
foreach {name value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 FCIP_UTILIZATION 46 FCIP_ASPECT 6} {
  if {![regexp -line "^export $name = (\\S+)\$" $config -> set] || $set ne $value} { fail "the flow's settings hold no $name = $value" }
}

set views [file join [file dirname $database] .. .. .. .. views]
define_corners slow
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# outline and utilization (cells and taps and macros over the core)
if {abs($core_width / $core_height - 6.0) > 0.06} { fail [format "core aspect %.3f, not 6:1" [expr {$core_width / $core_height}]] }
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {$utilization < 44.0 || $utilization > 48.0} { fail [format "utilization %.1f%%, outside 46 +- 2%%" $utilization] }

# macro row: order, orientation, one height, top edges on the 6.9 um grid
set row {
  REO0 u_reorder/u_bank0_lo R0 REO1 u_reorder/u_bank0_hi R0 REO2 u_reorder/u_bank1_lo R0 REO3 u_reorder/u_bank1_hi R0
  EGR0 u_decap/u_egress/u_ram_lo MX EGR1 u_decap/u_egress/u_ram_hi MX ING0 u_encap/u_ram_lo MX ING1 u_encap/u_ram_hi MX
}
set edges [list [expr {[$core xMin] / $dbu}]]
set bottoms {}
foreach {label wrapper orient} $row {
  set inst [$block findInst $wrapper/u_macro]
  if {$inst eq "NULL"} { fail "$label ($wrapper/u_macro) is missing"; continue }
  if {[$inst getOrient] ne $orient} { fail "$label is [$inst getOrient], not $orient" }
  set box [$inst getBBox]
  lappend edges [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
  lappend bottoms [$box yMin]
  set top [expr {[$box yMax] / $dbu}]
  if {abs(fmod($top - 0.5 + 0.001, 6.9)) > 0.002} { fail [format "%s top edge %.3f um is not 0.5 um above a multiple of 6.9 um" $label $top] }
}
lappend edges [expr {[$core xMax] / $dbu}]
if {[llength [lsort -unique $bottoms]] != 1} { fail "the macros do not stand in one row" }
set spaces {}
foreach {left right} $edges { lappend spaces [expr {$right - $left}] }
foreach space [lrange $spaces 1 end-1] index {1 2 3 4 5 6 7} {
  if {$space < 44.99 || $space > 60.01} { fail [format "channel %d is %.2f um, outside 45 to 60 um" $index $space] }
}
foreach space [list [lindex $spaces 0] [lindex $spaces end]] side {west east} {
  if {$space < 24.99 || $space > 40.01} { fail [format "%s end gap is %.2f um, outside 25 to 40 um" $side $space] }
}

# keep-outs: a soft blockage over each channel and end gap, and in them no logic but buffers and taps
set covered 0
foreach {left right} $edges {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$box xMin] / $dbu - $left) < 0.01 && abs([$box xMax] / $dbu - $right) < 0.01} { incr covered; break }
  }
}
if {$covered != 9} { fail "soft blockages cover $covered of 9 channels and end gaps" }
set row_bottom [expr {[lindex $bottoms 0] / $dbu}]
set row_top [expr {$row_bottom + 416.54}]
set channel_area 0.0
foreach {left right} $edges { set channel_area [expr {$channel_area + ($right - $left) * ($row_top - $row_bottom)}] }
set intruders {}
set intruding_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(buf|clkbuf|inv|clkinv|tapvpwrvgnd|dlygate|dlymetal|conb)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  if {$y < $row_bottom || $y > $row_top} continue
  foreach {left right} $edges {
    if {$x >= $left && $x < $right} {
      lappend intruders [$inst getName]
      set intruding_area [expr {$intruding_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
# the legalizer may push a few cells past a soft blockage
if {$intruding_area > 0.02 * $channel_area} {
  fail [format "logic takes %.1f%% of the channels and end gaps (%d cells, such as %s)" \
    [expr {100 * $intruding_area / $channel_area}] [llength $intruders] [lrange $intruders 0 2]]
}

# each SRAM side pin driven from the reserved sites beside it, within 60 um
set far {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr0\[[2-8]\]|csb0|web0|addr1\[[2-6]\]|csb1)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > 60} { lappend far "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {[llength $far]} { fail "[llength $far] SRAM side pins have their driver over 60 um away, such as [lrange $far 0 2]" }

# nets through each channel against its vertical tracks (met2 at 0.46 um, met4 at 0.92 um, less the met4 straps)
# a net between the bands takes the least used channel within the span of its pins, or the nearest one
set spans {}
foreach {left right} $edges { lappend spans [list $left $right] }
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set north 0
  set south 0
  set side ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    lappend xs $x
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # a pin on the top or bottom edge of an SRAM belongs to that band, one on its side to the channel
      set box [$inst getBBox]
      if {abs($x - [$box xMin] / $dbu) < 2 || abs($x - [$box xMax] / $dbu) < 2} {
        set side $x
      } elseif {$y > ([$box yMin] + [$box yMax]) / 2 / $dbu} {
        set north 1
      } else {
        set south 1
      }
    } elseif {$y > $row_top} {
      set north 1
    } elseif {$y < $row_bottom} {
      set south 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {[$box yMin] / $dbu}]
    lappend xs [expr {[$box xMin] / $dbu}]
    if {$y > $row_top} { set north 1 } elseif {$y < $row_bottom} { set south 1 }
  }
  if {$side ne ""} {
    lappend crossing_nets [list 0 $side $side]
  } elseif {$north && $south} {
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    lappend crossing_nets [list [expr {$high - $low}] $low $high]
  }
}
set crossings [lrepeat [llength $spans] 0]
foreach entry [lsort -real -index 0 $crossing_nets] {
  lassign $entry width low high
  set best -1
  set distance 1e9
  set index 0
  foreach span $spans {
    lassign $span left right
    set gap [expr {$high < $left ? $left - $high : $low > $right ? $low - $right : 0}]
    if {$gap < $distance || ($gap == $distance && $gap == 0 && [lindex $crossings $index] < [lindex $crossings $best])} {
      set distance $gap
      set best $index
    }
    incr index
  }
  lset crossings $best [expr {[lindex $crossings $best] + 1}]
}
set straps_met4 [expr {2.0 * 3.2 / 27.14}]
set labels {"west gap" REO0-REO1 REO1-REO2 REO2-REO3 REO3-EGR0 EGR0-EGR1 EGR1-ING0 ING0-ING1 "east gap"}
set all_nets 0
set all_tracks 0
foreach span $spans count $crossings label $labels {
  lassign $span left right
  set width [expr {$right - $left}]
  set tracks [expr {int($width / 0.46) + int($width * (1.0 - $straps_met4) / 0.92)}]
  puts [format "%-9s at %7.2f um: %.2f um wide, %d nets, %d tracks" $label $left $width $count $tracks]
  if {$count > 0.8 * $tracks} { fail [format "%s carries %d nets on %d tracks" $label $count $tracks] }
  incr all_nets $count
  incr all_tracks $tracks
}
puts "channels: $all_nets nets on $all_tracks tracks"

# pin sides and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] ne "met5"} { fail "supply pin $name is on [[$box getTechLayer] getName]" } }
    }
    continue
  }
  switch -glob -- $name {
    fc_* { set side north }
    tcp_* - core_clk - core_rst_n { set side south }
    axi_* - ctl_phase { set side west }
    test_mode - scan_en - scan_in* - scan_out* { set side east }
    default { set side unknown }
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $side} { fail "$name is on the $found edge, not the $side edge" }
  if {$layer ni {met2 met3 met4}} { fail "$name is on $layer" }
  dict set centres $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach {clock bus} {fc_rxclk0 fc_rx0_data fc_rxclk1 fc_rx1_data fc_tx0_clk fc_tx0_data fc_tx1_clk fc_tx1_data} {
  set xs [lmap {name x} $centres { expr {[string match "$bus\\\[*" $name] ? $x : [continue]} }]
  set x [dict get $centres $clock]
  if {$x < [tcl::mathfunc::min {*}$xs] || $x > [tcl::mathfunc::max {*}$xs]} { fail "$clock is not among the $bus pins" }
}

# scan: every flop a scan flop, and once stitched, eleven chains by clock domain
read_sdc constraints/fcip_shift.sdc
set domain {}
foreach clock {core_clk fc_rxclk0 fc_rxclk1 fc_txclk} {
  foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} { dict set domain $inst $clock }
  }
}
set plain {}
set stitched 0
foreach inst [dict keys $domain] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} { lappend plain [$inst getName]; continue }
  if {[$scan_input getNet] ne "NULL"} { incr stitched }
}
if {[llength $plain]} { fail "[llength $plain] flops have no scan input, such as [lrange $plain 0 2]" }

# a chain is followed from scan_in through buffers to the next scan input or to scan_out
proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found flop $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
      }
    }
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found port [$bterm getName] } }
  }
  return $found
}
if {$stitched} {
  set chained {}
  for {set bit 0} {$bit < 11} {incr bit} {
    set expected [expr {$bit < 8 ? "core_clk" : [lindex {fc_rxclk0 fc_rxclk1 fc_txclk} [expr {$bit - 8}]]}]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set end ""
    set last ""
    while {$net ne "NULL" && $end eq "" && $length <= [dict size $domain]} {
      set stages [next_stage $net]
      set net "NULL"
      if {[llength $stages] != 2} {
        set end "a fork to [llength $stages] stages"
        break
      }
      lassign $stages kind object
      if {$kind eq "port"} {
        set end $object
      } else {
        incr length
        set last $object
        dict set chained $object $bit
        set clock [expr {[dict exists $domain $object] ? [dict get $domain $object] : "none"}]
        if {$clock ni [list $expected ctl_clk]} { fail "chain $bit ($expected) holds [$object getName] on $clock" }
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$end ne "scan_out\[$bit\]"} { fail "chain $bit from scan_in\[$bit\] ends at '$end' after $length flops" }
    if {$last ne "" && [string match */stage1* [$last getName]]} { fail "chain $bit ends on the synchroniser stage [$last getName]" }
    dict set lengths $bit $length
  }
  set unchained [expr {[dict size $domain] - [llength $plain] - [dict size $chained]}]
  if {$unchained} { fail "$unchained scan flops are in no chain" }
  set core_lengths [lmap bit {0 1 2 3 4 5 6 7} { dict get $lengths $bit }]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} { fail "core chains are unbalanced: $core_lengths" }
  puts "chains: [dict values $lengths]"
}

# spare cells: the plan's clusters, each with the whole mix on its own tie cell and close together,
# outside the scan chains and the clock tree, and a cluster within the reach of every register
set spare_mix {
  nand2_1 2 nor2_1 2 nand3_1 1 nor3_1 1 a21oi_1 1 o21ai_1 1 a22oi_1 1 o22ai_1 1 xor2_1 1 xnor2_1 1
  mux2_1 1 inv_2 1 inv_4 1 buf_2 1 buf_4 1 sdfrtp_1 1 sdfxtp_1 1 conb_1 1
}
set spare_clusters 157
set spare_reach 170.0
set spare_spread 40.0
set clusters {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set cluster ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [regexp {^spare_(.+)_tie_lo$} [[$iterm getNet] getName] -> cluster]} break
  }
  if {$cluster eq ""} {
    fail "spare [$inst getName] is on no tie net"
    continue
  }
  set master [$inst getMaster]
  regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
  dict update clusters $cluster entry { dict incr entry $kind }
  lassign [$inst getLocation] x y
  dict lappend places $cluster [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo")} {
      fail "spare [$inst getName] pin [[$iterm getMTerm] getName] is not on its tie net"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getName] ne "spare_${cluster}_tie_lo"} {
      fail "spare [$inst getName] drives [$net getName]"
    }
  }
}
if {[dict size $clusters] != $spare_clusters} { fail "[dict size $clusters] spare clusters, not $spare_clusters" }
set centres {}
dict for {cluster kinds} $clusters {
  foreach {kind count} $spare_mix {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$found != $count} { fail "spare cluster $cluster has $found $kind, not $count" }
  }
  if {[dict size $kinds] != [dict size $spare_mix]} { fail "spare cluster $cluster has kinds outside the mix: [dict keys $kinds]" }
  set xs [lmap place [dict get $places $cluster] { lindex $place 0 }]
  set ys [lmap place [dict get $places $cluster] { lindex $place 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach place [dict get $places $cluster] {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) > $spare_spread} {
      fail [format "spare cluster %s spreads past %.0f um of its middle" $cluster $spare_spread]
      break
    }
  }
  lappend centres [list $x $y]
}
set farthest 0.0
set far_register ""
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_register [$inst getName]
  }
}
if {$farthest > $spare_reach} { fail [format "register %s lies %.1f um from the nearest spare cluster, past %.0f um" $far_register $farthest $spare_reach] }
puts [format "spares: %d clusters, %.1f um2, farthest register %.1f um from a cluster (%s)" [dict size $clusters] $spare_area $farthest $far_register]

puts [format "utilization %.2f%%, core %.2f x %.2f um, channels and end gaps %s um, scan flops %d, stitched %d" \
  $utilization $core_width $core_height [lmap space $spaces { format %.2f $space }] [dict size $domain] $stitched]
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan and scan targets pass"
