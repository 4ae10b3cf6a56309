source $::env(FCIP_ROOT)/flow/padding.tcl

# core_clk trunk: a balanced binary tree of strong buffers from the pin at the middle of the south
# edge along the south band, ending in eight taps, one for each eighth of the strip. Every core_clk
# sink moves to the tap of its eighth, and the tree builder makes the local trees below the taps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set levels 3
set taps [expr {1 << $levels}]

set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
if {[llength $sinks] == 0} { utl::error FLW 921 "core_clk drives no pins" }

# site grid and row height, for buffer locations
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / double($step)) * $step}]
}

# the trunk runs along the south band just below the bank row, so that each tap reaches the sinks
# north of the row through the nearest channel as well as those below it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set band_top [lindex [lsort -integer [lmap inst $banks {[$inst getBBox] yMin}]] 0]
set trunk_y [snap [expr {$band_top - round(20.0 * $dbu)}] $row_height [$core yMin]]
set core_width [expr {[$core xMax] - [$core xMin]}]
set centre [expr {[$core xMin] + $core_width / 2}]

# the flow sources this file inside a procedure, so the procedures below share their settings globally
set ::trunk_settings [dict create block $block master $trunk_master site $site_width origin [$core xMin] \
  segment [expr {round(600.0 * $dbu)}]]

proc trunk_buffer {name x y input} {
  set block [dict get $::trunk_settings block]
  set inst [odb::dbInst_create $block [dict get $::trunk_settings master] $name]
  $inst setLocation [snap $x [dict get $::trunk_settings site] [dict get $::trunk_settings origin]] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# a segment longer than 600 um gets repeaters, because a 1.5 mm segment took 1.9 ns at the slow corner
proc trunk_segment {name from_x to_x y input} {
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / double([dict get $::trunk_settings segment]))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# the root sits at the pin, and each level halves the span of the one above; the last level's
# buffers are the taps, and beside each of them a second buffer on the same input drives the clock
# gates and the ctl_clk divider and multiplexer of its eighth without a tree, because their branches
# have a gate and a tree below them and would otherwise arrive a tree's depth after the registers
set root [trunk_buffer core_clk_root $centre [$core yMin] $port_net]
set nodes [list [list $root $centre]]
set gate_nets {}
for {set level 1} {$level <= $levels} {incr level} {
  set offset [expr {$core_width / double(1 << ($level + 1))}]
  set next {}
  foreach node $nodes {
    lassign $node net x
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      set index [llength $next]
      lappend next [list [trunk_segment core_clk_l${level}_$index $x $child_x $trunk_y $net] $child_x]
      if {$level == $levels} {
        lappend gate_nets [trunk_buffer core_clk_gates_$index $child_x [expr {$trunk_y - $row_height}] $net]
      }
    }
  }
  set nodes $next
}
set tap_nets [lmap node $nodes {lindex $node 0}]
global_connect
set moved 0
set gated 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "core_clk_root"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set tap [expr {min($taps - 1, max(0, int($x * $taps / $core_width)))}]
  $iterm disconnect
  if {[string match *sdlclkp* [[$inst getMaster] getName]] || [regexp {^u_clk_rst/(ctl_divided|u_ctl_clock_mux/)} [$inst getName]]} {
    $iterm connect [lindex $gate_nets $tap]
    incr gated
  } else {
    $iterm connect [lindex $tap_nets $tap]
  }
  incr moved
}
utl::report "clock trunk: $moved core_clk pins on $taps taps, $gated of them on the gate buffers, trunk at y [expr {$trunk_y / double($dbu)}] um"

# the tree builder works below the taps, on the lane clocks and behind every clock gate and the
# ctl_clk multiplexer, whose nets are listed because an unlisted net gets no tree at all
set tree_nets $tap_nets
foreach clock {fc_rxclk0 fc_rxclk1 fc_txclk} {
  lappend tree_nets [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  } elseif {[string match u_clk_rst/u_ctl_clock_mux/* [$inst getName]] && [string match *mux2* $master]} {
    lappend tree_nets [[$inst findITerm X] getNet]
  }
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
