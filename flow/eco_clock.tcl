# clock branches measured on the sign-off's extraction at the slow corner, and each one outside its
# window brought into it by changes at its head: its delay cells resized, removed or added beside its
# first cell, so that every clock wire stays as routed

set ::clock_sizes [lmap size {16 8 4 2} {[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size}]

proc flat_name {name} {
  string map {"\\[" _ "\\]" _ "[" _ "]" _ . _ / _} $name
}

# register and macro clock pins below a branch's first cell, through buffers, inverters and gates
proc clock_leaves {inst} {
  set leaves {}
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {clkbuf|clkinv|sdlclkp} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getMTerm] eq [[$load getMaster] findMTerm CLK]} {
        lappend leaves "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

# delay cells ahead of a branch's first cell, from the source, as the flow's balance step names them
proc head_delays {inst input} {
  set prefix [flat_name [$inst getName]]_delay_
  set delays {}
  set pin $input
  while {1} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match $prefix* [$driver getName]]} break
    set delays [linsert $delays 0 $driver]
    set pin [$driver findITerm A]
  }
  return $delays
}

# the delay cells that the balance may change: a cell whose input is a trunk net with the wide rule
# stays, because taking it out or resizing it gives the trunk net a new pin and a route of its own,
# which took a riser net from 0.110 to 0.400 pF and its branch 0.5 ns late (trials of run 25)
proc editable_delays {inst input} {
  set delays [head_delays $inst $input]
  if {[llength $delays] && [[[[lindex $delays 0] findITerm A] getNet] getNonDefaultRule] ne "NULL"} {
    set delays [lrange $delays 1 end]
  }
  return $delays
}

# the net ahead of a branch's delay cells
proc head_net {inst input} {
  set delays [head_delays $inst $input]
  if {![llength $delays]} { return [$input getNet] }
  [[lindex $delays 0] findITerm A] getNet
}

proc clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^core_clk_(tap_[0-9][ns][we](_1)?|macro_[0-9][ns])$} $name]} {
      set input [$inst findITerm A]
    } elseif {[string match *sdlclkp* $master]} {
      set input [$inst findITerm CLK]
      if {![regexp {^core_clk_(gates_|spanning_|control_feed)} [[head_net $inst $input] getName]]} continue
    } else {
      continue
    }
    set leaves [clock_leaves $inst]
    if {![llength $leaves]} continue
    dict set branches $name [dict create inst $inst input $input leaves $leaves group core]
  }
  return $branches
}

