# Headcorn-FCIP

Headcorn-FCIP is the FCIP tunnel framing engine of one 2GFC port of a SAN extension router chip. It encapsulates Fibre Channel frames from the FC port into a byte stream for the TCP offload engine, and decapsulates the stream that the engine returns, reordered by sequence number and resynchronised on its headers, into frames for the FC port. It is one flat block, the top module `fcip`, in sky130hd at 75 MHz, with eight 512 x 32 SRAMs in one row across a 6:1 strip.

![placed layout](doc/fcip_placed.png)

The picture is the placed database of run 05 (commit 787ecad): the macro row in the middle, the reorder manager (blue) around the four reorder banks at the west end, the hunter and decapsulator (red) north of the reorder and egress banks, the transmit lanes (purple) at their north pins, the receive lanes (orange) over the ingress macros, the encapsulator (green) around the ingress macros at the east end, and the control registers (brown) at the west end.

**Status: not signed off.** The block has been taken through placement only. Clock trees, routing, GDS and the full sign-off run are the next stage of work, and the placed core_clk timing misses the 5% target (see below and `signoff/pending`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk period | 13.333 ns at ss_100C_1v60 with OCV | placed WNS -3.26 ns, TNS -75.5 ns (ideal clocks) | run 05, 787ecad |
| placed timing target of this stage | WNS no worse than -0.67 ns | not met, best -1.38 ns in run 04 | runs 04 and 05 |
| tx_frame_cycles | at most 272 | 272 | bench workload, sign-off command |
| rx_frame_cycles | at most 272 | 272 | bench workload, sign-off command |
| sustained decapsulation | set by the FC port, about 767 cycles a frame | 766 cycles a frame | bench workload |
| in-order latency to the egress buffer | 7 core_clk cycles | every byte at edge 6, all 64 offset cases | `tests/latency` |
| cells | 37,000 planned, 74,000 locked (size check 1.5x) | 43,261 synthesized, 8-entry table | run 05, 787ecad |
| utilization | 46% | 46.41% placed | run 05, 787ecad |
| channel load | 80% of tracks | four channels over, 241 nets on 179 tracks at worst | run 05, 787ecad |
| global route overflow | 0 | 0 in run 03, 1,037 in run 04 | runs 03 and 04 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 100% and 100%, 29 of 30 and 18 of 20 | sign-off command |
| FC receive window, FC transmit skew, TCP and AXI4-Lite budgets, skew and insertion, IR drop, DRC, LVS | per the limits | not measured yet | |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, vectors generated from the reference model, simulation models of the kit cells that the RTL instantiates |
| `model/` | reference model and vector generator, Murphi models of the reorder rules |
| `tests/` | lint, unit testbenches, the in-order latency test, the landing checks |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks: synthesis, floorplan, pins, power grid, scan, placement |
| `scripts/` | the flow and floorplan checks, timing reports, the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, constraints, verification, models, design review |
| `runs/` | run table and a record of each run that decided something |

## Tools

The project needs these tools as installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator 5, Python 3, and rumur for the Murphi models (outside CI). The PDK is sky130A with sky130_fd_sc_hd and the sky130 SRAM macros, read in place from `$PDK_ROOT`.

## Use

```
make ci          # the landing checks, as CI runs them (about 20 minutes)
make bench       # top-level testbench on the RTL
make unit        # unit testbenches
make latency     # in-order latency test
make check       # bench, coverage and mutants through the sign-off command
make model       # Murphi models of the reorder rules (rumur, outside CI)
make place       # synthesis, floorplan and placement in build/flow
make early       # sign-off's early checks on the placed database
```

`build/` holds every result and may be a link to a cache folder. Each flow stage reruns when the content of its inputs changes.

The test command is `make ci`. It runs the lint, the unit testbenches, the latency test and `signoff run signoff/fcip.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, the flow and floorplan checks and `signoff run --early` on the placed database, and it ends with a count of passed and failed steps.

## Open items

Items that are not met stand in `signoff/pending` with their figures. The landing checks run every item and report a listed miss as open rather than passed. The design is flat, so flat timing across a hierarchy does not apply.

The next work is the reorder manager's placement and stage 1: the unit spreads over all four reorder banks in both bands, which lengthens its table buses and overloads the channels between the banks. Clock trees, routing, GDS and the full sign-off run follow.
