set step $::env(ECO_STEP)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 route {} check_slow ss_100C_1v60 check_fast ff_n40C_1v95} $step]

# one corner a session, because with two the divided ctl_clk takes the slow corner's latency at the
# fast one too, and func mode then reads -4.1 ns of hold where one corner reads +0.004 ns
if {$corner ne ""} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(FCIP_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# the clock balance, and the clock pins that the slow step's edits moved, which the fast step reads
# its extraction with (moved_spef); the slow step always runs first in a folder made empty
source $::env(FCIP_ROOT)/flow/eco_clock.tcl
set moved_pins_file $::env(ECO_WORK)/moved_clock_pins.tcl
if {$step eq "fast"} {
  if {![file isfile $moved_pins_file]} { utl::error FLW 958 "eco: $moved_pins_file is missing; the slow step writes it" }
  source $moved_pins_file
}

# the tie cells' padding holds for the cells that the edits place, as in the flow (run 18 stopped on two
# new cells beside a tie cell when the timing sessions placed without it)
source $::env(FCIP_ROOT)/flow/padding.tcl

# routing: the router, antenna repair, fill and supplies
source $::env(FCIP_ROOT)/flow/trunk_wires.tcl
proc route {} {
  set drc $::env(ECO_REPORTS)/5_eco_drc.rpt
  keep_trunk $::block

  # the router stops on an untouched net whose pin it finds no access to (DRT-1231) or whose wire it
  # reads as diagonal (DRT-1010), so such a net loses its wire and the route starts again
  for {set attempt 1} {[catch {tee -variable output [list detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1]} message]} {incr attempt} {
    set names {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
      regexp {^(.*)/([^/]+)$} $pin -> inst mterm
      lappend names [[[[$::block findInst $inst] findITerm $mterm] getNet] getName]
    }
    foreach {line net} [regexp -all -inline -line {DRT-1010\] .* on net (\S+)$} $output] { lappend names $net }
    if {![llength $names] || $attempt == 4} { error $message }
    foreach name [lsort -unique $names] {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::report "eco: route attempt $attempt stopped, [llength [lsort -unique $names]] nets lose their wires"
  }
  restore_trunk $::block
}

# Each named net's wire encoded again with every path FIXED, shapes unchanged, so that the detailed
# router neither rips it up nor reroutes it. The decoder gives no patch rectangles in Tcl, so they
# come in order from the net's routing in a DEF of the block written here.
proc fix_wires {names def} {
  write_def $def
  set wanted {}
  foreach name $names { dict set wanted $name {} }
  set rects {}
  set in [open $def]
  set net ""
  set section 0
  while {[gets $in line] >= 0} {
    if {!$section} {
      if {[string match "NETS *" $line]} { set section 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$net ne ""} {
      foreach {all x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        dict lappend rects $net [list $x1 $y1 $x2 $y2]
      }
    }
  }
  close $in
  file delete $def

  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set patches [expr {[dict exists $rects $name] ? [dict get $rects $name] : {}}]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch $op {
        0 - 1 - 2 - 3 {
          set rule ""
          if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
            $decoder next
            set rule [$decoder getRule]
          }
          switch $op {
            0 { lappend ops [list path [$decoder getLayer] $rule] }
            1 { lappend ops [list junction [$decoder getJunctionValue] $rule] }
            2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] $rule] }
            3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] $rule] }
          }
        }
        4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
        5 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
        6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
        7 { lappend ops [list techvia [$decoder getJunctionId] [$decoder getTechVia]] }
        8 {
          if {![llength $patches]} { utl::error FLW 933 "eco: $name has more patches than its DEF routing" }
          set patches [lassign $patches patch]
          lappend ops [list rect {*}$patch]
        }
        9 { lappend ops [list iterm [$decoder getITerm]] }
        10 { lappend ops [list bterm [$decoder getBTerm]] }
        default { utl::error FLW 934 "eco: opcode $op in the wire of $name" }
      }
    }
    odb::delete_dbWireDecoder $decoder
    if {[llength $patches]} { utl::error FLW 935 "eco: $name has fewer patches than its DEF routing" }

    dict set ::kept_wires $name [list [llength [$net getITerms]] $ops]
    encode_fixed $wire $ops
  }
}

