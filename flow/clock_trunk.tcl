source $::env(FCIP_ROOT)/flow/padding.tcl

# core_clk trunk, as derived in the floorplan document: six inverter stages from the pin to a tap for
# each half of a macro column in each band, every tap at the same depth and distance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [list [[$inst getBBox] xMin] $inst] }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8} { utl::error FLW 921 "clock trunk expects eight macros in one row" }
set row_bottom [[[lindex $banks 0] getBBox] yMin]
set row_top [[[lindex $banks 0] getBBox] yMax]
set columns [lmap bank $banks {expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}}]
set channels {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  lappend channels [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
}

# trunk row below the macros, band nodes in the middle of each band
proc on_row {y} {
  set origin [dict get $::trunk_settings bottom]
  return [expr {$origin + round(($y - $origin) / double([dict get $::trunk_settings row])) * [dict get $::trunk_settings row]}]
}
set ::trunk_settings [dict create block $block site $site_width row $row_height origin [$core xMin] bottom [$core yMin] \
  inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]]
set trunk_y [on_row [expr {$row_bottom - round(20.0 * $dbu)}]]
set band_y [dict create s [on_row [expr {([$core yMin] + $trunk_y) / 2}]] n [on_row [expr {($row_top + [$core yMax]) / 2}]]]

# one trunk cell, fixed in place; its output net takes the cell name with _clk, since a net named
# exactly like an instance was left without parasitics by the sign-off timing (run 11)
proc trunk_cell {name kind x y input} {
  set block [dict get $::trunk_settings block]
  set site [dict get $::trunk_settings site]
  set origin [dict get $::trunk_settings origin]
  set inst [odb::dbInst_create $block [dict get $::trunk_settings $kind] $name]
  $inst setLocation [expr {$origin + round(($x - $origin) / double($site)) * $site}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]] connect $output
  lappend ::trunk_nets $output
  lappend ::trunk_cells $inst
  return $output
}
set ::trunk_nets {}
set ::trunk_cells {}

# inverters at the pin, in the centre channel, halfway out, in the first and second branch channels
# and at the band nodes in those channels, whose outputs are the taps, one for each half of a macro
# column in each band
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
if {[llength $sinks] == 0} { utl::error FLW 922 "core_clk drives no pins" }
set pin_box [[$block findBTerm core_clk] getBBox]
set root [trunk_cell core_clk_root inverter [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin] $port_net]

set centre [lindex $channels 3]
set taps {}
set risers {}
foreach {half branch_channel repeater_channel} {w 1 2 e 5 4} {
  set stem [trunk_cell core_clk_centre_$half inverter $centre $trunk_y $root]
  set stem [trunk_cell core_clk_half_$half inverter [lindex $channels $repeater_channel] $trunk_y $stem]
  foreach {side node_channel} [list w [expr {$branch_channel - 1}] e [expr {$branch_channel + 1}]] {
    set branch [trunk_cell core_clk_branch_$half$side inverter [lindex $channels $branch_channel] $trunk_y $stem]
    set branch_x [lindex $channels $branch_channel]
    set node_x [lindex $channels $node_channel]
    foreach band {s n} {
      set riser [trunk_cell core_clk_riser_${node_channel}$band inverter $node_x $trunk_y $branch]
      foreach column [list $node_channel [expr {$node_channel + 1}]] {
        dict set risers $column$band [dict create net $riser x $node_x y [dict get $band_y $band] branch $branch \
          trunk $trunk_y stem $stem stem_x $branch_x]
        foreach part {w e} {
          set tap [trunk_cell core_clk_tap_$column$band$part inverter $node_x [dict get $band_y $band] $riser]
          dict set taps $column$band$part $tap
        }
      }
    }
  }
}

