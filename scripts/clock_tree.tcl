# DATABASE=6_final.odb SPEF=ss_100C_1v60.spef TREE=tree.txt openroad -exit scripts/clock_tree.tcl
# the core_clk network cell by cell, with its level below the pin and each leaf group's insertion, at
# the slow corner in func mode, for the tree picture and the run records
proc stop {text} {
  puts "clock_tree: $text"
  exit 1
}
foreach name {DATABASE TREE} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
if {![file isfile $::env(DATABASE)]} { stop "DATABASE=$::env(DATABASE) names no file" }
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { stop "SPEF=$spef names no file" }

define_corners slow
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(DATABASE)
if {$spef ne ""} {
  set header [read [open $spef] 4096]
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { stop "$spef has no *DIVIDER line" }
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} { stop "read_spef: $message" }
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/fcip_func.sdc
set_propagated_clock [all_clocks]

# walk from the pin through buffers, inverters and gates, one level a cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TREE) w]
puts $out "# core_clk network of [file tail $::env(DATABASE)] at ss_100C_1v60, func mode, parasitics from $parasitics"
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %.1f %.1f %.1f %.1f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set pin [[$block findBTerm core_clk] getBBox]
set frontier [list [list [[$block findBTerm core_clk] getNet] 0 [format "%.1f %.1f" [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]] core_clk]]
set cells 0
set groups {}
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net level from branch
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {clkbuf|clkinv|sdlclkp} $master]} {
      if {[string match clkload* [$inst getName]]} continue
      set here [centre $inst]
      set below $branch
      if {[regexp {^core_clk_(tap|macro|control)_} [$inst getName]] || [string match *sdlclkp* $master]} { set below [$inst getName] }
      puts $out "cell [expr {$level + 1}] $here $from [$inst getName] [string range $master 16 end]"
      incr cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$level + 1}] $here $below]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      # register and SRAM clock pins only: an antenna diode on a clock net is no leaf
      lappend registers [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  if {[llength $registers]} {
    set registers [lsort -real $registers]
    set mean [expr {[::tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "group %s %d %.3f %.3f %.3f %s %s" $from [llength $registers] [lindex $registers 0] $mean [lindex $registers end] [$net getName] $branch]
    lappend groups $mean
  }
}
close $out
if {!$cells || ![llength $groups]} { stop "core_clk drives no tree" }
puts [format "clock_tree: %d cells, %d leaf groups, group means %.3f to %.3f ns" $cells [llength $groups] \
  [tcl::mathfunc::min {*}$groups] [tcl::mathfunc::max {*}$groups]]
