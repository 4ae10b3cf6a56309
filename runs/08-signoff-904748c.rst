Second full pass at commit 904748c
==================================

Run 08 took commit 904748c from synthesis to GDS in the working tree (``make -C flow finish``, 8 threads) and ran ``signoff run signoff/fcip.toml --record`` on the result. Against run 07 it registers the encapsulator's settings and timestamp, leaves ``test_mode`` free in the flow so that repair buffers its net, buffers the scan ports, cuts trunk segments at 600 um and keeps slashes out of the tree's buffer names. The project's own checks ran on the same database and on the sign-off's slow-corner parasitics.

Flow
----

================================ =================================================================
stage                            result
================================ =================================================================
placement                        utilization 45.88%, core_clk WNS -0.56 ns (ideal clocks, slow corner, placement parasitics), fullest channel REO2-REO3 at 106 nets on 178 tracks
clock tree                       3,238 core_clk pins on 8 taps, 51 of them on the gate buffers
global route                     no overflow after 18 extra iterations; 4.25 m of wire
detailed route                   0 violations, 0 antenna violations
================================ =================================================================

The placed core_clk slack meets the -0.67 ns target of the placement stage.

Sign-off
--------

The command passed 25 of its groups, DRC, LVS, equivalence, the RTL comparison, crossings and IR drop among them, and failed structure, slack, clocks and electrical (SIGNOFF FAIL). Against run 07 the setup misses fell from 882 endpoints (-1.41 ns) to 2 (-0.07 ns), hold in func mode passed at every corner, and the crossings passed.

============ ======================================================================================
group        misses
============ ======================================================================================
structure    the written netlist ties each buffered scan port's net to the port bit too, so 11 port buffers read an undriven net and 11 port bits have two drivers (commit 0994c74 keeps each port on the net of its own name)
electrical   slew over 1.5 ns on 631 pins at ss_100C_1v60, the worst 2.49 ns on antenna diodes; capacitance over the limit on 41 pins, the worst 450 fF; SRAM ``dout1[15]`` of REO3 drives 28.24 fF against 27.56 fF at tt_025C_1v80
slack        setup at ss_100C_1v60 -0.07 ns on two paths from the reorder delivery pointer to ``csb1`` of REO3; removal at tt_025C_1v80 -0.006 ns on two reorder resets; hold in shift mode on the AXI4-Lite inputs, -0.78 ns at ss_100C_1v60 and 59 to 81 endpoints at each corner
clocks       TCP port registers' clock arrival up to 0.77 ns from their mean (limit 0.5 ns), 208 of 388; clock slew 766 ps at tt_025C_1v80 (limit 150 ps), 132 pins
============ ======================================================================================

The clock check of the project (``scripts/check_clocks.tcl``) on the sign-off's slow-corner parasitics gave core_clk insertion 7.28 ns and skew 3.34 ns (limits 3.5 and 0.6 ns), lane insertion 1.11, 1.23 and 1.10 ns, receive capture spread 0.10 and 0.14 ns, clock-pin slew at most 1.13 ns, and a routed utilization of 46.89%. The scan shift simulation of the routed netlist found all eleven chains at their traced lengths (642 or 643 flops for chains 0 to 7, 180, 180 and 60), and the four-state reset simulation of the routed netlist found all 18 checked outputs defined.

The clock tree is the cause of the remaining clock misses and of the shift-mode hold: the repeaters on the trunk's long segments made the trunk slower rather than faster, and the ctl_clk registers, which take core_clk through the test multiplexer in shift mode, sit after the divider and its own tree.

The run wrote its figures to ``runs/signoff.csv`` (``--record``): setup slack -0.069 ns, hold slack -0.783 ns, 44,375 synthesized cells, 0.437 mm2 of cells, 3.39 m of wire, 108 mW.
Excerpts of the sign-off log and of the project's own checks of this run are in ``runs/08-excerpts.txt``, copied from the logs.