# a wire encoded from decoded operations, every path FIXED
proc encode_fixed {wire ops} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach entry $ops {
    set args [lassign $entry kind]
    switch $kind {
      path - junction - short - vwire {
        set rule [lindex $args end]
        set args [lrange $args 0 end-1]
        if {$kind ne "path"} { lset args 0 [dict get $ids [lindex $args 0]] }
        set command [dict get {path newPath junction newPath short newPathShort vwire newPathVirtualWire} $kind]
        if {$rule eq ""} { $encoder $command {*}$args FIXED } else { $encoder $command {*}$args FIXED $rule }
      }
      point { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      via { dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      techvia { dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# a kept clock net whose wire the antenna repair took (it took 5 such wires of nets not over their
# ratio in run 19, which the router, holding them as fixed, did not route again) gets its wire back
proc restore_wires {} {
  set restored 0
  dict for {name kept} $::kept_wires {
    lassign $kept pins ops
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] != $pins} { utl::error FLW 937 "eco: kept clock net $name lost its wire and changed its pins" }
    encode_fixed [odb::dbWire_create $net] $ops
    incr restored
  }
  utl::report "eco: $restored kept clock nets get their wires back after the antenna repair"
}

if {$step eq "route"} {
  # Only the nets that the edits rewired, whose wires the sessions took, are routed again, from their
  # global routes. Every other net keeps its wire, so that a late fix changes only the wires it needs.
  # The clock nets keep theirs encoded again as fixed, since kept but not fixed the router rerouted 141
  # of them (record of run 19); the signal nets keep theirs as routed, so that the router may still
  # move one that blocks a new cell's pin, and the stage counts every such net. The trunk's wide-rule
  # wires are held by keep_trunk, so that the trunk that the balance measured is the trunk that is
  # signed off. With ECO_ROUTE=full every signal net loses its wire and is routed again, the stage's
  # fallback when the route that keeps the wires cannot close (ECO route).
  set full [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"}]
  write_def $::env(ECO_WORK)/route_before.def
  set released 0
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr released }
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      if {[$net getNonDefaultRule] eq "NULL"} { lappend kept [$net getName] }
      continue
    }
    if {$full} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  fix_wires $kept $::env(ECO_WORK)/route_in.def
  utl::report "eco: [expr {$full ? "full" : "incremental"}] route, $released nets without wires are routed, [llength $kept] clock nets keep theirs, fixed"
  route

  # A released net whose global route crosses kept wires with no free track can end in markers that no
  # iteration clears: on run 35's layout a repeater net through the west end gap kept 779 shorts and
  # spacing markers against kept control nets for 60 iterations. The signal nets that the markers name
  # then lose their wires too and are routed again from their global routes, at most twice, before the
  # stage falls back to the full route.
  for {set correction 1} {!$full && $correction <= 2} {incr correction} {
    set report [open $::env(ECO_REPORTS)/5_eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    set blocked 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr blocked
    }
    if {![llength $names]} break
    utl::report "eco: correction $correction, [llength $names] nets in the route's markers, $blocked of them lose their wires"
    route
  }

  # each new diode costs another detailed route, so the repair stops after three rounds. The repair
  # runs without a ratio margin, so that it takes only nets over their ratio: with a margin of 30% it
  # also took the wires of 24 kept clock nets, and the router, holding them as fixed, left them
  # unrouted (run 19). Without the margin it still took the wires of 5 kept clock nets that were not
  # over their ratio (run 19), so the kept wires are put back before each route. Marking the clock
  # nets special while the repair ran stopped it with a crash in the global router (run 19).
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas -ratio_margin 0
    restore_wires
    route
    incr round
  }
  check_antennas -report_file $::env(ECO_REPORTS)/5_eco_antennas.log

  # a kept clock net without its wire would be an open; the route stops on it
  set lost {}
  foreach name $kept {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend lost $name }
  }
  if {[llength $lost]} { utl::error FLW 936 "eco: [llength $lost] kept clock nets lost their wires: $lost" }

  # the placement must be legal; a cell inside a tie cell's padding is reported and left to sign-off's
  # DRC, because the padding only guards the npc.2 rule beside some cells and the route is done
  if {[catch {tee -variable padding {check_placement -verbose}}]} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    utl::warn FLW 932 "eco: cells inside a tie cell's padding: [regexp -all -inline -line {^ \S+$} $padding]"
  }

  # fill without the padding, as the flow's fill stage does
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  check_placement
  global_connect

  # a layout with violations is kept for inspection under another name, and the step fails
  set report [open $::env(ECO_REPORTS)/5_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations} {
    write_db [file rootname $::env(ECO_OUTPUT)]_failed.odb
    utl::error FLW 931 "detailed route left $violations violations"
  }
  write_db $::env(ECO_OUTPUT)
  write_def $::env(ECO_WORK)/route_after.def

  # the stage's own extraction, which the check sessions time
  file mkdir $::env(ECO_WORK)/route_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef $::env(ECO_WORK)/route_parasitics/ss_100C_1v60.spef
  file copy -force $::env(ECO_WORK)/route_parasitics/ss_100C_1v60.spef $::env(ECO_WORK)/route_parasitics/ff_n40C_1v95.spef
  exit
}


