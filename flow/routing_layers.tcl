# lower layers held back more, for pin access under the rails and the dense met1 of the cells
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35

# met4 is held back by nothing: with 0.15 the first global route of run 30's tree database (before
# the stage's repairs) ended with 194 tracks of overflow, and riser 2n's wide-rule wire, which finds no
# room among the reorder nets in its macro channel, ran 740 um east to the next channel and back (0.95 ns,
# against 0.24 ns for riser 0n); the incremental routes after the repairs kept that detour. With 0 the
# same route ended with no overflow and every riser straight (global route trials on run 30's databases,
# record of run 31). met4 carries 7% of the demand.
set_global_routing_layer_adjustment met4 0

# met3 is held back by nothing too: with 0.15 the west trunk's half and branch nets (0.6 um wide-rule
# wires) found no room in the trunk row beside the control feed's stem and dipped 180 to 250 um south
# (run 31a: 0.220 and 0.241 pF against 0.122 and 0.114 pF east), so the west taps ended 0.2 ns after
# the east ones and tap 2sw at 3.549 ns; with 0 the first global route of run 31a's tree database kept
# both in the trunk row, with no overflow and 4% less wire (4.04 against 4.20 m), but the stage's
# routes after its repairs still sent the half net 220 um south (run 32a), until the control repeater
# moved off the row (flow/clock_trunk.tcl; record of run 32)
set_global_routing_layer_adjustment met3 0
