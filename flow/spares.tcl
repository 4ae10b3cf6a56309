# spare cells for metal-only fixes, in clusters over the logic bands

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# one cluster
set spare_mix {
  nand2_1 2 nor2_1 2 nand3_1 1 nor3_1 1 a21oi_1 1 o21ai_1 1 a22oi_1 1 o22ai_1 1 xor2_1 1 xnor2_1 1
  mux2_1 1 inv_2 1 inv_4 1 buf_2 1 buf_4 1 sdfrtp_1 1 sdfxtp_1 1
}

# A register lies at most this far from a cluster, in um of Manhattan distance. At ss a drive-1 spare
# takes about 2 ps for each um of wire that it drives, and the driver that feeds it as much again, so
# a fix from the farthest cluster adds about 0.7 ns of wire delay to its path (Spare cells).
set reach 170.0

# macro row and bands
set row_bottom 1e12
set row_top 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin] / $dbu)}]
  set row_top [expr {max($row_top, [$box yMax] / $dbu)}]
  lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}
set macros [lsort -real -index 0 $macros]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set bands [list south [expr {[$core yMin] / $dbu}] $row_bottom north $row_top [expr {[$core yMax] / $dbu}]]

# cluster places: name, x, y in um
set places {}

# band grid: two rows a band at a quarter of its height from each edge, and columns close enough that
# no point of the band lies further from a cluster than the reach, less 10 um for legalization
foreach {band low high} $bands {
  set height [expr {$high - $low}]
  set pitch [expr {2 * ($reach - 10 - $height / 4)}]
  set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
  set step [expr {($core_right - $core_left) / $columns}]
  foreach row {0 1} y [list [expr {$low + $height / 4}] [expr {$high - $height / 4}]] {
    for {set column 0} {$column < $columns} {incr column} {
      lappend places [format "%s%d_%02d" $band $row $column] [expr {$core_left + ($column + 0.5) * $step}] $y
    }
  }
}

# channel mouths, 10 um into each band
set index 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  lappend places channel${index}_south $x [expr {$row_bottom - 10}] channel${index}_north $x [expr {$row_top + 10}]
  incr index
}

# control registers at the west end, a cluster at their middle in each band, and the lane logic at its pins
proc register_middle {pattern low high} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set y [expr {$y / $dbu}]
    if {$y < $low || $y > $high} continue
    lappend xs [expr {$x / $dbu}]
    lappend ys $y
  }
  if {![llength $xs]} { utl::error FLW 961 "spares: no register of $pattern between $low and $high um" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach {band low high} $bands {
  lappend places control_$band {*}[register_middle u_regs/* $low $high]
}
foreach lane {u_rx_lane0 u_rx_lane1 u_tx_lane} {
  lappend places [string range $lane 2 end] {*}[register_middle $lane/* $row_top [expr {[$core yMax] / $dbu}]]
}

# each cluster: its cells in two rows beside the place, inputs on the LO output of its own tie cell,
# outputs open, outside the scan chains and the clock tree. The gates and tie cell are kept from the
# repairs; the flops stay free, because a fixed flop stops the tree builder.
set library sky130_fd_sc_hd__
set db [ord::get_db]
set row_height 2.72
set report {}
foreach {name x y} $places {
  set tie [odb::dbInst_create $block [$db findMaster ${library}conb_1] spare_${name}_tie]
  set net [odb::dbNet_create $block spare_${name}_tie_lo]
  [$tie findITerm LO] connect $net
  set cells [list $tie]
  foreach {kind count} $spare_mix {
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster $library$kind] spare_${name}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      lappend cells $inst
    }
    dict set report $name $kind $count
  }
  set offset 0.0
  set top $y
  foreach inst $cells {
    $inst setLocation [expr {int(($x - 20 + $offset) * $dbu)}] [expr {int($top * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth] / $dbu}]
    if {$offset > 40} {
      set offset 0.0
      set top [expr {$top + $row_height}]
    }
  }
}

# supplies first, because global_connect passes over a cell that is kept from the repairs
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} { $net setDoNotTouch 1 }
}

# count by kind and cluster
set file [open $::env(REPORTS_DIR)/spares.rpt w]
set area 0.0
set total 0
foreach {name x y} $places {
  set kinds [dict get $report $name]
  puts $file [format "%-16s %8.2f %8.2f  %s" $name $x $y [join [lmap {kind count} $kinds {string cat $kind x $count}] " "]]
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr total
}
puts $file [format "clusters %d, cells %d with their tie cells, area %.1f um2" [expr {[llength $places] / 3}] $total $area]
close $file
utl::report [format "spares: %d clusters, %d cells with their tie cells, %.1f um2" [expr {[llength $places] / 3}] $total $area]