proc branch_span {leaves} {
  set arrivals {}
  foreach name $leaves {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {![string is double -strict $arrival]} { utl::error FLW 941 "clock balance: $name has no clock arrival" }
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  list [lindex $arrivals 0] [lindex $arrivals end]
}

# every branch with its register range and delay cells, to the log and to the step's report
proc report_branches {branches title file} {
  set out [open $file a]
  set early_all 1e9
  set late_all 0
  foreach name [lsort [dict keys $branches]] {
    set branch [dict get $branches $name]
    lassign [branch_span [dict get $branch leaves]] early late
    set delays [lmap inst [head_delays [dict get $branch inst] [dict get $branch input]] {string range [[$inst getMaster] getName] 16 end}]
    set line [format "%-7s %-8s %-60s %4d leaves %.3f %.3f ns  %s" $title [dict get $branch group] $name \
      [llength [dict get $branch leaves]] $early $late [join $delays " "]]
    utl::report "clock balance $line"
    puts $out $line
    if {[dict get $branch group] eq "core"} {
      set early_all [expr {min($early_all, $early)}]
      set late_all [expr {max($late_all, $late)}]
    }
  }
  set line [format "%-7s core_clk branches %.3f to %.3f ns" $title $early_all $late_all]
  utl::report "clock balance $line"
  puts $out $line
  close $out
}

# branches of a group still outside its window
proc outside_window {branches group late_limit early_limit} {
  set names {}
  dict for {name branch} $branches {
    if {[dict get $branch group] eq $group && [window_miss [branch_span [dict get $branch leaves]] $late_limit $early_limit] > 0} {
      lappend names $name
    }
  }
  return $names
}

# branch edits: one delay cell resized, the last one removed, or one added next to the first cell
proc touch_pair {inst net} {
  set touch [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  return $touch
}

# Clock pins that an edit moved to a cell placed beside them. The sign-off's extraction of a rewired
# clock net still names the pin that the net reached when it was extracted; read as it is, that pin
# stays on the net as a load although it now hangs on the new cell's net, while the pin that took its
# place is no load at all. On run 38's layout that put a delay cell added ahead of a tap's clkinv_16 at
# 0.23 to 0.28 ns more than the sign-off's extraction of its route read, a delay cell added ahead of
# an encapsulator record gate 0.08 ns short, and a removed one 0.14 ns short. Each moved pin is kept
# here, old pin to new pin and the extracted net, so that the extraction is read with the new pin at the
# old pin's place on the same wire (moved_spef); nets made in this session have no extraction.
set ::clock_pin_map {}
set ::new_nets {}
proc unescaped {name} { string map {\\ {}} $name }
proc move_clock_pin {old new net} {
  set old [unescaped $old]
  set new [unescaped $new]
  if {[dict exists $::new_nets [unescaped $net]]} return
  set found 0
  dict for {key value} $::clock_pin_map {
    if {[lindex $value 0] eq $old} {
      dict set ::clock_pin_map $key [list $new [lindex $value 1]]
      set found 1
    }
  }
  if {!$found} { dict set ::clock_pin_map $old [list $new [unescaped $net]] }
  dict for {key value} $::clock_pin_map {
    if {[lindex $value 0] eq $key} { dict unset ::clock_pin_map $key }
  }
}

# an extraction written again: the nets in skipped left out, so that they take their estimate, and each
# moved clock pin renamed to its new pin in its net's parasitics, with a name map entry for a new pin's
# cell that the extraction does not name, which is a new one. An extraction without a name map, or a
# moved pin whose old cell or net it does not name, stops the stage, since the extraction is then not
# of the layout that the session holds.
proc moved_spef {source target skipped_names} {
  set insts {}
  set moved_nets {}
  dict for {old value} $::clock_pin_map {
    lassign $value new net
    dict set insts [file dirname $old] {}
    dict set insts [file dirname $new] {}
    dict set moved_nets $net {}
  }
  set in [open $source]
  set out [open $target w]
  set state header
  set index_of {}
  set skipped {}
  set remapped {}
  set last 0
  set tokens {}
  set keep 1
  set remap 0
  while {[gets $in line] >= 0} {
    if {$state eq "header"} {
      if {$line eq "*NAME_MAP"} { set state map }
      puts $out $line
      continue
    }
    if {$state eq "map"} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        set name [unescaped $name]
        set last [expr {max($last, $index)}]
        if {[dict exists $skipped_names $name]} { dict set skipped $index 1 }
        if {[dict exists $insts $name] || [dict exists $moved_nets $name]} { dict set index_of $name $index }
        puts $out $line
        continue
      }
      # the end of the name map: a new pin's cell that it does not name joins it, and each moved pin's
      # name is known
      dict for {old value} $::clock_pin_map {
        set name [file dirname [lindex $value 0]]
        if {![dict exists $index_of $name]} {
          incr last
          dict set index_of $name $last
          puts $out "*$last [regsub -all {([\[\].])} $name {\\\1}]"
        }
      }
      dict for {old value} $::clock_pin_map {
        lassign $value new net
        foreach name [list [file dirname $old] $net] {
          if {![dict exists $index_of $name]} { utl::error FLW 956 "eco: the extraction names no $name, whose clock pin an edit moved" }
        }
        dict set tokens "*[dict get $index_of [file dirname $old]]:[file tail $old]" "*[dict get $index_of [file dirname $new]]:[file tail $new]"
        dict set remapped [dict get $index_of $net] 1
      }
      set state body
    }
    if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set keep [expr {![dict exists $skipped $index]}]
      set remap [dict exists $remapped $index]
    }
    if {$keep} {
      if {$remap} { set line [join [lmap token [split $line " "] {expr {[dict exists $tokens $token] ? [dict get $tokens $token] : $token}}] " "] }
      puts $out $line
    }
    if {$line eq "*END"} {
      set keep 1
      set remap 0
    }
  }
  close $in
  close $out
  if {$state ne "body"} { utl::error FLW 957 "eco: $source has no name map" }
  return [dict size $skipped]
}

