# DATABASE=placed.odb openroad -exit scripts/check_flow.tcl
# fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply

set database $::env(DATABASE)
set modes {func shift}
set views [file join [file dirname $database] .. .. .. .. views]
set failures {}

define_corners slow
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every query in the constraints must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {$found eq ""} {
      set frame [info frame -1]
      set where [expr {[dict exists $frame file] ? "[file tail [dict get $frame file]]:[dict get $frame line]" : "?"}]
      lappend ::empty "COMMAND $args at $where"
    }
    return $found
  }]
}

# a pin of a spare cell on its cluster's tie net
proc spare_tied {name} {
  if {![regexp {^(spare_[^/]*)/([^/]+)$} $name -> inst_name pin_name]} { return 0 }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  string match spare_*_tie_lo [[$iterm getNet] getName]
}

# each mode's constraints on the placed design
foreach mode $modes {
  set ::empty {}
  unset -nocomplain ::env(FCIP_FLOW)
  if {[catch {read_sdc constraints/fcip_$mode.sdc} message]} {
    lappend failures "$mode: the constraints stop with: $message"
    continue
  }
  foreach item $::empty { lappend failures "$mode: matches nothing: $item" }

  # a forwarded clock's port is the source of its clock, not an endpoint
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set heading ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} continue
    set item [string trim $line]
    if {$item eq "" || $heading eq "" || $item in $sources} continue
    # a spare flop's clock pin is tied low, so that the flop stays out of the tree until a fix uses it
    if {[string match "unclocked*" $heading] && [spare_tied $item]} continue
    lappend findings($heading) $item
  }
  foreach heading [array names findings] {
    lappend failures "$mode: [llength $findings($heading)] $heading, such as [join [lrange $findings($heading) 0 4] {, }]"
  }
  array unset findings
  sta::clear_sta
}

# macros inside the core, on the grid, fixed, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 8} { lappend failures "[llength $boxes] macros, not 8" }

# legal placement of the cells
sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} message]
set report [sta::redirect_string_end]
if {$placement_failed} { lappend failures "check_placement: $message" }

# every supply pin on its net, every supply net joined to its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: constraints, macros and supplies pass in [join $modes {, }]"
