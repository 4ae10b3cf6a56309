Timing constraints
==================

The block is timed in two modes, each with its own constraint file. Both read a common file for derates, drivers and loads, and a common file for the crossings between clock domains. All files are in ``constraints/`` and are read from the root of the repository.

============================== =========================================================================
file                           contents
============================== =========================================================================
``fcip_func.sdc``              functional mode: clocks, case analysis, port budgets
``fcip_shift.sdc``             scan shift mode: clocks at 20 MHz, case analysis, port budgets
``fcip_common.sdc``            derates, input drivers, output loads, slew limit
``fcip_crossings.sdc``         bounds on asynchronous resets, synchronisers and FIFO words
============================== =========================================================================

The flow reads ``fcip_func.sdc``. Port budgets are written with ``at_mean_arrival`` from the sign-off package, so they count from the mean clock arrival at the registers once the clock tree is built. The flow therefore reads the functional constraints again after the tree, before timing repair.

Clocks
------

=============== ============================ ============ ============ =====================================
clock           source                       func (ns)    shift (ns)   setup uncertainty, func / shift (ns)
=============== ============================ ============ ============ =====================================
core_clk        port ``core_clk``            13.333       50.0         0.400 / 1.500
ctl_clk         ctl_clk gate output          26.667       none         0.800 / none
fc_rxclk0       port ``fc_rxclk0``           18.823       50.0         0.565 / 1.500
fc_rxclk1       port ``fc_rxclk1``           18.823       50.0         0.565 / 1.500
fc_txclk        port ``fc_txclk``            18.823       50.0         0.565 / 1.500
fc_tx0_clk      port ``fc_tx0_clk``          18.823       50.0         0.565 / 1.500
fc_tx1_clk      port ``fc_tx1_clk``          18.823       50.0         0.565 / 1.500
=============== ============================ ============ ============ =====================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps for every clock. ``ctl_clk`` is a generated clock on the output pin of the ctl_clk gate (``u_clk_rst/u_ctl_clock_gate/u_gate/GCLK``), with the rising, falling and next rising edge at core_clk's edges 1, 2 and 5, because the gate passes one whole core_clk pulse in every other cycle. The definition stops core_clk at that pin. In shift mode test_mode holds the gate open, so the control registers are timed on core_clk and no ``ctl_clk`` is defined. ``fc_tx0_clk`` and ``fc_tx1_clk`` are generated on the output ports as fc_txclk inverted, so the transmit data are timed against the forwarded clock at its pin. There are no clock groups. Paths between asynchronous clocks are either bounded as crossings (below) or timed at their closest edges, where they show as failures.

Modes
-----

=========== =========== ========= ============================================
mode        test_mode   scan_en   resets
=========== =========== ========= ============================================
func        0           0         free
shift       1           1         held at 1
=========== =========== ========= ============================================

In shift mode the chip holds every reset input inactive, and the reset bypass in ``fcip_reset_sync`` holds every synchronised reset inactive too. The flow runs with ``scan_en`` free (the environment variable ``FCIP_FLOW`` is set in the flow settings), so that placement and hold repair also see the scan paths from each flop to the next one's scan input.

On-chip variation
-----------------

Cell and net delays carry derates of 0.95 early and 1.05 late. The SRAM has a typical view only, so its cell delays carry 0.90 early and 1.10 late. The slow corner is ss_100C_1v60 and the fast corner ff_n40C_1v95, both with the SRAM's typical view.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_2``. Every output carries 20 fF, and the AXI4-Lite outputs 40 fF.

=================================== ========== ================= ================== ======================
ports                               clock      input (ns)        output (ns)        counted from
=================================== ========== ================= ================== ======================
``tcp_*``                           core_clk   0.0 to 6.0        0.0 to 6.0         mean clock arrival
``ctl_phase``, ``scan_*[7:0]``      core_clk   0.0 to 6.0        0.0 to 6.0         mean clock arrival
``axi_*``                           ctl_clk    0.0 to 13.3       0.0 to 13.3        mean clock arrival
``fc_rxN_data``, ``fc_rxN_dlm``     fc_rxclkN  2.5 to 16.323                        lane clock at its pin
``fc_txN_data``, ``fc_txN_dlm``     fc_txN_clk                   -7.5 to 7.5        forwarded clock at its pin
``scan_*[8]``, ``[9]``, ``[10]``    lane clock 0.0 to 6.0        0.0 to 6.0         mean clock arrival
reset inputs                        see below  0.0 to 6.0                           mean clock arrival
=================================== ========== ================= ================== ======================

The table gives functional mode. In shift mode every port has 0 to 20 ns against the mean arrival of its domain's clock (core_clk for the TCP, AXI4-Lite and core scan ports, the lane clock for each lane's ports and scan chain, fc_txclk for the transmit data).

The forwarded clock rises 9.41 ns after the transmit data launch, so output delays of 7.5 ns for setup and -7.5 ns for hold leave the data-to-clock skew at the pins between 1.35 ns late and 1.86 ns early, once the 0.565 ns of uncertainty is taken off. Before the clock tree is built this window cannot be met, because the forwarded clock is ideal while the data carries its clock-to-output delay. Those outputs are judged after the tree.

Reset inputs ``core_rst_n``, ``axi_rst_n``, ``fc_rx0_rst_n`` and ``fc_rx1_rst_n`` are given their input delay against core_clk, and ``fc_tx_rst_n`` against fc_txclk, the clock of the synchroniser that first takes each of them. The input delay gives the path an arrival, so the bound below applies to it.

The design slew limit is the cells' own 1.5 ns. It also stands for the 0.04 ns limit of the SRAM address and mask pins, which no cell meets at the slow corner. The flow reads a copy of the SRAM Liberty without that limit, and the sign-off configuration lists those pins under ``[[timing.macro_pin]]``. Each side pin of an SRAM is driven by a ``sky130_fd_sc_hd__buf_8`` beside it (see the floorplan document), which keeps those pins' edges far sharper than the limit. A design limit of 0.75 ns was tried first and made placement add a quarter of the cell area in buffers.

Exceptions
----------

Every exception bounds a crossing between asynchronous domains. Each bound is 13.3 ns with ``-ignore_clock_latency``, and each comes with a false path for hold only. 13.3 ns is below the core_clk period, so the bits of a Gray pointer arrive at their synchroniser within one period of the faster clock. The bound counts from the input delay of a reset port, so 7.3 ns are left inside the block for a reset.

* Reset inputs to their synchronisers, ``-from`` the five reset ports. The resets are asynchronous, and each reaches only the first stage of a two-flop synchroniser, which takes it on a clock edge.
* Every synchroniser's first stage, ``-to */stage1*/D``. Gray pointers, and the lane FIFO resets passed from one side to the other, are sampled by a clock that has no phase relation to their launch.
* FIFO words to the reading side, ``-from u_rx_lane0/u_fifo/storage*`` and ``u_rx_lane1/u_fifo/storage*`` to core_clk, and ``-from u_tx_lane/u_fifo/storage*`` to fc_txclk. A word is read only where the synchronised write pointer shows it written, at least two reading cycles after it was written, so it is stable when read.

Case analysis holds ``test_mode`` and ``scan_en`` in each mode as given above. It is the only other exception in the files.