proc add_delay {branch master} {
  set block [ord::get_db_block]
  set driver [dict get $branch inst]
  set input [dict get $branch input]
  set net [$input getNet]
  set prefix [flat_name [$driver getName]]_delay_
  for {set index 0} {[$block findInst $prefix$index] ne "NULL"} {incr index} {}
  set inst [odb::dbInst_create $block $master $prefix$index]
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $prefix${index}_clk]
  $output setSigType CLOCK
  set touch [touch_pair $driver $net]
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $input connect $output
  $driver setDoNotTouch [lindex $touch 0]
  $net setDoNotTouch [lindex $touch 1]
  move_clock_pin [$driver getName]/[[$input getMTerm] getName] [$inst getName]/A [$net getName]
  dict set ::new_nets [unescaped [$output getName]] 1
  return $inst
}

# the last delay cell taken out of the branch
proc remove_delay {branch} {
  set driver [dict get $branch inst]
  set input [dict get $branch input]
  set inst [lindex [head_delays $driver $input] end]
  set net [[$inst findITerm A] getNet]
  set output [$input getNet]
  set touch [touch_pair $driver $net]
  move_clock_pin [$inst getName]/A [$driver getName]/[[$input getMTerm] getName] [$net getName]
  $input disconnect
  $input connect $net
  $driver setDoNotTouch [lindex $touch 0]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $net setDoNotTouch [lindex $touch 1]
}

# a branch's distance from its window, where lying late counts double, since the insertion has less
# room than the skew
proc window_miss {span late_limit early_limit} {
  lassign $span early late
  expr {2 * max(0.0, $late - $late_limit) + max(0.0, $early_limit - $early)}
}

proc cell_delay {inst} {
  set input [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]
  set output [get_property [sta::find_pin [$inst getName]/X] arrival_max_rise]
  expr {$output - $input}
}

# One edit a pass for a branch outside its window: the one that leaves it least outside, and of those
# the one nearest the window's middle. A resize is tried on the timer. A removed cell takes its measured
# delay with it, and an added one is expected to take what the last cell of its size would, or the
# typical delay of that size where the branch has none. The timer misreads a trial that rewires an
# extracted net (a branch put back as it was read 0.07 ns later, trial of run 25), so cells are never
# added or removed on trial. A resize keeps the cell's wires, while adding or removing a cell rewires
# the net ahead of it.
proc balance_branch {name branch late_limit early_limit typical} {
  set leaves [dict get $branch leaves]
  lassign [branch_span $leaves] early late
  set miss [window_miss [list $early $late] $late_limit $early_limit]
  if {$miss <= 0} { return "" }
  set middle [expr {($late_limit + $early_limit) / 2}]
  set chain [head_delays [dict get $branch inst] [dict get $branch input]]
  set editable [editable_delays [dict get $branch inst] [dict get $branch input]]
  set options {}
  set added $typical
  foreach inst $editable {
    set master [$inst getMaster]
    set own [cell_delay $inst]
    foreach other $::clock_sizes {
      if {$other eq $master} continue
      $inst swapMaster $other
      lassign [branch_span $leaves] new_early new_late
      if {$inst eq [lindex $chain end]} { dict set added $other [cell_delay $inst] }
      $inst swapMaster $master
      lappend options [list $new_early $new_late resize $inst $other]
    }
    if {$inst eq [lindex $chain end]} { dict set added $master $own }
  }
  if {[llength $editable]} {
    set shift [cell_delay [lindex $chain end]]
    lappend options [list [expr {$early - $shift}] [expr {$late - $shift}] remove]
  }
  if {[llength $chain] || [[[dict get $branch input] getNet] getNonDefaultRule] eq "NULL"} {
    foreach master $::clock_sizes {
      set shift [dict get $added $master]
      lappend options [list [expr {$early + $shift}] [expr {$late + $shift}] add $master]
    }
  }
  set best ""
  set best_score [list $miss [expr {abs(($early + $late) / 2 - $middle)}]]
  set undo [expr {[dict exists $::clock_history $name] ? [dict get $::clock_history $name] : {}}]
  foreach option $options {
    lassign $option new_early new_late
    if {[lrange $option 2 end] eq $undo || [lindex $option 2] eq $undo} continue
    set score [list [window_miss [list $new_early $new_late] $late_limit $early_limit] [expr {abs(($new_early + $new_late) / 2 - $middle)}]]
    if {[lindex $score 0] < [lindex $best_score 0] - 0.005
        || ([lindex $score 0] <= [lindex $best_score 0] + 0.005 && [lindex $score 1] < [lindex $best_score 1] - 0.01)} {
      set best $option
      set best_score $score
    }
  }
  return $best
}

