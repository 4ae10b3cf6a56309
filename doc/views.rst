Hand-off views
==============

The block is handed to the chip as a hard macro. Its views are written from the routed database and from the parasitics that sign-off extracts from it, by ``make views``. The abstract LEF, the timing models and the pin order file are committed under ``views/``. The netlists, parasitics and integration constraints are large or follow each build, so they stay in ``build/views/`` and are never committed. The figures below are those of run 36 (release 1.5), built from the database ``6_final.odb`` of that run and the parasitics of its sign-off extraction, unless they name another run. The committed views were built the same way from run 35, the same flow from a clean checkout of 9589422, and the sign-off command's rebuilt group found run 36's equal to them.

============================================ =========== ===================================================================
file                                         committed   contents
============================================ =========== ===================================================================
``fcip.lef``                                 yes         abstract: outline, signal pins with antenna figures, supply straps,
                                                         obstructions
``fcip_MODE_CORNER.lib``                     yes         timing model of one mode at one corner (six files)
``fcip.pins``                                yes         pin order file
``fcip.v``                                   no          final netlist without supply pins
``fcip.pg.v``                                no          final netlist with supply pins
``fcip_rcmin.spef``, ``fcip_rcmax.spef``     no          parasitics at the minimum and maximum RC corner
``fcip_func.sdc``, ``fcip_shift.sdc``        no          integration constraints of each mode
============================================ =========== ===================================================================

MODE is ``func`` or ``shift``, and CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``.

Abstract LEF
------------

``write_abstract_lef -bloat_occupied_layers`` gives the outline, the pins and one obstruction over the whole block on each occupied layer. Those obstructions also cover the pins, so a router can't reach them, and they take in met5, where only the supply straps are. ``scripts/views/lef.py`` therefore replaces them. The block is obstructed in full on li1 and met1 to met4, less a clearance of one routing pitch around each pin on the pin's own layer. Met5 carries no obstruction. The export script lists the layers used by signal wires, supply wires and the cells inside, and the LEF script fails if anything other than the supply straps uses a layer that is not obstructed.

=============================== ============================================================================
item                            runs 38 and 39 (equal abstracts)
=============================== ============================================================================
size                            5977.24 by 1014.56 um
signal pins                     395 (230 inputs, 165 outputs), each one rectangle on met2 or met3
supply pins                     ``VDD`` and ``VSS``, the met5 straps of 1.6 um at a pitch of 27.2 um
``ANTENNAGATEAREA``             226 pins
``ANTENNADIFFAREA``             200 pins
=============================== ============================================================================

The antenna figures are sums over the cell and macro pins on the pin's net, taken from the kit's cell LEF and the SRAM LEF that the flow reads. A pin gets the gate area of every pin on its net that has one, and the diffusion area of every driver and antenna diode on its net. An input therefore carries diffusion area where the router placed a diode on it (21 inputs in run 36, 31 in run 33, 27 in runs 20, 24 and 27, 29 in run 15, 34 in run 12 and 15 in run 08). Four address inputs are read by nothing (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``) and carry no figure. The outputs ``axi_bresp[0]`` and ``axi_rresp[0]`` are driven by a tie cell whose LEF gives no diffusion area, so they carry none. The antenna area of the block's own wiring to a pin is not given.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session of its own, with one corner loaded, from the routed database, the corner's cell Liberty, the SRAM Liberty and sign-off's parasitics of that corner. With several corners loaded, every model would get the slow clock-to-output. The constraints are those of the mode as sign-off reads them, with every clock propagated, on-chip variation analysis and recovery and removal checks. Two parts are left out, because ``write_timing_model`` counts the clock port's driving cell into every arc and sets port delays of its own. These are the input driving cell and the port budgets. The models carry no on-chip variation derate, because ``write_timing_model`` sets the derates aside, and no clock uncertainty.

The SRAM has a typical view only, so every model, the fast and slow ones included, uses the SRAM's typical view. The first lines of each model say so.

=========================== ======================== ============================================================
clock                       in the model             arcs
=========================== ======================== ============================================================
core_clk                    clock pin                TCP ports, core scan chains, and ctl_clk arcs (see below)
fc_rxclk0, fc_rxclk1        clock pins               lane inputs and lane scan chains
fc_txclk                    clock pin                lane outputs, transmit scan chain, forwarded clocks
ctl_clk                     related to core_clk      AXI4-Lite ports
fc_tx0_clk, fc_tx1_clk      output pins              one combinational arc each from fc_txclk, negative unate
=========================== ======================== ============================================================

``write_timing_model`` makes arcs only to clocks that are defined on a port. Two cases need more work.

* ``ctl_clk`` is generated inside the block, so ``write_timing_model`` leaves out every AXI4-Lite arc. The session measures those arcs itself in the same way (data delay less the capture clock latency plus the check, for each input, and the clock-to-output delay over a sweep of loads, for each output) and relates them to the rising edge of core_clk. Each ctl_clk edge falls on a core_clk rising edge. The model can't tell which core_clk edges those are, so at the chip the AXI4-Lite paths must be given two core_clk cycles for setup, phased by ``ctl_phase``.
* ``fc_tx0_clk`` and ``fc_tx1_clk`` are generated on output ports, and ``write_timing_model`` relates each to itself. Those arcs are replaced by one combinational arc from fc_txclk, which carries the same delays. At the chip the forwarded clocks are defined again on these pins, as fc_txclk inverted.

