# hold cells on the paths from core_clk registers to ctl_clk registers in func mode, for the run records
foreach name {DATABASE} {
  if {![info exists ::env($name)]} { puts "crossing_hold: $name is not set"; exit 1 }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/fcip_func.sdc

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
