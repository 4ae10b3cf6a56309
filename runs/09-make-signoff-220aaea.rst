make signoff from a clean checkout at commit 220aaea
===================================================

Run 09 cloned commit 220aaea, whose RTL, constraints and flow are those of run 08 (commit 904748c), into an empty folder and ran ``make signoff`` there with the flow on 7 threads (``FLOW_CORES=7``). It rebuilt the design from synthesis to GDS in 3,064 s, ran the sign-off command whole in 1,644 s, and then the project's own checks, 4,894 s in all.

The results equal those of run 08 to the last digit: the same placement hash after global placement, setup slack -0.069 ns, hold slack -0.783 ns, 44,375 synthesized cells, 3.39 m of wire, DRC, LVS, equivalence, the RTL comparison, crossings and IR drop passing, and structure, slack, clocks and electrical failing on the items that ``signoff/pending`` lists for run 08. In the clone, which has no locked limits beside it, the lock check was not applicable, and the record check stopped because commit 220aaea had no ``runs/signoff.csv`` yet (it was recorded by run 08 afterwards).

The own checks gave the same figures as in run 08: core_clk insertion 7.28 ns and skew 3.34 ns (both failing), lane insertion, receive capture spread and utilization passing, all eleven scan chains shifting, the four-state reset simulation of the routed netlist passing, and the in-order latency test passing.
