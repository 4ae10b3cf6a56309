set failures 0
set failed {}
proc judge {item figure limit pass {note ""}} {
  if {!$pass} {
    incr ::failures
    lappend ::failed $item
  }
  puts [format "%-34s %-16s limit %-20s %s%s" $item $figure $limit [expr {$pass ? "PASS" : "FAIL"}] [expr {$note eq "" ? "" : "  $note"}]]
}
proc stop {item text} {
  judge $item - - 0 $text
  finish
}
proc finish {} {
  foreach item $::failed { puts "check_clocks: FAIL $item in $::mode mode" }
  puts "check_clocks: $::failures failures"
  exit [expr {$::failures ? 1 : 0}]
}

# a limit from the environment may only tighten the project's own
proc limit {name project} {
  if {![info exists ::env($name)]} { return $project }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $project} { stop $name "$name=$value is no number at or below $project" }
  return $value
}

# inputs
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { stop mode "MODE=$mode is neither func nor shift" }
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} { stop database "DATABASE names no file" }
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { stop parasitics "SPEF=$spef names no file" }
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach file [concat $libraries constraints/fcip_$mode.sdc] {
  if {![file isfile $file]} { stop inputs "$file is missing" }
}

# slow corner
define_corners slow
foreach library $libraries { read_liberty -corner slow $library }
read_db $database

# parasitics before the constraints, so that the port budgets see them
if {$spef ne ""} {
  set header [read [open $spef] 4096]
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { stop parasitics "$spef has no *DIVIDER line" }
  sta::set_path_divider $divider
  set status [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$status} { stop parasitics "read_spef: $message" }
  set parasitics [file tail $spef]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "check_clocks: [file tail $database], mode $mode, parasitics from $parasitics"

# every loaded net must be annotated, or the spef is taken for another layout
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+} $text]} { stop "unannotated loaded nets" "unparsed report_parasitic_annotation" }
  set missing {}
  foreach name [lrange [split $text \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {NULL ""}} { lappend missing $name; continue }
    # a driver on no net (an unused input port, a clock load cell's output) loads nothing; get_nets
    # gives the string NULL for it, which get_pins took for an object name (STA-0101 and STA-0361
    # warnings on run 31a's extraction, 174 of each)
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {NULL ""}} continue
    set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} { lappend missing $name }
  }
  judge "unannotated loaded nets" [llength $missing] 0 [expr {![llength $missing]}] [lrange $missing 0 2]
}

set ::clock_tree_built 1
read_sdc constraints/fcip_$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# late arrival of the capturing edge at a sink, from the rising edge at the clock's source
# the SRAMs launch their outputs on the falling edge, so the edge is taken from the setup checks
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  set found ""
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ \S+ (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> name mark kind] || $name ne $clock} continue
    if {$kind ne "prop"} { error "$clock is ideal at [get_full_name $pin]" }
    # a clock inverted on its way is timed from its falling edge, which lies half a period later
    set time [expr {[$path arrival] - ($mark eq "^" ? 0 : [[sta::find_clock $clock] time fall])}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# sinks of a clock: register and SRAM clock pins, without clock gates and dividers
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set drives_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend found $pin }
  }
  return $found
}

# tree, insertion and skew
set core_insertion [limit CORE_INSERTION_NS 3.5]
set core_skew [limit CORE_SKEW_NS 0.6]
set lane_insertion [limit LANE_INSERTION_NS 1.5]
foreach clock {core_clk fc_rxclk0 fc_rxclk1 fc_txclk} {
  set pins [sinks $clock]
  if {![llength $pins]} { judge "$clock sinks" 0 "at least 1" 0 "no register or SRAM clock pin"; continue }
  set source_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set unbuffered [llength [lmap pin $pins { expr {[get_full_name [get_nets -of_objects $pin]] eq [$source_net getName] ? $pin : [continue]} }]]
  # the mux behind ctl_clk lets all_registers find sinks that the case analysis cuts off from this clock
  set arrivals {}
  foreach pin $pins {
    if {[catch {clock_arrival $pin $clock} time]} { stop "$clock arrivals" $time }
    if {$time ne ""} { lappend arrivals [list $time [get_full_name $pin]] }
  }
  if {![llength $arrivals]} { judge "$clock arrivals" 0 "at least 1" 0 "the clock reaches none of its sinks"; continue }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  judge "$clock sinks on the port net" $unbuffered 0 [expr {$unbuffered == 0}] "of [llength $pins] sinks"
  set insertion [expr {$clock eq "core_clk" ? $core_insertion : $lane_insertion}]
  judge "$clock insertion" [format "%.3f ns" [expr {$latest * 1e9}]] [format "%.3f ns" $insertion] [expr {$latest * 1e9 <= $insertion}] $last
  if {$clock eq "core_clk"} {
    set core_span [list $earliest $latest $first $last]
    set skew [expr {($latest - $earliest) * 1e9}]
    judge "$clock skew" [format "%.3f ns" $skew] [format "%.3f ns" $core_skew] [expr {$skew <= $core_skew}] "from $first"
  }
}