# cells and nets as read, so that only new, moved or rewired ones are routed again
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc pins {net} {
  set names [lmap iterm [$net getITerms] {$iterm getName}]
  lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $names]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets [$net getName] [pins $net] }
}

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FCIP_ROOT)/flow/routing_layers.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
global_route -start_incremental

# sign-off's parasitics, less the nets that lost their wires to an edit, which keep the estimate from
# their global route. A clock net keeps its extraction, since the clock edits put a new pin beside the
# old one, and the estimate of a long clock net ran 0.1 to 0.3 ns slow (on the wide-rule trunk, whose
# width it does not take, and on the ctl_clk buffer's net), so that the balance chased it (trials of
# run 25); the new pin takes the old one's place in it (moved_spef).
proc read_parasitics {} {
  set source $::env(ECO_PARASITICS)/$::corner.spef
  set rewired {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set rewired [unescaped [$net getName]] 1
    }
  }
  set spef $source
  if {[dict size $rewired] || [dict size $::clock_pin_map]} {
    set spef $::env(ECO_WORK)/$::corner.spef
    set skipped [moved_spef $source $spef $rewired]
    utl::report "eco: $skipped nets estimated from their global route, [dict size $::clock_pin_map] clock pins moved in the extraction"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $source] 1]
  read_spef $spef
  sta::set_path_divider /
}

# a mode's constraints as sign-off reads them, with parasitics before the port budgets and again after
proc load_mode {mode} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
  estimate_parasitics -global_routing
  read_parasitics

  unset -nocomplain ::env(FCIP_FLOW)
  set ::clock_tree_built 1
  cd $::env(FCIP_ROOT)
  source constraints/fcip_$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
  report_mode $mode
}

proc report_mode {mode} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  utl::report [format "eco: %s %s setup %.3f ns, hold %.3f ns" $mode $::corner $setup $hold]
  report_check_types -max_slew -max_capacitance -violators -max_count 5
}