# feeds for branches that have a gate or a macro clock pin ahead of their own tree, so that each can be
# balanced alone; the gates add a stage and a tree of their own, so their feeds branch off earlier, from the first branch channel's input where the column
# lies next to it and from the riser's input elsewhere
proc side_feed {risers key kind} {
  set name core_clk_${kind}_$key
  set net [[dict get $::trunk_settings block] findNet ${name}_clk]
  if {$net ne "NULL"} { return $net }
  set riser [dict get $risers $key]
  if {$kind eq "macro"} {
    return [trunk_cell $name inverter [dict get $riser x] [dict get $riser y] [dict get $riser net]]
  }
  if {[string index $key 0] in {1 2 5 6}} {
    return [trunk_cell $name inverter [dict get $riser stem_x] [dict get $riser trunk] [dict get $riser stem]]
  }
  if {$kind eq "spanning" && [string index $key 0] in {3 4}} {
    return [trunk_cell $name inverter [dict get $riser x] [dict get $riser trunk] [dict get $riser stem]]
  }
  if {$kind eq "spanning"} {
    return [trunk_cell $name inverter [dict get $riser stem_x] [dict get $riser trunk] [dict get $riser stem]]
  }
  # a north feed on the branch net shared the macro channel with the riser's wide wire, and both
  # detoured 740 um (run 30, riser 2n 0.95 ns), so it hangs as an inverter on the riser's own net
  if {[string index $key end] eq "n"} {
    return [trunk_cell $name inverter [dict get $riser x] [dict get $riser y] [dict get $riser net]]
  }
  return [trunk_cell $name buffer [dict get $riser x] [dict get $riser y] [dict get $riser branch]]
}

# a gate whose registers lie in both bands drives its wire across the macro row, which made the gate
# 0.25 ns slower than one with its registers in one band (run 28), so it takes its feed from the input of
# the first branch pair as the gates of columns 1, 2, 5 and 6 do, one stage ahead of the riser
proc spans_bands {gate} {
  set bands {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    dict set bands [expr {([$box yMin] + [$box yMax]) / 2 < [dict get $::trunk_settings middle] ? "s" : "n"}] 1
  }
  expr {[dict size $bands] > 1}
}

# the control gates take core_clk from the pin, through a buffer beside the root, an inverter in the
# first branch channel and one beside them, because their registers lie at the west end, one gate and
# a gate buffer below the feed; from a column's gate feed they would end about 0.5 ns after the other
# registers (run 27); the first stage is a buffer for its small input load on the pin's net
set control_gate [$block findInst u_clk_rst/u_ctl_clock_gate/u_gate]
if {$control_gate eq "NULL"} { utl::error FLW 923 "no ctl_clk gate" }
set control_gates {^u_clk_rst/u_ctl_clock_gate/|^u_regs/u_(config|timestamp)_gate/}
set control_stem [trunk_cell core_clk_ctl_stem buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + $row_height}] $port_net]
# the repeater sits 13 rows below the trunk row, so that the stem's wide wire to it does not share
# that row with the west half and branch nets, which it pushed 180 to 250 um south (run 31a)
set control_stem [trunk_cell core_clk_ctl_repeater inverter [lindex $channels 1] [expr {$trunk_y - 13 * $row_height}] $control_stem]
set control_feed [trunk_cell core_clk_control_feed inverter [lindex [$control_gate getLocation] 0] [expr {$trunk_y - $row_height}] $control_stem]

# every sink moves to the tap of its column and band
set middle [expr {($row_bottom + $row_top) / 2}]
dict set ::trunk_settings middle $middle
set moved 0
set fed 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "core_clk_root"} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column 0
  foreach boundary $channels { if {$x > $boundary} { incr column } }
  set key $column[expr {$y < $middle ? "s" : "n"}]
  set part [expr {$x < [lindex $columns $column] ? "w" : "e"}]
  $iterm disconnect
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [regexp $control_gates [$inst getName]]} {
    $iterm connect $control_feed
    incr fed
  } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && [spans_bands $inst] && [string index $key 0] ni {1 2 5 6}} {
    $iterm connect [side_feed $risers $key spanning]
    incr fed
  } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    $iterm connect [side_feed $risers $key gates]
    incr fed
  } elseif {[[$inst getMaster] isBlock]} {
    $iterm connect [side_feed $risers $key macro]
    incr fed
  } else {
    $iterm connect [dict get $taps $key$part]
  }
  incr moved
}
# each tap drives a clkbuf_16 for every cluster of up to 24 registers, found by halving each group
# along its longer side, so that a register is two stages from the trunk
proc clusters {items limit span_limit} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $items] <= $limit && ($span <= $span_limit || [llength $items] == 1)} {
    return [list $items]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set middle [expr {[llength $items] / 2}]
  return [concat [clusters [lrange $items 0 $middle-1] $limit $span_limit] [clusters [lrange $items $middle end] $limit $span_limit]]
}

