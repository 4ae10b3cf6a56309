First full pass at commit 7bb6c8f
=================================

Run 07 took the RTL of commit 273296a with the flow of commit 7bb6c8f (macro tops 0.5 um above the routing grid, placement density 0.30) from synthesis to GDS, and ran ``signoff run signoff/fcip.toml`` whole on the result. The clock trunk had segments of up to 1.6 mm. The figures below come from the flow logs and from the sign-off report of this run.

Flow
----

================================ =================================================================
stage                            result
================================ =================================================================
synthesis                        44,317 cells
placement                        utilization 45.86%, fullest channel REO1-REO2 at 105 nets on 178 tracks, core_clk WNS -1.21 ns with ideal clocks (slow corner, placement parasitics)
clock tree                       trunk of ``flow/clock_trunk.tcl``, 3,172 core_clk pins on 8 taps, 51 of them on the gate buffers
global route                     no overflow after 23 extra iterations; 4.38 m of wire
repair at global route           setup WNS -0.57 ns on ``fc_tx1_data`` and hold WNS -4.63 ns on ``axi_rdata``, both with both corners loaded
detailed route                   0 violations after the 7th iteration, 0 antenna violations after diode repair
fill and GDS                     streamed by the flow
================================ =================================================================

With one corner loaded, the global-route database met setup at the slow corner (``fc_tx1_data[3]`` +0.19 ns, core_clk +0.77 ns) and missed hold on two ``axi_rdata`` bits at the slow corner (-1.05 ns) and three at the fast corner (-0.53 ns). The flow's figures with both corners loaded are the artefact of a divided clock that gets the slow corner's latency up to its divider at the fast corner too.

A hold repair on the routed database, timed at the slow corner alone, inserted one buffer, but the incremental global route then failed with GRT-0116, and with ``-allow_congestion`` the detailed router stopped with DRT-1010 on non-orthogonal wires of untouched nets. The repair was left out of the flow.

Sign-off
--------

``signoff run`` passed lock, design, size, bench, equivalence of the synthesized and final netlists, coverage, gate simulation, grid, placement, antenna, mutants, parasitics, corners, macros, power, constraints, exceptions, routing, SDC and static IR drop. It failed these groups:

============ ======================================================================================
group        misses
============ ======================================================================================
structure    ``axi_bresp[0]`` and ``axi_rresp[0]`` constant, ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` unread; listed with their reasons from commit 46c7ab1
crossings    the top bit of each FIFO pointer, which synthesis merged with the binary count's and named after it, and the lane-ready flags; listed from commit 46c7ab1. The shift-mode entry for the resets matched nothing, because shift mode is not searched
electrical   ``test_mode`` net unbuffered under case analysis, 10.2 ns of slew at the slow corner; 37 pins over their capacitance limit; seven scan ports without a port buffer
slack        setup at ss_100C_1v60 -1.41 ns, 882 endpoints, 819 of them from ``cfg_timestamp_enable`` to the encapsulator's records, 29 from the timestamp, 13 from ``cfg_encap_enable`` (-0.83 ns) and 21 in the reorder manager's stage 1 (-0.46 ns); hold in func at every corner on ``axi_rdata`` (-1.21 ns at ss_100C_1v60, 2 to 22 endpoints); hold in shift mode on the AXI4-Lite inputs (-1.26 ns, 64 to 72 endpoints); removal on two hunter resets (-0.10 ns)
clocks       TCP port registers' clock arrival up to 0.91 ns from their mean (limit 0.5 ns); clock slew 845 ps at tt_025C_1v80 on the ctl_clk leaf that spans the west end gap (limit 150 ps)
rtl          92 of 5,547 registers of the final netlist differ from the RTL, all in the hunter's candidate lengths and frame length, where the final netlist's register names do not follow the RTL's array indices
============ ======================================================================================

The project's clock check on the sign-off parasitics (slow corner) gave core_clk insertion 7.09 ns and skew 3.39 ns against 3.5 ns and 0.6 ns, lane insertion 1.12, 1.20 and 0.99 ns, a receive capture spread of 0.12 and 0.14 ns, and a routed utilization of 46.93%. Its parasitics item failed on 379 tree buffers whose flat names hold a slash, which its parasitics reader did not match (commit 904748c renames the nets they are named after).

The first trunk level took 1.89 ns at the slow corner on one 1.5 mm segment, and the trunk reached the taps at 3.9 ns, so the trunk alone uses more than the whole insertion budget. Commit 46c7ab1 cuts trunk segments at 600 um.