# The met1 of the trunk wires that the route keeps (flow/trunk_wires.tcl), each path and via landing
# as a box grown by the margin, in database units. The router takes those wires as fixed, and delay
# cells that the balance had placed under a riser's met1 at its ends shorted their outputs to it
# (run 30: 5 shorts and 22 met1 spacing markers, all at riser ends).
proc trunk_met1_boxes {margin} {
  set met1 [[[ord::get_db] getTech] findLayer met1]
  set boxes {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} continue
    if {![regexp {^core_clk_(root|centre|half|branch|riser|ctl_stem|ctl_repeater).*_clk$} [$net getName]]} continue
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch $op {
        0 { set layer [$decoder getLayer]; set last {} }
        1 - 2 - 3 {
          odb::delete_dbWireDecoder $decoder
          utl::error FLW 954 "trunk_met1_boxes: [$net getName] has a junction, short or virtual wire"
        }
        4 - 5 {
          lassign [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
          if {$layer eq $met1} {
            lassign [expr {[llength $last] ? $last : [list $x $y]}] x0 y0
            lappend boxes [list [expr {min($x0, $x) - $margin}] [expr {min($y0, $y) - $margin}] \
                               [expr {max($x0, $x) + $margin}] [expr {max($y0, $y) + $margin}]]
          }
          set last [list $x $y]
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          if {$met1 in [list [$via getTopLayer] [$via getBottomLayer]] && [llength $last]} {
            lassign $last x y
            lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
          }
          set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  return $boxes
}

# new and resized cells are placed around the others, which stay where they are, and off the kept
# trunk wires' met1, under temporary placement blockages that reach 1 um past it
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::cells $name] && [dict get $::cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages [lmap box [trunk_met1_boxes [expr {[$::block getDbUnitsPerMicron] * 1}]] {odb::dbBlockage_create $::block {*}$box}]
  set failed [catch {detailed_placement} message options]
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { return -options $options $message }
  utl::report "eco: legalized off [llength $blockages] trunk met1 boxes"

  # the flow's antenna repair places diodes without the tie cells' padding, so the routed layout can hold
  # a diode beside a tie cell before any edit; that is reported and left to sign-off's DRC, as at the end
  # of the stage, and every other placement fault still stops the stage
  if {[catch {tee -variable padding {check_placement -verbose}}]} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    utl::warn FLW 955 "eco: cells inside a tie cell's padding after legalization: [regexp -all -inline -line {^ \S+$} $padding]"
    source $::env(FCIP_ROOT)/flow/padding.tcl
  }
}

# every net with a changed pin, or a pin on a new, moved or resized cell, loses its wire
proc release {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells $name] || [dict get $::cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set changed $name 1
    }
  }
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set rewired [expr {![dict exists $::nets [$net getName]] || [dict get $::nets [$net getName]] ne [pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} { set rewired 1 }
    }
    if {$rewired} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::report "eco: [dict size $changed] cells new, moved or resized, $count nets to route again"
}

# every move of the repair, with more passes than the default; on run 17's layout this reached +0.114 ns
# of setup on the session's parasitics where pin swaps, cloning and buffer removal left out and the
# default passes reached +0.068 ns (record of run 18)
set repair {-verbose -max_passes 50}

# The setup repair has no move on the registers themselves. On run 20's layout it stopped at +0.10 ns
# on the path from u_reorder/op_insert to u_reorder/hole_waiting, and the route and extraction after it
# took 0.15 to 0.19 ns from that path (runs 18, 20 and 21). Endpoints left within the route allowance
# therefore get two more moves: the register that launches the path is sized up, and the register that
# captures it takes its clock later through clock buffers at its clock pin, as long as its own paths
# and its hold keep a room of 0.5 ns and its clock arrives no later than the clock's latest register.
set route_allowance 0.3
set skew_room 0.5

