Spare cells and ECO route: trials
=================================

Run 34 is a set of trials on run 33's build (release 1.4, commit 5b502a7) of the spare cells and of the ECO route that keeps every unchanged wire, from the working versions of ``flow/spares.tcl``, ``flow/eco.tcl`` and the checks that commit b21817b carries. They ran in scratch folders at 2 to 4 threads. None of them was a flow run, so none is signed off; the flow with both changes is run 35.

Spares on run 33's placement
----------------------------

``flow/spares.tcl`` was run on run 33's global placement (``3_3_place_gp.odb``), followed by detailed placement with the tie cells' padding. The first version put 143 clusters on a grid that left no room for legalization. It was changed to space the columns for 160 um, 10 um inside the reach, which gives 157 clusters.

================================== ===================== =====================
item                               first grid            final grid
================================== ===================== =====================
clusters                           143                   157
cells with their tie cells         2,860                 3,140
area                               23,080.9 um2          25,340.6 um2
farthest register from a cluster   166.9 um              156.0 um
placement violations               0                     0
================================== ===================== =====================

Two faults of the first version showed on the placed database. ``scripts/check_flow.tcl`` reported the 286 clock pins of the spare flops as unclocked register pins in both modes, which the check now passes over where the pin is on its cluster's tie net. ``global_connect`` passed over the 2,826 cells marked dont_touch, which left 11,304 supply pins open, so the script now connects the supplies before it marks the cells. With both fixed, ``scripts/check_flow.tcl`` passed, and ``scripts/check_floorplan.tcl`` passed every spare item and failed only the side-pin item, because that database precedes the side-pin drivers. With one cluster taken out (the fault ``missing_spare_cluster``) the check failed with "156 spare clusters, not 157". The netlist of the placed database passed the scan shift simulation (SCAN PASS, 314 spare flops on their tie nets, every chain at its length) and the four-state reset simulation (RESET_X PASS).

Spares in the sign-off's netlist checks
---------------------------------------

The 143 clusters of the first grid were added to run 33's final database and legalized around its locked cells, without routes. ``signoff run --only structure,equiv,rtl,constrained,gatesim,electrical`` on that database passed all six groups: structure 7 of 7 items, equiv 6 of 6, electrical 19 of 19, gatesim 24 of 24, constrained 19 of 19, and rtl. The unclocked spare flops raised no item in the constrained group. No layout group ran on it.

Reach
-----

The reach of the floorplan document (section Spare cells) rests on two measurements. In OpenSTA with the ss library and 0.3 ns of input slew, ``nand2_1`` took 0.22, 0.34, 0.45, 0.57, 0.69, 0.92 and 1.15 ns at loads of 5, 15, 25, 35, 45, 65 and 85 fF, and ``buf_4`` 0.34 to 0.54 ns over the same loads. On run 33's sign-off extraction in func mode at ss, 53 of the 6,811 data and enable pins of the core_clk and ctl_clk registers had less than 1.0 ns of setup slack, 13 less than 0.5 ns and 328 less than 2.0 ns.

ECO route on run 33's ECO input
-------------------------------

The route step was run on the database that run 33's slow and fast sessions wrote (``fast.odb``; the slow session changed 55 cells and the fast one none), once keeping every wire that the sessions had not taken, then checked at ss and ff in both modes on its own extraction.

================================== ============================== ==================================
item                               incremental route (run 34)     full route (run 33)
================================== ============================== ==================================
nets routed                        176                            48,651
kept nets that the router moved    81 of 49,404                   none kept
detailed route                     0 violations after 5           0 violations, two antenna rounds
                                   iterations, no antenna round
route step                         371 s at 4 threads, with the   28 min at 7 threads
                                   extraction
nets whose wires differ from the   257 (176 and 81)               27,922 (the frozen group's
flow's route                                                      ``nets_rerouted``)
setup and hold, func, ss           +0.138 ns, +0.085 ns (own      +0.121 ns, +0.019 ns (sign-off)
                                   extraction)
setup and hold, func, ff           +0.951 ns, +0.026 ns           met
hold, shift, ss and ff             +0.208 ns, +0.018 ns           met
================================== ============================== ==================================

The violations of the incremental route went 1,057, 175, 121, 8 and 0, where the new cells' pins met kept wires. The 81 kept nets that the router moved are listed in its ``route_compare.rpt``. The two columns are not timed on the same extraction: the incremental route was timed on the flow's extraction rules, the full route at sign-off. The frozen group, with run 33's routed database before its ECO stage as the start and ports, logic, pins and outline kept, passed 4 of 4 items on run 33's final layout (cells added 30, removed 2, resized 25, moved 7).

Not checked
-----------

The incremental route was not extracted or judged by the sign-off command, and no DRC or LVS ran on it. The spares were not routed in these trials.
