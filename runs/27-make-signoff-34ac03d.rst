Make signoff with the clock balance on extraction
=================================================

Run 27 is ``make signoff`` from a clean checkout (8 threads, ``SIGNOFF_ARGS=--record``): the flow of run 24, whose stages had not changed, then the ECO stage with the clock balance of runs 25 and 26, the finish, the extraction, the views, the whole sign-off command and the project's checks. It took 128 minutes: the flow 53, the ECO stage 27, the views 10 and the sign-off command 26, the flow and the ECO stage slower than in run 24 because run 26's trial ran beside it on the same machine.

The clone was made at commit afbd65a, whose slow session repaired setup with a margin of 0.3 ns. While the flow ran, run 26's start of afbd65a showed that margin to leave less setup than 0.2 ns, and the clone was moved forward to aebfadd, which changes only ``flow/eco.tcl``, before the ECO stage began. Once run 26 had built its views, the clone was moved forward to 34ac03d, which commits those views and empties ``signoff/pending``, before the sign-off command began. No flow stage reads those files. The flow's databases before the ECO stage were byte for byte those of run 24, the ECO stage printed the same lines as run 26's trial of aebfadd, its final database was byte for byte that trial's, and ``make views`` built views byte for byte equal to the committed ones.

ECO stage
---------

=========== =========================================================================================================
session     result
=========== =========================================================================================================
balance     core_clk branches 2.950 to 3.682 ns before, window 3.113 to 3.463 ns, 57 edits in two passes (32 cells
            added, 20 removed, 5 resized), 3.139 to 3.463 ns after on the session's estimate; one ctl_clk leaf
            outside its window
slow, func  setup -0.408 ns before; repair with a margin of 0.2 ns, then two launch registers sized up and three
            capture registers given one ``clkbuf_1`` each (arrivals 3.478 to 3.486 ns); +0.229 ns after on the
            session's parasitics; 85 cells changed
slow, shift no miss (hold +0.204 ns)
fast, func  hold -0.012 ns before, +0.028 ns after; 2 cells changed
fast, shift no miss (hold +0.019 ns); the incremental global route left 239 overflow
route       49,290 signal nets routed again, 659 clock nets kept and fixed, the 19 trunk nets kept through
            ``keep_trunk``: 29,899 violations after the first iteration, 0 at the end; antenna rounds of 33 and
            1 nets, each routed to 0, after which 4 and 1 kept clock wires were put back; no net over its ratio
=========== =========================================================================================================

Sign-off
--------

The command passed every group that applies::

    SIGNOFF PASS fcip: 30 passed; not applicable: lock, frozen, levels, record

The views that ``make views`` built in the run were equal to those committed from run 26, so the rebuilt group passed. The lock group had no lock to compare in the clone. Every project check in ``make signoff`` passed: the clock check (no failure, core_clk insertion and skew included), the lane report, the scan shift test, the four-state reset simulation and the latency test, and ``make signoff`` exited 0 with its 14 steps passed.

=================================== ============================== ==============================
item                                run 24                         run 27
=================================== ============================== ==============================
setup, func, ss_100C_1v60           +0.117 ns                      +0.122 ns
hold, worst of both modes           +0.019 ns (shift, ff)          +0.019 ns (shift, ff)
slew and capacitance                met                            met
clock-pin slew at tt (150 ps)       133.7 ps                       134.8 ps
antenna, DRC, LVS                   passed                         passed
core_clk insertion, skew            3.711 ns, 0.766 ns             3.484 ns, 0.487 ns
ctl_clk offset from core_clk        not reported (1.875 ns)        1.965 ns
core_clk, shift mode                not reported                   3.812 ns, 0.815 ns
lane insertion                      1.117, 1.195, 1.093 ns         1.114, 1.193, 1.086 ns
receive capture spread              0.105, 0.161 ns                0.102, 0.160 ns
hold cells, core_clk to ctl_clk     362 (3,804 um2)                362 (3,804 um2)
power, func, tt                     101.67 mW                      101.97 mW
static IR drop                      0.87%                          0.87%
placed cells                        52,123                         52,122
utilization                         46.83%                         46.84%
verdict                             SIGNOFF PASS                   SIGNOFF PASS
=================================== ============================== ==============================

The core_clk insertion is set by ``u_reorder/op_head_target[21]``, one of the three capture registers that took a later clock, at 3.484 ns, 0.021 ns over the latest branch that the balance left (3.463 ns); the clock check found every loaded net annotated. The earliest sink is a register of the transmit lane's buffer at 2.997 ns. The run 24 offset in brackets is the clock check's figure on run 24's database, measured in this session. The hold cells are those that ``scripts/crossing_hold.tcl`` counts in the fan-in of ctl_clk registers that core_clk registers feed.

Release run
-----------

After the run, ``signoff run signoff/fcip.toml --release --out build/signoff/release`` ran on the same build, with the figures that the run had recorded in ``runs/signoff.csv``, and took 37 minutes beside the landing checks::

    SIGNOFF PASS fcip: 31 passed; not applicable: lock, frozen, levels

Flow and sign-off timing
------------------------

The flow's figures come from ``scripts/flow_timing.tcl`` on the final database with the flow's own extraction (``6_final.spef``), one corner and mode a session; the sign-off's from the command's timing tables.

====== ============== ============ ============ ============ ============
mode   corner         flow setup   sign-off     flow hold    sign-off
                      (ns)         setup (ns)   (ns)         hold (ns)
====== ============== ============ ============ ============ ============
func   ss_100C_1v60   0.264        0.122        0.302        0.307
func   tt_025C_1v80   0.815        0.812        0.154        0.155
func   ff_n40C_1v95   1.010        1.013        0.049        0.061
shift  ss_100C_1v60   7.111        6.996        0.210        0.206
shift  tt_025C_1v80   10.234       10.256       0.065        0.065
shift  ff_n40C_1v95   11.368       11.457       0.019        0.019
====== ============== ============ ============ ============ ============

They agree within 0.09 ns but for setup at ss, where the flow reads 0.14 ns more in func mode and 0.12 ns more in shift mode on its own extraction rules, as in run 24.

Not checked
-----------

The plan's 3.3 ns before the final route is not reached: taps 3ne and 2sw keep their one delay cell on a riser net. The trunk's wires are not drawn by the flow. The control registers' core_clk insertion in shift mode is reported, not judged. A fresh clean run of the landed commit, without the moves of the checkout, was not made.
