# outline of the strip from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured areas
set macro_area 0.0
set macro_count 0
set macro_width 0.0
set cell_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> flop]} {
    incr flops
    set scan [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$scan ne "NULL"} {
      set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
      set scan_extra [expr {$scan_extra + $scan_area - $area}]
    }
  }
}

# a tap of 0.46 x 2.72 um every 28 um of row takes 1.64% of the free rows
set tap_share [expr {0.46 / 28.0}]

# port buffers, repair and the clock tree add to the scanned cells
set growth 1.10

set utilization [expr {$::env(FCIP_UTILIZATION) / 100.0}]
set placed_cells [expr {($cell_area + $scan_extra) * $growth}]
set core_area [expr {($macro_area * (1.0 - $tap_share) + $placed_cells) / ($utilization - $tap_share)}]

# rows of 2.72 um, sites of 0.46 um
set aspect $::env(FCIP_ASPECT)
set row_count [expr {int(ceil(sqrt($core_area / $aspect) / 2.72))}]
set core_height [expr {$row_count * 2.72}]
set core_width [expr {round($aspect * $core_height / 0.46) * 0.46}]

# the macro row needs seven channels of 45 to 60 um and two end gaps of 25 to 40 um
set row_span [expr {$core_width - $macro_count * $macro_width}]
set span_min [expr {($macro_count - 1) * 45 + 2 * 25}]
set span_max [expr {($macro_count - 1) * 60 + 2 * 40}]
utl::report [format "floorplan: %d macros %.4f mm2, cells %.4f mm2 (%d flops, scan adds %.4f mm2), placed estimate %.4f mm2" \
  $macro_count [expr {$macro_area / 1e6}] [expr {$cell_area / 1e6}] $flops [expr {$scan_extra / 1e6}] [expr {$placed_cells / 1e6}]]
utl::report [format "floorplan: core %.2f x %.2f um (%.4f mm2), %.2f um beside the macros" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $row_span]
if {$row_span < $span_min || $row_span > $span_max} {
  utl::error FLW 901 [format "the macro row needs %.1f to %.1f um beside the macros, and a %d%% outline of this area leaves %.1f um" \
    $span_min $span_max $::env(FCIP_UTILIZATION) $row_span]
}

# die with a margin of 22 sites and 4 rows around the core
set margin_x [expr {22 * 0.46}]
set margin_y [expr {4 * 2.72}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