# each branch's last edit is remembered in its inverse form, which the next pass never chooses, since
# a branch between two cells' steps otherwise gains and loses a cell in turn (trial of run 25)
set ::clock_history {}
proc apply_edit {name branch edit} {
  switch [lindex $edit 2] {
    resize {
      set inst [lindex $edit 3]
      dict set ::clock_history $name [list resize $inst [$inst getMaster]]
      $inst swapMaster [lindex $edit 4]
    }
    remove {
      dict set ::clock_history $name add
      remove_delay $branch
    }
    add {
      add_delay $branch [lindex $edit 3]
      dict set ::clock_history $name remove
    }
  }
}

# the median delay of each size among the branches' delay cells
proc typical_delays {branches} {
  set samples {}
  dict for {name branch} $branches {
    foreach inst [head_delays [dict get $branch inst] [dict get $branch input]] {
      dict lappend samples [[$inst getMaster] getName] [cell_delay $inst]
    }
  }
  set delays {}
  foreach master $::clock_sizes {
    set values [lsort -real [expr {[dict exists $samples [$master getName]] ? [dict get $samples [$master getName]] : {0.3}}]]
    dict set delays $master [lindex $values [expr {[llength $values] / 2}]]
  }
  return $delays
}

# every edit of a pass is chosen before any is made, since a rewired extracted net reads wrongly until
# the next estimate
proc balance_group {branches group late_limit early_limit file} {
  set typical [typical_delays $branches]
  set outside 0
  set edits {}
  dict for {name branch} $branches {
    if {[dict get $branch group] ne $group} continue
    if {[window_miss [branch_span [dict get $branch leaves]] $late_limit $early_limit] > 0} { incr outside }
    set edit [balance_branch $name $branch $late_limit $early_limit $typical]
    if {$edit ne ""} { lappend edits $name $edit }
  }
  set out [open $file a]
  foreach {name edit} $edits {
    set what [lindex $edit 2]
    if {$what eq "resize"} { set what "resize [[lindex $edit 3] getName] to [[lindex $edit 4] getName]" }
    if {$what eq "add"} { set what "add [[lindex $edit 3] getName]" }
    set line [format "edit    %s %s, expected %.3f to %.3f ns" $name $what [lindex $edit 0] [lindex $edit 1]]
    utl::report "clock balance $line"
    puts $out $line
    apply_edit $name [dict get $branches $name] $edit
  }
  close $out
  utl::report "clock balance: $group, $outside branches outside, [expr {[llength $edits] / 2}] changes"
  return [expr {[llength $edits] / 2}]
}

# core_clk alone, with the constraints' derates and input drivers; test_mode held high opens the
# control gate as in shift mode, where its registers take the same edge as in func mode. ctl_clk, a
# generated clock, is left out, because the timer crashed in Genclks::copyGenClkSrcPaths when the
# netlist was edited with the divided clock of run 25 loaded; its arrivals are reported from a new timer
# after the edits (load_mode func)
proc clock_constraints {} {
  create_clock -name core_clk -period 13.333 [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  source constraints/fcip_common.sdc
  sta::set_analysis_type_cmd on_chip_variation
  sta::worst_slack_cmd max
}

# Each group's window ends at the insertion target and spans the skew target back from the group's
# latest branch that has no delay cell the balance may take out, or from the target where no such branch
# lies later; it keeps at least 0.2 ns. The third figure is that latest branch. Until run 38 the window
# ended at such a branch: core_clk_tap_2sw, at 3.495 ns behind a delay cell on a trunk net, let every
# other branch lie up to 3.475 ns, and a record gate's branch ended at 3.504 ns at sign-off.
proc group_window {branches group late_target skew_target} {
  set late $late_target
  dict for {name branch} $branches {
    if {[dict get $branch group] ne $group || [llength [editable_delays [dict get $branch inst] [dict get $branch input]]]} continue
    set late [expr {max($late, [lindex [branch_span [dict get $branch leaves]] 1])}]
  }
  list [expr {min($late - $skew_target, $late_target - 0.2)}] $late_target $late
}