proc leaf_buffers {driven prefix span_limit {limit 24}} {
  set block [dict get $::trunk_settings block]
  set items {}
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal] || [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $items]} { return 0 }

  # a leaf never spans the macro row: two egress queue gates whose registers lay in both bands drove
  # one leaf in the channel between them, 0.2 ns slower than the other queue gates (run 28)
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] < [dict get $::trunk_settings middle] ? "s" : "n"}] $item
  }
  set groups {}
  dict for {band band_items} $bands {
    lappend groups {*}[clusters $band_items $limit $span_limit]
  }
  set index 0
  foreach cluster $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
    set name ${prefix}_leaf_$index
    set inst [odb::dbInst_create $block [dict get $::trunk_settings buffer] $name]
    set site [dict get $::trunk_settings site]
    set origin [dict get $::trunk_settings origin]
    $inst setLocation [expr {$origin + round(($x - $origin) / double($site)) * $site}] [on_row $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $driven
    [$inst findITerm X] connect $net
    incr index
  }
  return $index
}

# a macro clock pin takes a leaf buffer beside it, since the long wire from the feed into the pin broke
# the antenna rule (run 11)
foreach net [$block getNets] {
  if {[string match core_clk_macro_* [$net getName]]} {
    incr leaf_count [leaf_buffers $net [string range [$net getName] 0 end-4] 0]
  }
}