# func mode: ctl_clk is core_clk through the control gate, so its registers are held to core_clk's
# insertion, and the union of both clocks' registers to core_clk's skew, which keeps the paths between
# them to the hold of paths inside core_clk; the offset of the ctl_clk registers is a figure
if {$mode eq "func" && [info exists core_span]} {
  set arrivals {}
  foreach pin [sinks ctl_clk] {
    if {[catch {clock_arrival $pin ctl_clk} time]} { stop "ctl_clk arrivals" $time }
    if {$time ne ""} { lappend arrivals [list $time [get_full_name $pin]] }
  }
  if {![llength $arrivals]} {
    judge "ctl_clk arrivals" 0 "at least 1" 0 "the control clock reaches none of its sinks"
  } else {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] control_early control_first
    lassign [lindex $arrivals end] control_late control_last
    lassign $core_span core_early core_late core_first core_last
    judge "ctl_clk insertion" [format "%.3f ns" [expr {$control_late * 1e9}]] [format "%.3f ns" $core_insertion] \
      [expr {$control_late * 1e9 <= $core_insertion}] $control_last
    set union_early [expr {min($core_early, $control_early)}]
    set union_late [expr {max($core_late, $control_late)}]
    set union [expr {($union_late - $union_early) * 1e9}]
    judge "core_clk and ctl_clk skew" [format "%.3f ns" $union] [format "%.3f ns" $core_skew] [expr {$union <= $core_skew}] \
      [format "ctl_clk sinks %.3f to %.3f ns, core_clk sinks %.3f to %.3f ns" [expr {$control_early * 1e9}] \
        [expr {$control_late * 1e9}] [expr {$core_early * 1e9}] [expr {$core_late * 1e9}]]
    puts [format "%-34s %-16s %-26s %s" "ctl_clk offset from core_clk" \
      [format "%.3f ns" [expr {($control_late - $core_late) * 1e9}]] "figure" "latest ctl_clk sink less latest core_clk sink"]
  }
}

