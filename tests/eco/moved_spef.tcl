# The ECO stage's rewrite of an extraction (moved_spef in flow/eco_clock.tcl) on small extractions
# written here: a moved clock pin renamed in its net with a name map entry for the new cell, a net
# left out for its estimate, and the inputs that must stop the stage, a moved pin whose net or old cell
# the extraction does not name and an extraction without a name map.
# Run from the repository: openroad -exit -no_splash tests/eco/moved_spef.tcl
source flow/eco_clock.tcl
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] moved_spef_[pid]]
file mkdir $work
set failures 0
proc case {name ok} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $name]
  if {!$ok} { incr ::failures }
}
proc write_file {name text} {
  set out [open $name w]
  puts -nonewline $out $text
  close $out
}
proc read_file {name} {
  set in [open $name]
  set text [read $in]
  close $in
  return $text
}

# two nets: clk_a from the driver d to the tap pin t/A, which an added cell c\[0\] now takes, and n2
set header "*SPEF \"ieee 1481-1999\"\n*DIVIDER /\n*DELIMITER :\n\n"
set map "*NAME_MAP\n*1 clk_a\n*2 d\n*3 t\n*4 n2\n*5 e\n\n"
set nets "*D_NET *1 0.01\n*CONN\n*I *2:X O\n*I *3:A I\n*CAP\n1 *3:A 0.005\n2 *3:AB 0.001\n*RES\n1 *2:X *3:A 10.0\n*END\n\n"
append nets "*D_NET *4 0.02\n*CONN\n*I *5:X O\n*CAP\n1 *5:X 0.02\n*END\n"
write_file $work/good.spef $header$map$nets
write_file $work/nomap.spef $header$nets

set ::clock_pin_map [dict create t/A [list {c[0]/A} clk_a]]
set status [catch {moved_spef $work/good.spef $work/out.spef [dict create n2 1]} skipped]
case "a good extraction is written again" [expr {!$status && $skipped == 1}]
set text [expr {$status ? "" : [read_file $work/out.spef]}]
case "the new cell joins the name map, escaped" [string match {*\*6 c\\\[0\\\]*} $text]
case "the moved pin is renamed in its net" [expr {[string match "*\n*I *6:A I\n*" $text] && [string match "*\n1 *2:X *6:A 10.0\n*" $text]}]
case "a pin whose name begins like the moved one stays" [string match "*\n2 *3:AB 0.001\n*" $text]
case "no token of the old pin is left" [expr {![string match "*\\*3:A *" $text]}]
case "the skipped net is left out" [expr {![string match "*D_NET \\*4 *" $text]}]

set ::clock_pin_map [dict create t/A [list {c[0]/A} clk_b]]
set status [catch {moved_spef $work/good.spef $work/bad1.spef {}} message]
case "a moved pin on a net that the extraction does not name stops it" [expr {$status && $message eq "FLW-0956"}]

set ::clock_pin_map [dict create s/A [list {c[0]/A} clk_a]]
set status [catch {moved_spef $work/good.spef $work/bad3.spef {}} message]
case "a moved pin whose old cell the extraction does not name stops it" [expr {$status && $message eq "FLW-0956"}]

set ::clock_pin_map [dict create t/A [list {c[0]/A} clk_a]]
set status [catch {moved_spef $work/nomap.spef $work/bad2.spef {}} message]
case "an extraction without a name map stops it" [expr {$status && $message eq "FLW-0957"}]

# pins moved twice: an added cell later removed leaves no moved pin, and a pin moved on a net made in
# the session is not kept
set ::clock_pin_map {}
set ::new_nets {}
move_clock_pin t/A {c[0]/A} clk_a
move_clock_pin {c[0]/A} t/A clk_a
case "a pin moved back to its place leaves no entry" [expr {[dict size $::clock_pin_map] == 0}]
dict set ::new_nets made_here 1
move_clock_pin t/A {c[1]/A} made_here
case "a pin on a net made in the session is not kept" [expr {[dict size $::clock_pin_map] == 0}]
move_clock_pin t/A {c[0]/A} {clk\[a\]}
move_clock_pin {c[0]/A} u/CLK {clk\[a\]}
case "a pin moved on to a third cell keeps its extracted net" [expr {$::clock_pin_map eq [dict create t/A [list u/CLK {clk[a]}]]}]

file delete -force $work
puts "moved_spef: $failures failures"
exit [expr {$failures ? 1 : 0}]