The supply ports are written as plain inputs and are turned into the cell's supply pins, with the corner's voltage.

=================== =========== =========== =============== =============== =================== =================
mode                setup       hold        clock-to-output combinational   clock tree paths    pins without arcs
=================== =========== =========== =============== =============== =================== =================
func                221         215         161             2               8                   8
shift               215         215         161             2               8                   13
=================== =========== =========== =============== =============== =================== =================

The counts are those of the models of run 12, and they are the same as in run 08. The pins without arcs are ``test_mode`` and ``scan_en``, which are held by case analysis, the four unread address inputs and the two tie outputs. In shift mode the five reset inputs are held too. The six extra setup arcs in functional mode are the recovery bounds of the reset inputs, which have no hold check.

Netlists, parasitics and integration constraints
------------------------------------------------

The netlists are written by ``write_verilog`` from the routed database, without the cells that have no signal pin (taps, decaps and fill), as sign-off writes its own. ``fcip.pg.v`` adds the supply connections.

Sign-off extracts each corner with the kit's OpenRCX rules for that corner, ``rules.openrcx.sky130A.min.calibre`` at ff_n40C_1v95, ``nom`` at tt_025C_1v80 and ``max`` at ss_100C_1v60, with its own via resistances. The platform offers one further rules file, ``rcx_patterns.rules``, which sign-off does not use. ``fcip_rcmin.spef`` is sign-off's ff_n40C_1v95 extraction and ``fcip_rcmax.spef`` its ss_100C_1v60 extraction. The make target checks the rules file named in sign-off's extraction script beside each file. The extraction does not depend on temperature, so minimum and maximum refer to the rules file alone.

The integration constraints are the mode's constraint file with the files it sources written in. They differ from ``constraints/`` in three ways:

* they set ``::clock_tree_built``, so that every clock is propagated and the port budgets count from the mean clock arrival at the block's registers, as at sign-off;
* the functional case analysis on ``test_mode`` and ``scan_en`` always applies, while the flow's own reading leaves both free;
* they are one file for each mode.

They still source the sign-off package's ``sdc.tcl`` for ``at_mean_arrival``, so they are read with the block's netlist at the top, in openroad or sta.

Pin order file
--------------

``fcip.pins`` lists every signal pin of the block, one line each, after two comment lines. The supply straps are in the LEF only.

::

  edge order pin direction layer x_um y_um
  bottom 1 tcp_rx_valid input met2 1015.450 0.500

=============== ========================================================================================
field           meaning
=============== ========================================================================================
edge            ``bottom``, ``right``, ``top`` or ``left``, the edge of the outline that the pin touches
order           position along that edge from 1, counted from the left end of the bottom and top edges
                and from the lower end of the left and right edges
pin             port name, with the bit index of a bus in brackets
direction       ``input`` or ``output``
layer           pin layer
x_um, y_um      centre of the pin rectangle, from the lower left corner of the outline
=============== ========================================================================================

The lines are sorted by edge in the order bottom, right, top, left, then by order. In runs 12 and 15, as in run 08, the bottom edge holds 183 pins and the top edge 80, all on met2, and the left edge 108 and the right edge 24, all on met3.

Rebuilding
----------

``make views`` builds every view into ``build/views/``. It reads these inputs, each a make variable:

=============== ======================================================== ==================================================
variable        default                                                  contents
=============== ======================================================== ==================================================
``ODB``         ``build/flow/results/sky130hd/fcip/base/6_final.odb``    routed database
``SPEF_DIR``    ``build/signoff/full/parasitics``                        sign-off parasitics of the three corners, with
                                                                         the extraction scripts beside them
``SRAM_LEF``    ``build/flow/views/``, the flow's SRAM LEF copy          SRAM pins and antenna gate area
``SRAM_LIB``    ``build/flow/views/``, the flow's SRAM Liberty copy      SRAM typical timing
``NUM_CORES``   4                                                        threads for each openroad session
``CPUS``        ``0-3``                                                  cores for ``taskset``
=============== ======================================================== ==================================================

The target stops with an error if any input is missing. ``make signoff`` runs the extraction of the sign-off command alone into ``build/signoff/extraction`` and builds the views with ``SPEF_DIR=build/signoff/extraction/parasitics`` before the whole sign-off run, so that the ``[[rebuilt]]`` entries can compare them. The views of runs 12 and 15 were built in this way. The committed files are refreshed by copying ``fcip.lef``, ``fcip.pins`` and the six models from ``build/views/`` to ``views/``. The ``[[rebuilt]]`` entries of the sign-off configuration compare the committed LEF and Liberty files with those just built. Two builds from the same inputs give identical files.

Two checks run within the target. ``scripts/views/check_pins.py`` compares the pin order file with the LEF, pin by pin, for name, layer, position, edge and order, and ``tests/views/bad_input.sh`` shows it failing on a pin moved by one pitch. ``scripts/views/check_model.py`` checks each model's clock pins, its forwarded clock arcs and the absence of arcs from a pin to itself, and compares a few setup, hold and clock-to-output arcs with the same quantity computed from the timer's own paths in the model's session. In run 12 the models and the timer agree within 0.2 ps on every spot check. The check does not compare the models with a full flat timing run of the chip, and no model has been timed at the chip.
