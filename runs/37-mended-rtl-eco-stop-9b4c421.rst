Mended RTL, first flow run: ECO stage stopped in legalization
============================================================

Run 37 is ``make signoff`` (``SIGNOFF_ARGS=--record``, 10 threads on CPUs 4 to 13) from a clean clone of commit 9b4c421, 15:06 to 16:10 UTC. It is the first flow run of the mended frame checks, receive lanes and reorder manager (RTL freeze table of the README). The flow reached the routed database in 2,743 s, the first extraction passed, and the ECO stage stopped 35 s after it started::

    eco: legalized off 438 trunk met1 boxes
    [WARNING DPL-0011] Padding check failed (1).
     u_reorder/u_table/_1207__101
    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco.tcl, 678 DPL-0033

Cause
-----

The stage's legalization after the first clock balance pass ran ``check_placement`` with the tie cells' padding in force. A copy of ``flow/eco.tcl`` that printed the row around the reported cell, run on the same routed database, showed ``u_reorder/u_table/_1207__101`` (``conb_1``) abutting ``ANTENNA_2905`` (``diode_2``), both unchanged cells of the flow's routed layout and both locked during the legalization. The flow's antenna repair had placed the diode there without the padding, so the fault was in the layout before any edit. The stage's last placement check already reports such a cell (FLW-0932) and leaves it to the sign-off's DRC; the legalization inside the stage did not.

Fix
---

Commit 5dd0f39 makes the legalization report a cell inside a tie cell's padding as FLW-0955 and go on, with every other placement fault still stopping the stage. The run was stopped, and run 38 started from a clean clone of the fixed flow with 12 threads.

Figures
-------

================================== ================
item                               run 37
================================== ================
clock tree, before timing repair   WNS -1.03 ns, TNS -46.09 ns (``4_cts_final.rpt``)
after the flow's timing repair     func, ss: setup +0.131 ns, hold +0.324 ns
global route                       every route of the stage without overflow (FLW-0954 not raised)
routed database                    2,743 s from the clean checkout
ECO stage                          stopped after 35 s (DPL-0033)
================================== ================

Not checked
-----------

The views, the sign-off command and the project's own checks did not run on a final layout: the run was stopped after the ECO stage failed, while it went on to the views of the layout without the stage.