# a clock gate with more than one cluster drives one clkbuf_16 at the middle of its registers in each
# band, which drives their leaf buffers, because such registers spread over several hundred um and a
# gate is a weak driver; their clusters hold at most 12 registers, since clusters of 24 spread that far
# missed the 150 ps clock slew limit at tt (run 11); one buffer across both bands at the west end drove
# 2,669 um of wire for 0.88 ns (run 24)
set leaf_count 0
foreach key [dict keys $taps] {
  set count [leaf_buffers [dict get $taps $key] core_clk_$key 1e12]
  incr leaf_count $count

  # a tap with more than 16 leaves shares them with a second tap beside it, east and west halves, since
  # a tap of 18 leaves (427 registers) lay 0.3 ns behind the taps of 14 on the estimate (run 28)
  if {$count <= 16} continue
  set tap [$block findInst core_clk_tap_$key]
  set leaves [lmap iterm [[dict get $taps $key] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
  set leaves [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $leaves]
  set second [trunk_cell core_clk_tap_${key}_1 inverter {*}[$tap getLocation] [[$tap findITerm A] getNet]]
  foreach leaf [lrange $leaves [expr {[llength $leaves] / 2}] end] {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $second
  }
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
set control_net [[$control_gate findITerm GCLK] getNet]

# a leaf below a gate buffer spans at most 250 um, since leaves of 12 registers spread over 450 um
# reached 168 ps of clock-pin slew at tt (run 14); a gate that drives its leaves itself keeps one
# leaf, because more leaves made the weak gate 0.3 ns slower (run 13)
set gated_span [expr {250 * $dbu}]
foreach gated $gated_nets {
  set prefix [string map {"\\[" _ "\\]" _ . _ / _} [$gated getName]]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {$gated eq $control_net} { set prefix ctl_clk }
  if {![llength $loads]} continue
  if {[llength $loads] <= 24} {
    incr leaf_count [leaf_buffers $gated $prefix 1e12 12]
    continue
  }
  set bands {}
  foreach iterm $loads {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
    set box [[$iterm getInst] getBBox]
    dict lappend bands [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "s" : "n"}] $iterm
  }
  # the ctl_clk gate drove both band buffers, 540 um apart, over 0.35 pF and took 1.47 ns (run 30), so
  # a buffer beside it drives them
  set band_source $gated
  if {$gated eq $control_net && [dict size $bands] > 1} {
    set driver [odb::dbInst_create $block [dict get $::trunk_settings buffer] ${prefix}_driver]
    $driver setLocation {*}[$control_gate getLocation]
    $driver setPlacementStatus PLACED
    set band_source [odb::dbNet_create $block ${prefix}_driver_clk]
    $band_source setSigType CLOCK
    [$driver findITerm A] connect $gated
    [$driver findITerm X] connect $band_source
  }
  foreach band [dict keys $bands] {
    set band_loads [dict get $bands $band]
    set name [expr {[dict size $bands] > 1 ? "${prefix}_$band" : $prefix}]
    set xs [lmap iterm $band_loads {set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
    set ys [lmap iterm $band_loads {set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [odb::dbInst_create $block [dict get $::trunk_settings buffer] ${name}_buffer]
    $buffer setLocation [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}] [on_row $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_buffer_clk]
    $net setSigType CLOCK
    foreach iterm $band_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $band_source
    [$buffer findITerm X] connect $net
    incr leaf_count [leaf_buffers $net $name $gated_span 12]
  }
}

# the control feed sits at the middle of the gates that it drives, so that the repeater drives the
# long wire and the feed only a short one to the clock pins; the ctl_clk gate placed in the west end
# gap between its band buffers saved nothing on the estimate and overflowed the gap in global routing
# (run 28)
set feed [$block findInst core_clk_control_feed]
set loads [lmap iterm [$control_feed getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getBBox]}}]
set x [expr {[::tcl::mathop::+ {*}[lmap box $loads {expr {([$box xMin] + [$box xMax]) / 2}}]] / [llength $loads]}]
set y [expr {[::tcl::mathop::+ {*}[lmap box $loads {expr {([$box yMin] + [$box yMax]) / 2}}]] / [llength $loads]}]
$feed setLocation [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}] [on_row $y]

# the legaliser puts the trunk cells beside their planned sites, and they stay there from then on
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}

# the supply pins are tied before the trunk cells are kept from repair, because global_connect skips
# a cell marked so (run 11 left 72 of them unpowered), and the mark keeps the flow's clock inverter
# repair off the trunk
global_connect
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
utl::report "clock trunk: $moved core_clk pins on [dict size $taps] taps and $leaf_count leaf buffers, $fed of them on side feeds, trunk at y [expr {$trunk_y / double($dbu)}] um"

# wide, double-spaced wires on the trunk
create_ndr -name core_clk_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
foreach net $::trunk_nets {
  if {![regexp {^core_clk_(root|centre|half|branch|riser|ctl_stem|ctl_repeater)} [$net getName]]} continue
  assign_ndr -ndr core_clk_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# the tree builder works on the lane clocks, whose nets are listed because an unlisted net gets no tree at all
set tree_nets {}
foreach clock {fc_rxclk0 fc_rxclk1 fc_txclk} {
  lappend tree_nets [[$block findBTerm $clock] getNet]
}

# the tree builder finds no net whose name holds an escaped bracket, and names its buffers after the
# net, where a hierarchy separator makes a flat instance name that parasitics readers do not match,
# so both are replaced
foreach net $tree_nets {
  set name [$net getName]
  set flat [string map {"\\[" _ "\\]" _ . _ / _} $name]
  if {$flat ne $name} { $net rename $flat }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap net $tree_nets {$net getName}]]]
utl::report "clock trunk: tree builder on [llength $tree_nets] nets"