# clock pin slew against the constraints' set_max_transition, the clock path's where it is given
set limit_files [glob -nocomplain constraints/*.sdc]
if {[info exists ::env(SLEW_SDC)]} { lappend limit_files {*}$::env(SLEW_SDC) }
set slew_limits {}
foreach file $limit_files {
  if {![file isfile $file]} { stop "clock pin slew" "$file is missing" }
  set number 0
  foreach line [split [string map {"\\\n" " "} [read [open $file]]] \n] {
    incr number
    if {![regexp {^\s*set_max_transition\s+(.*?)\s*(;?\s*#.*)?$} $line -> words]} continue
    set flags [regexp -all -inline -- {-(?:clock_path|data_path|rise|fall)\M} $words]
    set rest [string trim [regsub -all -- {-(?:clock_path|data_path|rise|fall)\M} $words ""]]
    if {![regexp {^(\S+)\s+(.+)$} $rest -> value objects] || ![string is double -strict $value]} {
      stop "clock pin slew" "unparsed limit at $file:$number: $line"
    }
    if {"-data_path" in $flags && "-clock_path" ni $flags} continue
    set scope "clock path"
    if {[regexp {^\[current_design\]$} $objects]} {
      set clocks *
      set scope design
    } elseif {"-clock_path" in $flags && [regexp {^\[all_clocks\]$} $objects]} {
      set clocks *
    } elseif {"-clock_path" in $flags && [regexp {^\[get_clocks\s+\{?([\w\s\*]+?)\}?\]$} $objects -> names]} {
      set clocks $names
    } elseif {"-clock_path" in $flags} {
      stop "clock pin slew" "unparsed clocks at $file:$number: $line"
    } else {
      continue
    }
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    if {![llength $edges]} { set edges {-rise -fall} }
    foreach edge $edges {
      dict lappend slew_limits [string range $edge 1 end] [list $value $clocks "$scope, $file:$number"]
    }
  }
}
if {![dict size $slew_limits]} { stop "clock pin slew" "no set_max_transition in [join $limit_files]" }
foreach clock [expr {$mode eq "func" ? {core_clk ctl_clk fc_rxclk0 fc_rxclk1 fc_txclk} : {core_clk fc_rxclk0 fc_rxclk1 fc_txclk}}] {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} { judge "$clock clock pin slew" - - 0 "no clock pin"; continue }
  foreach edge {rise fall} {
    set bound ""
    foreach entry [expr {[dict exists $slew_limits $edge] ? [dict get $slew_limits $edge] : {}}] {
      lassign $entry value clocks place
      if {![llength [lmap pattern $clocks { expr {[string match $pattern $clock] ? 1 : [continue]} }]]} continue
      if {$bound eq "" || $value < [lindex $bound 0]} { set bound [list $value $place] }
    }
    if {$bound eq ""} { judge "$clock clock pin slew ($edge)" - - 0 "no set_max_transition covers it"; continue }
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    lassign $bound value place
    judge "$clock clock pin slew ($edge)" [format "%.3f ns" $worst] [format "%.3f ns" $value] [expr {$worst <= $value}] "$place, $worst_pin"
  }
}

# the receive capture and the utilization are func-mode targets
if {$mode eq "shift"} {
  puts "lane capture spread and utilization: not judged in shift mode"
  finish
}

# receive capture: data arrival at D less clock arrival at CLK, spread over each lane's flops
set capture_spread [limit CAPTURE_SPREAD_NS 0.6]
foreach lane {0 1} {
  set item "lane $lane capture spread"
  if {$spef eq ""} { judge $item - [format "%.3f ns" $capture_spread] 0 "needs the signed-off parasitics (SPEF)"; continue }
  set flops [get_cells u_rx_lane$lane/capture_*]
  set offsets {}
  foreach flop $flops {
    set name [get_full_name $flop]
    set data [get_pins $name/D]
    set sources [lmap pin [get_fanin -to $data -startpoints_only] { get_full_name $pin }]
    if {![llength $sources] || [llength [lsearch -all -inline -not $sources "fc_rx${lane}_*"]]} {
      stop $item "$name/D is not fed from an fc_rx${lane} port"
    }
    set clock_time [clock_arrival [get_pins $name/CLK] fc_rxclk$lane]
    set data_time [tcl::mathfunc::max [get_property $data arrival_max_rise] [get_property $data arrival_max_fall]]
    if {$clock_time eq "" || $data_time eq ""} { stop $item "no arrival at $name" }
    lappend offsets [list [expr {$data_time - $clock_time * 1e9}] $name]
  }
  if {[llength $offsets] != 18} { judge $item - [format "%.3f ns" $capture_spread] 0 "[llength $offsets] capture flops, not 18"; continue }
  set offsets [lsort -real -index 0 $offsets]
  set spread [expr {[lindex $offsets end 0] - [lindex $offsets 0 0]}]
  judge $item [format "%.3f ns" $spread] [format "%.3f ns" $capture_spread] [expr {$spread <= $capture_spread}] \
    [format "D - CLK from %.3f to %.3f ns" [lindex $offsets 0 0] [lindex $offsets end 0]]
}

# utilization: cells, taps and macros over the core, without fill and decap
set targets {}
foreach file [glob -nocomplain flow/*.mk] {
  lappend targets {*}[lmap {line value} [regexp -all -line -inline {^export FCIP_UTILIZATION = (\S+)$} [read [open $file]]] { set value }]
}
set target [lindex $targets 0]
if {[llength [lsort -unique $targets]] != 1 || ![string is double -strict $target]} {
  stop utilization "flow/*.mk set FCIP_UTILIZATION to '[join $targets ', ']', not one number"
}
set tolerance [limit UTILIZATION_TOLERANCE 2.0]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set used 0.0
set diodes 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[$master getType] eq "CORE_ANTENNACELL"} { set diodes [expr {$diodes + $area}] }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [format "%.2f %%" $utilization] [format "%.2f to %.2f %%" [expr {$target - $tolerance}] [expr {$target + $tolerance}]] \
  [expr {abs($utilization - $target) <= $tolerance}] [format "diodes %.2f %%" [expr {100.0 * $diodes / $core_area}]]

finish
