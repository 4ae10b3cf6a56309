# Hold from core_clk to ctl_clk is left out of the flow's own repairs, which run with both corners
# loaded. There the generated ctl_clk takes the slow corner's clock latency up to its gate at the fast
# corner too (the sign-off command's help, topic closing, section Every kit), so its capture edge reads
# about 1 ns late at ff and the flow pads paths that meet hold. Run 30's repair after global routing
# reported 189 hold endpoints (u_regs/axi_rdata[1] -0.775 ns) where the ECO stage's one-corner session
# at ff read -0.013 ns before its repair; the flow's sessions put 524 hold cells on the core_clk to ctl_clk
# cones (scripts/crossing_hold.tcl). The ECO stage times each corner in a session of its own under the
# sign-off constraints, and repairs this hold there. The sign-off constraints carry no such exception.
if {[llength [get_clocks -quiet ctl_clk]]} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
}
