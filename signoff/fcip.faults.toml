# faults of the project's own checks, each of which must turn a passing check into a failing one

# fc lane timing: a lane 0 capture flop moved across the die in the routed database; the copies hold
# none of the sign-off's extracted parasitics, so both layouts are measured on estimated ones
[[fault]]
name = "moved_capture_flop"
build = "openroad -threads 2 -no_splash -exit tests/faults/moved_capture_flop.tcl"
command = "openroad -threads 2 -no_splash -exit tests/faults/estimated_parasitics.tcl && make lanes LANES_PARASITICS=build/lanes/estimated"
says = "FAIL  rx lane 0 capture spread"
needs = ["build/flow/results/sky130hd/fcip/base/6_final.odb"]

# the clock check's own bad-input test stands in for a planted layout fault, since the check needs the
# sign-off's parasitics of a routed layout, and a skipped lane is planted in the check
[[fault]]
name = "skipped_capture_lane"
patch = "tests/faults/skipped_capture_lane.patch"
command = "sh tests/checks/bad_inputs.sh"
says = "not ok: no_capture"
needs = ["build/flow/results/sky130hd/fcip/base/3_place.odb", "build/checks_dev/cts.odb", "build/checks_dev/cts_estimated.spef"]
release = true

# clock check in shift mode: the control registers clocked late behind the ctl_clk gate in the routed
# database, timed on the flow's extraction, which leaves the new stages without wire parasitics; the
# sign-off's extraction under build/signoff was missing from the command's copies of the project
# although needs named it (runs 31a and 32b), and the flow's is in the copy (record of run 32)
[[fault]]
name = "late_control_clock"
build = "openroad -threads 2 -no_splash -exit tests/faults/late_control_clock.tcl"
command = "env MODE=shift DATABASE=build/flow/results/sky130hd/fcip/base/6_final.odb SPEF=build/flow/results/sky130hd/fcip/base/6_final.spef openroad -threads 2 -no_splash -exit scripts/check_clocks.tcl"
says = "check_clocks: FAIL core_clk insertion in shift mode"
needs = ["build/flow/results/sky130hd/fcip/base/6_final.odb", "build/flow/results/sky130hd/fcip/base/6_final.spef"]

# floorplan: a reorder bank turned over in the placed database
[[fault]]
name = "turned_macro"
build = "openroad -threads 2 -no_splash -exit tests/faults/turned_macro.tcl"
command = "env DATABASE=build/flow/results/sky130hd/fcip/base/3_place.odb openroad -threads 2 -no_splash -exit scripts/check_floorplan.tcl"
says = "REO0 is MX, not R0"
needs = ["build/flow/results/sky130hd/fcip/base/3_place.odb"]

# floorplan: one spare cluster taken out of the placed database
[[fault]]
name = "missing_spare_cluster"
build = "openroad -threads 2 -no_splash -exit tests/faults/missing_spare_cluster.tcl"
command = "env DATABASE=build/flow/results/sky130hd/fcip/base/3_place.odb openroad -threads 2 -no_splash -exit scripts/check_floorplan.tcl"
says = "156 spare clusters, not 157"
needs = ["build/flow/results/sky130hd/fcip/base/3_place.odb"]

# scan shift: the scan enable of a flop in the middle of chain 3 tied low in the signed-off netlist,
# which make signoff writes only after the sign-off run, so a copy without it writes it first
[[fault]]
name = "scan_enable_tied"
build = "test -f build/fcip_final.v || env DATABASE=build/flow/results/sky130hd/fcip/base/6_final.odb NETLIST=build/fcip_final.v openroad -no_splash -exit scripts/write_netlist.tcl; python3 -B tests/scan/break_chain.py build/fcip_final.v build/fcip_final.v 3 SCE \"1'b0\""
command = "test -f build/fcip_final.v || env DATABASE=build/flow/results/sky130hd/fcip/base/6_final.odb NETLIST=build/fcip_final.v openroad -no_splash -exit scripts/write_netlist.tcl; sh tests/scan/run.sh build/fcip_final.v"
says = "SCAN FAIL"
needs = ["build/fcip_final.v", "build/flow/results/sky130hd/fcip/base/6_final.odb"]

# four-state reset: the flop behind axi_bvalid without its reset in the signed-off netlist
[[fault]]
name = "axi_bvalid_unreset"
build = "test -f build/fcip_final.v || env DATABASE=build/flow/results/sky130hd/fcip/base/6_final.odb NETLIST=build/fcip_final.v openroad -no_splash -exit scripts/write_netlist.tcl; python3 -B tests/reset_x/tie_reset.py build/fcip_final.v build/fcip_final.v axi_bvalid"
command = "test -f build/fcip_final.v || env DATABASE=build/flow/results/sky130hd/fcip/base/6_final.odb NETLIST=build/fcip_final.v openroad -no_splash -exit scripts/write_netlist.tcl; sh tests/reset_x/run.sh build/fcip_final.v"
says = "RESET_X FAIL"
needs = ["build/fcip_final.v", "build/flow/results/sky130hd/fcip/base/6_final.odb"]

# in-order latency: one more register stage ahead of the egress buffer
[[fault]]
name = "late_egress_write"
patch = "tests/faults/late_egress_write.patch"
command = "sh tests/latency/run.sh"
says = "stored at edge 7"
