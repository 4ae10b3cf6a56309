# DATABASE=6_final.odb SPEF=ss_100C_1v60.spef MODE=func openroad -exit scripts/control_branch.tcl
# the control clock's branch stage by stage, at the slow corner in one mode: the control feed, each
# control gate's clock input after its delay cells, its output, its gate buffers and the range of its
# registers, for the floorplan document's control budget and the run records; a report, not a check;
# without SPEF it times the placement estimate
proc stop {text} {
  puts "control_branch: $text"
  exit 1
}
foreach name {DATABASE MODE} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DATABASE) $spef constraints/fcip_$mode.sdc] {
  if {![file isfile $file]} { stop "$file is missing" }
}
suppress_message STA 1010
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(DATABASE)
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/fcip_$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]

# latest arrival of a rising clock edge at a pin from the rising edge at the pin core_clk, whichever of
# core_clk and ctl_clk the pin carries in this mode; an inverted pin is timed from the falling edge
proc arrival {name} {
  set pin [get_pins $name]
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ \S+ (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock mark kind]} continue
      if {$clock ni {core_clk ctl_clk}} continue
      if {$kind ne "prop"} { stop "$clock is ideal at $name" }
      set time [expr {[$path arrival] - ($mark eq "^" ? 0 : [[sta::find_clock $clock] time fall])}]
      if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
  }
  if {$found eq ""} { stop "no clock arrival at $name" }
  return [expr {$found * 1e9}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# the cells between the control feed and a gate's clock input
proc chain {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { stop "no driver on [$net getName]" }
    set inst [$driver getInst]
    if {[$inst getName] eq "core_clk_control_feed"} { return $cells }
    if {[llength $cells] > 8} { stop "no control feed within 8 cells of [[$iterm getInst] getName]" }
    set cells [linsert $cells 0 $inst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { stop "[$inst getName] has no input A" }
  }
}

# buffers and register clock pins below a net
proc below {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *__buf_* $master]} {
      lappend buffers $inst
      lassign [below [output_net $inst]] more pins
      lappend buffers {*}$more
      lappend sinks {*}$pins
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $buffers $sinks]
}

puts "control_branch: [file tail $::env(DATABASE)], mode $mode, ss_100C_1v60, parasitics from $parasitics"
foreach name {core_clk_ctl_stem core_clk_ctl_repeater core_clk_control_feed} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "no $name" }
  set out [expr {[string match *stem $name] ? "X" : "Y"}]
  puts [format "%-40s %-12s output %.3f ns" $name [[$inst getMaster] getName] [arrival $name/$out]]
}
foreach gate {u_clk_rst/u_ctl_clock_gate/u_gate u_regs/u_config_gate/u_gate u_regs/u_timestamp_gate/u_gate} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} { stop "no gate $gate" }
  set cells [chain [$inst findITerm CLK]]
  set delays [lmap cell $cells { regsub {.*__} [[$cell getMaster] getName] "" }]
  puts [format "%-40s delay cells %s" $gate [expr {[llength $delays] ? [join $delays ", "] : "none"}]]
  puts [format "  %-38s %.3f ns" "clock input" [arrival $gate/CLK]]
  puts [format "  %-38s %.3f ns" "gate output" [arrival $gate/GCLK]]
  lassign [below [[$inst findITerm GCLK] getNet]] buffers sinks
  # gate buffers one by one, leaves as a range
  set leaves {}
  foreach buffer $buffers {
    set out [expr {[string match *clkinv* [[$buffer getMaster] getName]] ? "Y" : "X"}]
    set time [arrival [$buffer getName]/$out]
    if {[string match *_leaf_* [$buffer getName]]} { lappend leaves $time; continue }
    puts [format "  %-38s %.3f ns" "[$buffer getName]" $time]
  }
  if {[llength $leaves]} {
    set leaves [lsort -real $leaves]
    puts [format "  %-38s %.3f to %.3f ns" "[llength $leaves] leaf buffers" [lindex $leaves 0] [lindex $leaves end]]
  }
  set times [lsort -real [lmap pin $sinks { arrival $pin }]]
  if {![llength $times]} { stop "no registers below $gate" }
  puts [format "  %-38s %.3f to %.3f ns" "[llength $times] registers" [lindex $times 0] [lindex $times end]]
}
