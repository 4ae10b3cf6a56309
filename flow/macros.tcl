# macro row across the middle of the strip, west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set row {
  REO0 u_reorder u_bank0_lo R0
  REO1 u_reorder u_bank0_hi R0
  REO2 u_reorder u_bank1_lo R0
  REO3 u_reorder u_bank1_hi R0
  EGR0 u_decap/u_egress u_ram_lo MX
  EGR1 u_decap/u_egress u_ram_hi MX
  ING0 u_encap u_ram_lo MX
  ING1 u_encap u_ram_hi MX
}

# find each wrapper's macro, whatever the hierarchy separator
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {. /} [$inst getName]]
  foreach {label unit wrapper orient} $row {
    if {$name eq "$unit/$wrapper/u_macro"} { dict set found $label $inst }
  }
}
foreach {label unit wrapper orient} $row {
  if {![dict exists $found $label]} { utl::error FLW 902 "no macro found for $label ($unit/$wrapper/u_macro)" }
}
set master [[dict get $found REO0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# channels take what the end gaps leave, with end gaps of 30 um where the channels allow
set span [expr {$core_urx - $core_llx - 8 * $width}]
set channel [expr {min(60.0, max(45.0, ($span - 60.0) / 7))}]
set channel [expr {floor($channel / 0.46) * 0.46}]
set gap [expr {($span - 7 * $channel) / 2}]
if {$gap < 25.0 || $gap > 40.0} { utl::error FLW 903 [format "end gaps of %.2f um are outside 25 to 40 um" $gap] }
utl::report [format "macro row: channels %.2f um, end gaps %.2f um" $channel $gap]

# top edges 0.5 um above a multiple of 6.9 um from the die origin, the global routing grid, so that
# the macro's met1 and met2 obstruction, which ends 0.62 um below its top, stays out of the grid row
# above it; at 0.8 um it reached 0.18 um into that row and took all of the row's vertical tracks
set middle [expr {($core_lly + $core_ury + $height) / 2}]
set top [expr {round(($middle - 0.5) / 6.9) * 6.9 + 0.5}]
set bottom [expr {$top - $height}]

set x [expr {$core_llx + round($gap / 0.46) * 0.46}]
set boxes {}
foreach {label unit wrapper orient} $row {
  set inst [dict get $found $label]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend boxes [list $x [expr {$x + $width}]]
  utl::report [format "%s %s at %.2f %.2f %s" $label [$inst getName] $x $bottom $orient]
  set x [expr {$x + $width + $channel}]
}

# soft blockages keep logic out of the channels and the end gaps beside the macros, and leave
# their sites to the drivers of the side pins and to repair buffers
set edges [list $core_llx]
foreach box $boxes { lappend edges {*}$box }
lappend edges $core_urx
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