# A core_clk capture register may take its clock up to 3.46 ns, past the latest register as the
# balance left it but never past 3.46 ns, even where a branch that the balance cannot edit lies later,
# its stage judged there at the 0.16 ns measured on run 20's layout. With the latest register as the
# bound, the capture register of the worst path (3.314 ns against 3.463 ns)
# could take no stage, and that path, +0.18 ns in the session, missed by 0.0001 ns at sign-off (run
# 26). The 0.04 ns left to 3.5 ns covers the new route of the rewired clock nets: with the moved clock
# pins read in the extraction (moved_spef), the branches of run 38 before its ECO, predicted from its
# signed-off layout with the balance's edits undone, came within 0.05 ns of their measure, 0.01 ns on
# average, and the largest errors lay on nets that its ECO route had routed again.
set capture_bound 3.46
set skew_stages 0

# the flip-flop of a path's start or end pin; a port has no library pin
proc register_cell {pin wanted} {
  if {[catch {get_property $pin lib_pin_name} name] || $name ne $wanted} { return "" }
  set cell [get_cells -of_objects $pin]
  if {[string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} { return $cell }
  return ""
}

# the worst setup slack from the paths themselves; the timer's running worst slack read -23.4 ns after
# these edits on a trial whose paths all met
proc worst_setup {} {
  get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack
}

proc size_up_launch {start end} {
  set cell [register_cell $start Q]
  if {$cell eq ""} { return 0 }
  set master [get_property $cell ref_name]
  regexp {^(.*)_(\d+)$} $master -> family drive
  set larger {}
  foreach lib_cell [get_lib_cells */${family}_*] {
    set name [get_name $lib_cell]
    if {[regexp {_(\d+)$} $name -> size] && $size > $drive} { lappend larger [list $size $name] }
  }
  set before [get_property $end slack_max]
  set worst [worst_setup]
  foreach candidate [lsort -integer -index 0 $larger] {
    replace_cell $cell [lindex $candidate 1]
    if {[get_property $end slack_max] > $before + 0.005 && [worst_setup] >= $worst} {
      utl::report "eco: [get_full_name $cell] sized up from $master to [lindex $candidate 1]"
      return 1
    }
  }
  replace_cell $cell $master
  return 0
}

proc latest_arrival {clocks} {
  if {![dict exists $::latest $clocks]} {
    set latest 0.0
    foreach pin [all_registers -clock $clocks -clock_pins] {
      if {[get_full_name [get_property $pin clocks]] ne $clocks} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
    }
    dict set ::latest $clocks $latest
  }
  dict get $::latest $clocks
}
set latest {}

proc register_room {name} {
  set room Inf
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set room [expr {min($room, [get_property $pin slack_max])}]
    } elseif {[get_property $pin lib_pin_name] ne "CLK"} {
      set room [expr {min($room, [get_property $pin slack_min])}]
    }
  }
  return $room
}

