# clock branches, each tap's leaves, each clock gate's registers and each macro clock pin, are measured at the slow corner on estimated parasitics and delayed by a chain of clock
# buffers at their driver's clock input until their middle meets the latest middle of them all
set block [ord::get_db_block]
set ::delay_sizes [lmap size {16 8 4 2} {[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size}]
set ::delay_master [lindex $::delay_sizes 0]
set balance_tolerance 0.08

# leaves of a branch: register and macro clock pins below the driver, through buffers and gates
proc branch_leaves {driver} {
  set leaves {}
  set nets {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[regexp {clkbuf|clkinv|sdlclkp} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

proc branch_middle {leaves} {
  set arrivals [lmap name $leaves {get_property [sta::find_pin $name] arrival_max_rise}]
  if {"" in $arrivals} { utl::error FLW 931 "clock balance: a leaf of [lindex $leaves 0] has no clock arrival" }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]]
}

proc add_delay {branch} {
  set block [ord::get_db_block]
  set input [dict get $branch input]
  set driver [$input getInst]
  set net [$input getNet]
  set name [$driver getName]_delay_[llength [dict get $branch delays]]
  set name [string map {"\\[" _ "\\]" _ . _ / _} $name]
  set inst [odb::dbInst_create $block $::delay_master $name]
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set touch [list [$driver isDoNotTouch] [$net isDoNotTouch]]
  $driver setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $input connect $output
  $driver setDoNotTouch [lindex $touch 0]
  $net setDoNotTouch [lindex $touch 1]
  dict lappend branch delays $inst
  return $branch
}

proc remove_delay {branch} {
  set input [dict get $branch input]
  set driver [$input getInst]
  set inst [lindex [dict get $branch delays] end]
  set net [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set touch [list [$driver isDoNotTouch] [$net isDoNotTouch]]
  $driver setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input connect $net
  $driver setDoNotTouch [lindex $touch 0]
  $net setDoNotTouch [lindex $touch 1]
  dict set branch delays [lrange [dict get $branch delays] 0 end-1]
  return $branch
}

# branches: core_clk's taps, macro feeds and gates, the control gates among them, balanced to the
# latest of them
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set control 0
  if {[regexp {^core_clk_(tap_[0-9][ns][we](_1)?|macro_[0-9][ns])$} $name]} {
    set input [$inst findITerm A]
  } elseif {[string match *sdlclkp* $master] && [regexp {^core_clk_(gates_|spanning_|control_feed)} [[[$inst findITerm CLK] getNet] getName]]} {
    set input [$inst findITerm CLK]
    set control [string match core_clk_control_feed* [[$input getNet] getName]]
  } else {
    continue
  }
  set leaves [branch_leaves $inst]
  if {![llength $leaves]} continue
  dict set branches $name [dict create input $input leaves $leaves delays {} control $control]
}

# the control registers are measured through their gate held open, as in shift mode
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement

# the target is the middle of the latest branch, kept as found, since delay cells on a shared net slow
# the latest branch too and a target taken again can run away (run 13); the control gates' branches
# set no target, because the estimate reads their 3 mm feed 0.34 ns slower than the extraction does
# (2.047 ns at the feed's output, against 1.709 ns on run 27's extraction), and would delay every
# other branch by as much
set target 0
foreach name [dict keys $branches] {
  if {[dict get $branches $name control]} continue
  set target [expr {max($target, [lindex [branch_middle [dict get $branches $name leaves]] 2])}]
}

# a branch well short of the target gets clkbuf_16 cells at its input, and one just short of it one
# buffer a size smaller, or a first clkbuf_16 when more than 0.15 ns short, while a branch past it
# gets one a size larger or one buffer fewer, so that the sizes fill the steps between whole buffers
proc resize_delay {branch step} {
  foreach inst [lreverse [dict get $branch delays]] {
    set size [lsearch $::delay_sizes [$inst getMaster]]
    set size [expr {$size + $step}]
    if {$size >= 0 && $size < [llength $::delay_sizes]} {
      $inst swapMaster [lindex $::delay_sizes $size]
      return 1
    }
  }
  return 0
}

# a whole clkbuf_16 is removed only where that brings the branch nearer its target, since a branch
# whose need lies between two whole cells otherwise gains and loses one in turn
proc delay_of {inst} {
  set input [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]
  set output [get_property [sta::find_pin [$inst getName]/X] arrival_max_rise]
  return [expr {$output - $input}]
}

# every middle is taken before any change in a round, because a branch measured after a neighbour's
# delay cells joined its net, before the next estimate, reads early and chases its own target
for {set round 1} {$round <= 20} {incr round} {
  set middles [dict map {name branch} $branches {lindex [branch_middle [dict get $branch leaves]] 2}]
  set changed 0
  foreach name [lsort [dict keys $branches]] {
    set branch [dict get $branches $name]
    set middle [dict get $middles $name]
    set need [expr {$target - $middle}]
    if {$need > 0.3} {
      for {set count 0} {$count < max(1, int($need / 0.35))} {incr count} {
        set branch [add_delay $branch]
      }
      set changed 1
    } elseif {$need > $balance_tolerance} {
      if {[resize_delay $branch 1]} {
        set changed 1
      } elseif {$need > 0.15} {
        set branch [add_delay $branch]
        set changed 1
      }
    } elseif {$need < -$balance_tolerance && [llength [dict get $branch delays]]} {
      if {[resize_delay $branch -1]} {
        set changed 1
      } elseif {[delay_of [lindex [dict get $branch delays] end]] < -2 * $need} {
        set branch [remove_delay $branch]
        set changed 1
      }
    }
    dict set branches $name $branch
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# the result, branch by branch
set early_all 1e9
set late_all 0
set added 0
foreach name [lsort [dict keys $branches]] {
  lassign [branch_middle [dict get $branches $name leaves]] early late middle
  set delays [llength [dict get $branches $name delays]]
  incr added $delays
  utl::report [format "clock balance: %-40s %4d leaves  %.3f to %.3f ns  %d delay cells" $name \
    [llength [dict get $branches $name leaves]] $early $late $delays]
  set early_all [expr {min($early_all, $early)}]
  set late_all [expr {max($late_all, $late)}]
}
utl::report [format "clock balance: target %.3f ns, core_clk leaves %.3f to %.3f ns, %d delay cells, %d rounds" \
  $target $early_all $late_all $added $round]
unset_case_analysis [get_ports test_mode]
detailed_placement
