# hold cells on the paths from core_clk registers to ctl_clk registers in func mode, and the worst
# paths between the two clocks each way, for the run records
foreach name {DATABASE} {
  if {![info exists ::env($name)]} { puts "crossing_hold: $name is not set"; exit 1 }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file isfile $library]} { puts "crossing_hold: no library for corner $corner"; exit 1 }
read_liberty $library
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(DATABASE)

# parasitics before the constraints, so that the port budgets see them
if {[info exists ::env(SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics [file tail $::env(SPEF)]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/fcip_func.sdc
set_propagated_clock [all_clocks]
puts "crossing_hold: [file tail $::env(DATABASE)] at $corner, parasitics from $parasitics"

# a data pin of a ctl_clk register counts when a core_clk register starts a path to it, and every
# dlygate or hold buffer in its fan-in cone then counts once
set endpoints 0
set cells {}
foreach pin [all_registers -clock ctl_clk -data_pins] {
  set core 0
  foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
    set clock_pins [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $clock_pins] && [lsearch [get_full_name [get_property [lindex $clock_pins 0] clocks]] core_clk] >= 0} { set core 1; break }
  }
  if {!$core} continue
  incr endpoints
  foreach cell [get_fanin -to $pin -only_cells -flat] {
    set ref [get_property $cell ref_name]
    if {[string match *dlygate* $ref] || [regexp {^(.*/)?hold[0-9]+$} [get_full_name $cell]]} { dict set cells [get_full_name $cell] $ref }
  }
}
set area 0.0
dict for {name ref} $cells { set area [expr {$area + [get_property [get_lib_cells */$ref] area]}] }
puts [format "crossing_hold: %d ctl_clk data pins fed from core_clk registers, %d hold cells in their fan-in, %.1f um2" $endpoints [dict size $cells] $area]

# worst setup and hold path each way
foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
  foreach {check kind} {max setup min hold} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1] 0]
    if {$path eq ""} { puts "crossing_hold: no $from to $to path for $kind"; exit 1 }
    puts [format "crossing_hold: %s to %s %s slack %.3f ns, %s to %s" $from $to $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
