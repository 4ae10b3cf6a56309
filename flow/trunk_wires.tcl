# The detailed router reads a wire back from the database without its non-default rule
# (io::Parser::updateNetRouting skips the rule), so each path takes the layer's default width and no
# pin stub is taken as tapered. The 0.6 um trunk wires then read as 0.3 um wires whose jogs and stubs
# draw spacing markers that no iteration clears (runs 16, 18 and 19). keep_trunk therefore marks each
# trunk wire FIXED, so that the router neither checks, rips up nor rewrites it, and lays a patch of its
# true outline over each wide segment, so that other nets are routed round the real shapes. The wire
# as read waits on the net's global wire, and restore_trunk puts it back after the route.

proc keep_trunk {block {pattern {^core_clk_(root|centre|half|branch|riser|ctl_stem|ctl_repeater).*_clk$}}} {
  set ::trunk_kept {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$ndr eq "NULL" || $wire eq "NULL" || ![regexp $pattern [$net getName]]} continue
    if {[$net getGlobalWire] ne "NULL"} {
      utl::error FLW 943 "keep_trunk: [$net getName] already has a global wire"
    }

    # true outline of each segment that carries the rule
    set patches {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set width 0
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch $op {
        0 {
          set layer [$decoder getLayer]
          set width 0
          set last {}
        }
        1 - 2 - 3 {
          odb::delete_dbWireDecoder $decoder
          utl::error FLW 944 "keep_trunk: [$net getName] has a junction, short or virtual wire"
        }
        11 { set width [[$decoder getRule] getWidth] }
        4 - 5 {
          if {$op == 4} {
            lassign [$decoder getPoint] x y
            set extension [expr {($width ? $width : [$layer getWidth]) / 2}]
          } else {
            lassign [$decoder getPoint_ext] x y extension
          }
          if {$width && [llength $last]} {
            lassign $last x0 y0 extension0
            set half [expr {$width / 2}]
            if {$y0 == $y && $x0 != $x} {
              set box [list [expr {min($x0, $x) - ($x0 < $x ? $extension0 : $extension)}] [expr {$y - $half}] \
                           [expr {max($x0, $x) + ($x0 < $x ? $extension : $extension0)}] [expr {$y + $half}]]
            } elseif {$x0 == $x && $y0 != $y} {
              set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $extension0 : $extension)}] \
                           [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $extension : $extension0)}]]
            } else {
              set reach [expr {max($half, $extension, $extension0)}]
              set box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
            }
            lappend patches [list $layer $x $y $box]
          }
          set last [list $x $y $extension]
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
          if {$width} {
            set rule [$ndr getLayerRule $layer]
            set width [expr {$rule eq "NULL" ? 0 : [$rule getWidth]}]
          }
          if {[llength $last]} { lset last 2 [expr {($width ? $width : [$layer getWidth]) / 2}] }
        }
      }
    }
    odb::delete_dbWireDecoder $decoder

    # the wire as read waits on the global wire
    set kept [odb::dbWire_create $net 1]
    $kept append $wire
    odb::dbWire_destroy $wire

    # the patches come first because the router takes the net as fixed from the first path's type
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach patch $patches {
      lassign $patch layer x y box
      lassign $box x1 y1 x2 y2
      $encoder newPath $layer FIXED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    $wire append $kept
    lappend ::trunk_kept [$net getName]
  }
  utl::report "keep_trunk: [llength $::trunk_kept] trunk wires fixed for the route"
  return $::trunk_kept
}

proc restore_trunk {block} {
  foreach name $::trunk_kept {
    set net [$block findNet $name]
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} { utl::error FLW 945 "restore_trunk: $name lost its kept wire" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [odb::dbWire_create $net] append $kept
    odb::dbWire_destroy $kept
  }
  utl::report "restore_trunk: [llength $::trunk_kept] trunk wires restored"
  set ::trunk_kept {}
}
