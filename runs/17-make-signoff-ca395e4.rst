Make signoff with the repairs of run 16
=======================================

Run 17 is ``make signoff`` from a clean checkout of commit ca395e4 (8 threads, ``SIGNOFF_ARGS=--record``): the flow of run 15 with the two changes that run 16 chose, the repair after the antenna diodes on global-route parasitics and a setup repair after the clock tree at ss under the func constraints as sign-off reads them. Up to the clock tree every figure repeated run 15's.

Flow
----

================================ =================================================================
stage                            result
================================ =================================================================
setup repair after the tree      func at ss on placement parasitics: -0.789 to +0.169 ns, 8 cells resized, 2 buffers added, 1 removed
global route                     1,255 repeaters on 1,108 nets longer than 500 um; no overflow
antenna repair                   909 diodes in the flow's own pass and 1,247 in the project's
repair after the diodes          global-route parasitics: 28 slew and 22 capacitance misses, 16 cells resized, 20 buffers; 42 diodes on the 4 nets that then needed them
detailed route                   0 violations in 20.7 minutes
flow                             44 minutes
================================ =================================================================

Sign-off
--------

The command passed 27 groups and ended in SIGNOFF FAIL::

    SIGNOFF FAIL fcip (not signed off): 27 passed; failed: slack, rebuilt; open: electrical; not applicable: lock, frozen, levels, record

=================================== ============================== ==============================
item                                run 15                         run 17
=================================== ============================== ==============================
setup, func, ss_100C_1v60           -0.211 ns, 9 endpoints         -0.408 ns, 12 endpoints
hold, shift, tt_025C_1v80           +0.064 ns                      -0.064 ns, 5 endpoints (``axi_awaddr[4]``)
hold, shift, ff_n40C_1v95           +0.019 ns                      -0.016 ns, 3 endpoints
slew over 1.5 ns, ss                72 pins (worst 3.32 ns)        24 pins (worst 1.84 ns)
slew over 1.5 ns, tt                8 pins                         0
capacitance, ss and tt              6 and 1 pins (worst 422.6 fF)  1 and 0 pins (26.99 against 26.56 fF)
core_clk insertion, skew            3.580, 0.627 ns                3.682, 0.732 ns
lane capture spread                 0.105, 0.165 ns                0.104, 0.164 ns
=================================== ============================== ==============================

``rebuilt`` failed because the committed views are those of run 15.

The repair after the diodes removed the long-net misses: the worst slew fell from 3.32 to 1.84 ns and the 422.6 fF net is gone. The remaining 24 pins are on reorder nets, the worst the scan input of an operand register; the global-route estimate that the repair used did not show them, and why was not examined.

The setup repair after the tree did not carry: the worst path is again the reorder insert flag to the hole-waiting register, which read +0.44 ns on placement parasitics after that repair and -0.408 ns at sign-off; its data arrived 0.26 ns later than in run 15 and its capture clock 0.06 ns later. Placement parasitics misjudge this path by 0.85 ns, so a repair on them cannot close it; the ECO stage on the sign-off's extraction (run 18) is the fix.

The core_clk tree, unchanged up to the clock tree stage, read 0.1 ns more insertion and skew on this routed layout: the latest pin is ``clk0`` of reorder bank 1 low and the earliest ``clk0`` of the encapsulator's low bank. The routed clock nets differ from run 15's because the signal nets around them changed.