proc delay_capture {end limit room} {
  set cell [register_cell $end D]
  if {$cell eq ""} { return 0 }
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/CLK]

  # a register on a port path stays at the tree's arrival, which the port budgets count from
  if {[llength [find_timing_paths -from [all_inputs] -to [get_pins $name/*]]]
      || [llength [find_timing_paths -from $clock_pin -to [all_outputs]]]} { return 0 }
  set clock [get_full_name [get_property $clock_pin clocks]]
  set latest [latest_arrival $clock]
  set bound $latest
  if {$clock eq "core_clk"} { set bound $::capture_bound }
  set location [[sta::sta_to_db_inst $cell] getLocation]

  # each stage is judged before it is placed, at 0.2 ns against the register's room and at the
  # 0.16 ns measured on run 20's layout against the core_clk bound
  set stage 0.2
  set stages 0
  while {[get_property $end slack_max] < $limit && $stages < 3} {
    if {[register_room $name] - $stage < $room
        || [get_property $clock_pin arrival_max_rise] + ($clock eq "core_clk" ? 0.16 : $stage) > $bound} break
    set source [get_nets -of_objects $clock_pin]
    set buffer clock_skew_$::skew_stages
    make_instance $buffer sky130_fd_sc_hd__clkbuf_1
    set net [make_net $buffer]
    disconnect_pin $source $clock_pin
    connect_pin $source $buffer/A
    connect_pin $net $buffer/X
    connect_pin $net $clock_pin
    set inst [$::block findInst $buffer]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    move_clock_pin $name/CLK $buffer/A [get_full_name $source]
    dict set ::new_nets [unescaped [get_full_name $net]] 1
    incr ::skew_stages
    incr stages
  }
  if {$stages} {
    utl::report [format "eco: %s takes its clock through %d more buffers, arrival %.3f ns (latest %.3f ns), setup %.3f ns" \
      $name $stages [get_property $clock_pin arrival_max_rise] $latest [get_property $end slack_max]]
  }
  return $stages
}

proc close_endpoints {limit room} {
  # the paths go stale with the first edit, so their pins are taken first
  set pairs [lmap path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $limit] {
    list [get_property $path startpoint] [get_property $path endpoint]
  }]
  foreach pair $pairs {
    lassign $pair start end
    if {[get_property $end slack_max] >= $limit} continue
    size_up_launch $start $end
    if {[get_property $end slack_max] >= $limit} continue
    delay_capture $end $limit $room
  }
  utl::report [format "eco: endpoints within the route allowance, setup %.3f ns" [worst_setup]]
}

# a mode is repaired only where it misses: a setup or hold slack below zero, or a pin over its slew or
# capacitance limit; the margins then apply to the repair. The slow step also repairs setup below the
# route allowance, which the route and extraction after it took from the worst path before (run 24).
proc misses {} {
  expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

# The check sessions time the routed layout of the stage on its own extraction, in both modes, so that
# a released net that the route took round a detour is caught before sign-off; a miss sends the stage
# to its full route.
if {$step in {check_slow check_fast}} {
  set ::env(ECO_PARASITICS) $::env(ECO_WORK)/route_parasitics
  set missed {}
  foreach mode {func shift} {
    load_mode $mode
    if {[misses]} { lappend missed $mode }
  }
  if {[llength $missed]} { utl::error FLW 938 "eco: the route misses in [join $missed { and }] mode at $corner" }
  utl::report "eco: the route meets setup, hold, slew and capacitance in both modes at $corner"
  exit
}

# clock branches at the slow corner, before the timing repair that their arrivals move
# The window leaves 0.1 ns of insertion for the route and extraction after this step. It spans 0.35 ns,
# less than the 0.45 ns that the skew target would allow, because setup paths between branches pay for
# their distance: with 0.45 ns the reorder path from op_insert to hole_waiting, launched at 3.40 ns and
# captured at 3.00 ns, kept 0.02 ns, while 0.25 ns left branches that one delay cell more or less put
# on either side of it (trials of run 25).
set clock_insertion_target 3.40
set clock_skew_target 0.35
set clock_window_margin 0.02
if {$step eq "slow"} {
  proc load_clocks {} {
    sta::clear_sta
    estimate_parasitics -global_routing
    read_parasitics
    cd $::env(FCIP_ROOT)
    clock_constraints
  }
  load_clocks
  set branches [clock_branches]
  set balance_report $::env(ECO_REPORTS)/clock_balance.rpt
  file delete $balance_report
  report_branches $branches before $balance_report
  set windows {}
  foreach group {core} {
    dict set windows $group [group_window $branches $group $clock_insertion_target $clock_skew_target]
    utl::report [format "clock balance: %s window %.3f to %.3f ns, latest fixed branch %.3f ns" $group {*}[dict get $windows $group]]
  }

  if {[lindex [dict get $windows core] 2] > $clock_insertion_target} {
    utl::warn FLW 946 "clock balance: a core_clk branch that the balance cannot make earlier lies past the insertion target"
  }

  # each pass is measured again after its cells are legalized and their nets estimated; the edits and
  # the resize trials leave nets whose parasitics the estimator holds invalid, which stop the repair
  # below (EST-0104) until a placement estimate clears them
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changes 0
    foreach group {core} {
      lassign [dict get $windows $group] early late
      incr changes [balance_group $branches $group [expr {$late - $clock_window_margin}] [expr {$early + $clock_window_margin}] $balance_report]
    }
    utl::report "clock balance: pass $pass, $changes changes"
    if {!$changes} break
    legalize
    release
    estimate_parasitics -placement
    load_clocks
    set branches [clock_branches]
  }
  report_branches $branches after $balance_report
  foreach group {core} {
    lassign [dict get $windows $group] early late
    set outside [outside_window $branches $group $late $early]
    if {[llength $outside]} {
      utl::warn FLW 947 "clock balance: [llength $outside] $group branches outside their window after the last pass: $outside"
    }
  }

  # the resize trials of the last pass leave nets marked invalid too
  estimate_parasitics -placement
}

# func mode: slew, capacitance and setup at the slow corner, hold at both
load_mode func

# ctl_clk after the balance, on a timer loaded afresh, beside core_clk's registers
proc register_span {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^sky130_fd_sc_hd__s?df|^sky130_sram} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { utl::error FLW 948 "clock balance: no $clock register has a clock arrival" }
  set arrivals [lsort -real $arrivals]
  list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]
}
if {$step eq "slow"} {
  set out [open $balance_report a]
  foreach clock {core_clk ctl_clk} {
    set span [register_span $clock]
    set line [format "func    %s registers %d, %.3f to %.3f ns" $clock {*}$span]
    utl::report "clock balance $line"
    puts $out $line
  }
  close $out
  lassign [dict get $windows core] early late
  if {[lindex $span 1] < $early - 0.05 || [lindex $span 2] > $late + 0.05} {
    utl::warn FLW 949 [format "clock balance: ctl_clk registers at %.3f to %.3f ns lie outside the window %.3f to %.3f ns" \
      [lindex $span 1] [lindex $span 2] $early $late]
  }
}
if {[misses] || ($step eq "slow" && [worst_setup] < $route_allowance)} {
  if {$step eq "slow"} {
    repair_design -slew_margin 10 -cap_margin 10

    # with the branches balanced, a margin of 0.2 ns left the worst path at +0.18 ns and 0.3 ns at
    # +0.11 ns (run 26)
    repair_timing -setup -setup_margin 0.2 {*}$repair
    close_endpoints $route_allowance $skew_room
  }
  repair_timing -hold -hold_margin 0.02 {*}$repair
  legalize
  release
  load_mode func
}

# shift mode: hold at both corners, with more margin at the slow one, whose delay cells also serve the fast
load_mode shift
if {[misses]} {
  # the receive capture paths stay out, as in the flow's shift pass, because their shift-mode minimum
  # input delay of 0 lies below the func window's; on run 17 this pass put hold buffers on both lanes'
  # capture data
  set_false_path -hold -from [get_ports {fc_rx0_data* fc_rx0_dlm* fc_rx1_data* fc_rx1_dlm*}]
  repair_timing -hold -hold_margin [dict get {slow 0.1 fast 0.05} $step] {*}$repair
  legalize
  release
  load_mode shift
}

# the count of changed cells tells make whether the layout needs the route step
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
if {$step eq "slow"} {
  set file [open $moved_pins_file w]
  puts $file "# the clock pins that the slow step's edits moved, written by flow/eco.tcl for the fast step"
  puts $file [list set ::clock_pin_map $::clock_pin_map]
  close $file
}
set file [open $::env(ECO_WORK)/changed_$step w]
puts $file $changed
close $file
utl::report "eco: $step step changed $changed cells"

# the incremental route of the fast step stopped on overflow (GRT-0116), which is left to the detailed
# router
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(ECO_REPORTS)/congestion_eco_$step.rpt
write_db $::env(ECO_OUTPUT)
