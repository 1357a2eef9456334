=========================
Vertex finder integration
=========================

The vertex finder is a flat block (``vertex_finder``) on ASAP7 with the metal stack cut at M7. It holds
24 register-file macros and runs on two asynchronous clocks, the core clock ``clk`` at 841.7 MHz and
the APB clock ``apb_pclk`` at 100 MHz. The function at the ports is given in the Vertex finder
interface, and the structure in the Vertex finder specification.

Figures that come from a build are gathered in the table of measured figures at the end, each with
the run and the report that gave it. Everything else in these notes is set by the flow scripts and
the constraints and does not change when the layout is built again.

Hand-off views
==============

Release 1.2.1 is the one to integrate. It is release 1.2's placement with a new clock tree, hold
repair and routing; release 1.2 was a new base layout built by the full flow from synthesis, on the
outline, pin plan, keep-out, corridor and grid of release 1.1. ``make views`` writes every view
of the final database into ``build/vertex_finder/views/``. Nothing of that folder is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``vertex_finder.gds``
     - layout, nothing above M7. The register files are empty cells (see Open items)
     - KLayout
   * - ``vertex_finder.v``
     - netlist without fill and tap cells
     - OpenROAD, linked against the kit
   * - ``vertex_finder.lef``
     - abstract: pins, M7 supply straps, obstructions on every layer with the keep-out and the monitor
       corridor left open
     - OpenROAD
   * - ``vertex_finder_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - timing models at each corner, from the extracted wires, functional mode
     - OpenROAD
   * - ``vertex_finder_SS.spef``, ``_FF.spef``, ``_TT.spef``
     - parasitics of each corner
     - OpenROAD, on the netlist
   * - ``vertex_finder_func.sdc``, ``vertex_finder_shift.sdc``
     - the block's own constraints in each mode, as read on the final database
     - OpenROAD, on the netlist with the SPEF
   * - ``stack.tcl``
     - the script that derives the M7 stack from the installed kit
     - tclsh, at every build of the flow
   * - ``vertex_finder.manifest``
     - the commit that the views were built from, files that differed from it, and the SHA-256 of
       every view
     - ``make check-views``

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics. The timing
models were written one corner a session, since with several corners loaded the fast model takes the
slow corner's clock-to-output. Their constraints are the functional ones without
``set_driving_cell``, which would otherwise be counted into every arc. Each model carries the clock
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``apb_pclk``, so its port arcs count from the clock pins. The supplies are ``pg_pin`` groups under a
voltage map at the corner's voltage (0.63 V at SS, 0.7 V at TT, 0.77 V at FF).

The SDC files are written back by OpenSTA from the block's constraints, in ps and fF. The port budgets
in them name a register clock pin as ``-reference_pin`` (see Port budgets), so they apply to this
netlist only. They keep the block's own port drive and loads for timing the block alone.

Releases
========

Release 1.2.1 differs from release 1.2 in its clock tree and routing only: the same RTL, constraints,
synthesized netlist and placed database (checksum ``ed28bb81``), and from the tree stage on a new
tree, hold repair and route. The function, ``ID`` (0x56545802), outline, pin plan, keep-out,
corridor, grid, port budgets and spare groups are release 1.2's. The tree is planned from its
measured spread (specification, Floorplan and power grid), which brings the ``clk`` skew at FF within the
project's 60 ps check, and the hold repair uses the kit's delay cells. The cells of the clock tree,
the hold cells and every wire are new, so the timing views, netlist, GDS and SPEF of release 1.2.1
replace those of release 1.2; the figures of both are in the table at the end.

Release 1.2 differs from release 1.1 in layout and power only. The function at the ports is release
1.1's, bit for bit and cycle for cycle, and ``ID`` still reads 0x56545802, so software sees no
difference. Outline, pin plan, keep-out, corridor, power grid and port budgets are unchanged.

- Each register file's read and write clocks come through clock gates of their own, enabled by the
  port's read or write enable. The register files are clocked only in the cycles that use them, which
  takes the block's power at TT on the workload bench from 160.2 mW to the figure in the table at the
  end.
- The layout holds 40 groups of spare cells for metal-only ECOs (specification, Spare cells).
- The cells, the clock tree and the routing are new, so the timing views of release 1.2 differ from
  those of release 1.1. The figures of both are in the table at the end.

Release 1.1 changed three registers from release 1.0.1 (interface description, Registers).
``DROPPED`` and ``SPLIT`` hold at 0xFFFFFFFF once they get there, until the next core reset, where
release 1.0.1 wrapped them. ``EVENTS`` still wraps. ``ID`` reads 0x56545802, where release 1.0.1 read
0x56545801. Release 1.1 was an ECO on the routed database of release 1.0.1. Releases 1.0.1 (commit
``9f84d85``) and 1.1 (commit ``b8a0b4d``) are rebuilt from their own commits: a clone checked out at the
commit, with an empty ``build/``, and ``make signoff``. At ``b8a0b4d`` that builds release 1.0.1 first
and then the ECO of release 1.1 on it.

Outline and pins
================

The outline is a rectangle of exactly 215.892 x 143.910 um, fixed at RTL freeze, with the core
2.16 um inside each edge. The origin is the lower left corner and the abstract is in orientation R0.

Every signal pin is placed by the flow inside a region of its edge. Pins on the west and east edges are
on M4, pins on the north and south edges on M5. Within a region the order of the bits is chosen by the
pin placer and follows no index, so the chip takes each pin's position from the abstract.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - region
   * - track stream A
     - ``track_a_*``
     - west
     - M4
     - y from 73.955 um (1 um above the corridor) to 140.910 um
   * - track stream B
     - ``track_b_*``
     - west
     - M4
     - y from 3.0 um to 69.955 um (1 um below the corridor)
   * - vertex stream
     - ``vertex_*``
     - east
     - M4
     - anywhere on the edge
   * - APB
     - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - south
     - M5
     - x from 107.946 um (0.5 W) to 212.892 um
   * - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M5
     - x from 3.0 um to 107.946 um
   * - core clock and reset
     - ``clk``, ``rst_n``
     - north
     - M5
     - x within 5 um of 107.946 um

The supply pins are the M7 straps (see Supply).

Port budgets
============

Each budget is the part of the clock period that the logic outside the block may use. It counts from
the clock edge at the mean clock arrival of the block's own registers in that domain, at each corner.
In the SDC this is a ``-reference_pin`` on the register nearest that mean, chosen on the extracted
wires. In release 1.2.1 these are ``u_core.g_fit[0].u_fit_lane.q_3[7]$_DFF_P_/CLK`` for ``clk`` and
``u_apb_registers.image_weight[58]$_SDFFE_PN1P_/CLK`` for ``apb_pclk`` (run 029). The chip's clock tree
must therefore deliver the edge to the neighbouring block's registers at the same time as to this
block's mean register arrival, to within the clock uncertainty below.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - clock
     - input delay, max
     - output delay, max
   * - track streams (``track_a_*``, ``track_b_*``)
     - the adjacent link block
     - ``clk``
     - 420 ps
     - 420 ps
   * - vertex stream (``vertex_*``)
     - the encoder across the die
     - ``clk``
     - 600 ps
     - 600 ps
   * - APB (``apb_*``)
     - the APB master
     - ``apb_pclk``
     - 4.0 ns
     - 4.0 ns
   * - core chains and test (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``)
     - the test controller
     - ``clk``
     - 300 ps, 3.0 ns in shift
     - 300 ps, 3.0 ns in shift
   * - APB chain (``scan_in[8]``, ``scan_out[8]``)
     - the test controller
     - ``apb_pclk``
     - 300 ps, 3.0 ns in shift
     - 300 ps, 3.0 ns in shift

Every minimum delay is 0, so hold is checked with the outside adding no delay. In functional mode the
resets are asynchronous inputs, bounded to one core period (1.188 ns) from the port to their
synchronizers, and in shift mode they are inputs with a 3.0 ns budget on their own clock. The block
was closed with these assumptions at its ports:

- every input driven by a ``BUFx4_ASAP7_75t_R``
- 4 fF on every output, 8 fF on ``vertex_valid``, ``vertex_data`` and ``vertex_last``
- clock uncertainty of 36 ps for setup and 8 ps for hold on ``clk``, 300 ps and 8 ps on ``apb_pclk``
- 5% derates on cells and wires, early and late, and 10% on the register files

A source that drives harder or a load above these figures must be timed at the chip on the netlist and
SPEF, not on the models.

Supply
======

The block has one supply, VDD and VSS, and no power switch. Its supply pins are the vertical M7
straps, which run from the south edge to the north edge. The reduced stack has no M8, so the chip can
join the straps only at their ends, and the block's drop was analysed with a source at each strap end.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - straps
     - pairs of one VDD and one VSS strap, 0.544 um wide, 0.096 um apart
   * - pitch of the pairs
     - 1.799 um (the die width over 120)
   * - straps that reach both edges
     - 112 of each net
   * - straps cut by the keep-out
     - 6 of each net, each in a south and a north piece with its own end
   * - feed points
     - 236 on each net, one at each end of every strap and piece

The grid below M7 has the kit's M1 and M2 rails, M5 straps at 5.4 um (1.08 um over the register files)
and 32 pairs of horizontal M6 straps. The strap counts were set from a drop estimate with sources at
the strap ends (run 011).

The current per strap end and the drop come from the sign-off's static analysis at the typical corner
(0.7 V) with the workload's activity. Its sources are the feed points listed in the sign-off
configuration, and the current at each end is read from the current map that it writes, in the M7
segment next to the feed point. The sum over the ends of each net equals the block's current, so the
figures in the table at the end hold together. They rest on the register files' typical-corner power
and are estimates.

The IR-drop limit of 3% per rail is shared between the block and the chip, since their drops add. The
block's own drop leaves the chip the difference up to the feed points (see the table at the end). The
chip's connection must hold every strap end to that, with the current per end from the same table.

Keep-out and monitor corridor
=============================

The chip places its thermal and process monitor in a keep-out inside the block and reaches it from the
block's west edge along the monitor corridor. Both are fixed by the floorplan.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - free for the chip
     - blocked for the chip
   * - keep-out
     - x 59.768 to 69.768, y 66.955 to 76.955 (10 x 10 um centred at 0.3 W and mid-height)
     - every layer, placement included
     - nothing
   * - monitor corridor
     - x 0 to 59.768, y 70.955 to 72.955 (2 um at mid-height, from the west edge to the keep-out)
     - M4 and M6
     - M1 to M3, M5 and M7, and every via layer

Inside the keep-out the block has no cell, wire, via or strap. Its rows end 0.5 um short of it, and the
six M7 pairs that cross it are cut. In the corridor the block has no M4 or M6 shape and no pin, and no
block pin lies within 1 um of it on the west edge. The M5 and M7 straps and the block's signal wires on
the other layers cross the corridor, so the monitor's wires must stay on M4 and M6 there and can change
layer only inside the keep-out.

Of the kit's tracks, 41 M4 tracks (pitch 48 nm) and 31 M6 tracks (pitch 64 nm) lie wholly inside the
corridor. The abstract leaves the keep-out open on every layer and the corridor open on M4 and M6.
Everywhere else each layer is obstructed.

Clocks
======

Each clock has its own tree inside the block, from its north or south pin. The chip delivers the edge at
the pin and balances its tree to the block's insertion delay, which the timing models give as their
clock-tree-path arcs. The port budgets count from the mean register arrival (see Port budgets), so the
adjacent link block, the encoder and the APB master must be clocked at the block's mean insertion delay
after the edge reaches the block's pin.

- ``clk`` is 841.7 MHz (1.188 ns) in functional mode and 100 MHz in shift.
- Each register file's read and write clocks come through clock gates of their own. The gates' clock
  pins are hung on the tree after it is built, so that the register files are clocked ahead of the
  registers that drive them and their 50 ps input hold check needs no buffer chains. This advance is
  inside the block and needs nothing from the chip.
- ``apb_pclk`` is 100 MHz in both modes and asynchronous to ``clk``. Every crossing lands on a two-flop
  synchronizer or on data held stable under a request and acknowledge handshake. The chip may run
  ``apb_pclk`` from any source and phase. It must run whenever the core is reset (see Resets).

The skew and the insertion delays at each corner are in the table at the end.

Resets
======

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its
own domain. In ``test_mode`` the reset ports drive the registers' resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n``
     - empties the track store and the event in flight, clears both histogram copies and then takes the
       configuration again from the APB side. ``track_a_ready``, ``track_b_ready`` and
       ``vertex_valid`` fall in the cycle in which ``rst_n`` falls and stay low until the histogram has
       been cleared and the configuration has arrived. Vertex words of events not yet completed are
       lost. The APB registers keep their values and APB accesses complete normally
   * - ``apb_presetn``
     - returns the APB registers to their reset values, which also become the last committed set.
       ``apb_pready`` falls in the cycle in which ``apb_presetn`` falls, and no access completes until
       the registers have left reset. An access in the first cycle after the release waits. The core
       keeps its configuration and goes on

The core reset takes its configuration over the handshake from the APB domain, so ``apb_pclk`` must run
for a core reset to finish. The adjacent link block and the encoder share ``rst_n``, and words offered
in the first cycle after ``rst_n`` rises are not taken.

At power-up both resets are asserted with both clocks running. The testbench releases ``apb_presetn``
first and ``rst_n`` 16 core cycles later, and this is the sequence that was verified. The block then
runs with the reset configuration until software writes the shadow registers and ``COMMIT``.

Test
====

Every register except the synchronizers' flops is a scan flop. The chains are stitched by location
after placement and stitched again leaf by leaf once the clock tree is built, each keeping its flops
and ports. Their order, and with it which of them invert, can change with each build. The 80 spare
flops belong to no chain. The figures of the release build are in the table at the end.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
   * - 8 core chains of equal length (within one flop)
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 1 APB chain
     - ``apb_pclk``
     - ``scan_in[8]``, ``scan_out[8]``

The scan flop (``SDFH``) has only an inverted output, so a chain with an odd number of inversions
returns the complement of what was shifted in. The test program must take each chain's inversion from
the current build.

- Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` held at 1.
- ``scan_en`` drives the test enable of every clock gate, the 48 gates of the register files among
  them, so every gated register and every register file is clocked during shift.
- ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``apb_presetn`` reach the
  registers' resets directly. The shift simulation holds both high.
- In functional mode ``scan_en`` and ``test_mode`` must be 0.

Cells and power
===============

The SLVT share, the power at the typical corner on the workload bench and the part of it in the
register files are in the table at the end. The register files have typical-corner views only, so
their power, the drop that follows from it and the timing of paths that touch them are estimates.

Measured figures
================

Every figure below comes from the release build of release 1.2.1 (run 027) and its sign-off, with
release 1.2's (run 025) beside it. Rows marked as estimates rest on the register files'
typical-corner views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.2
     - source
   * - mean insertion delay of ``clk`` at the registers
     - 295.5 ps at SS, 220.0 ps at TT, 179.6 ps at FF
     - 302.5, 226.9 and 186.8 ps
     - sign-off, clocks
   * - mean insertion delay of ``apb_pclk`` at the registers
     - 212.5 ps at SS, 155.8 ps at TT, 125.3 ps at FF
     - 210.3, 154.2 and 124.0 ps
     - sign-off, clocks
   * - ``clk`` insertion range and skew at the registers
     - skew 36.0 ps at SS and 28.7 ps at FF, range 279.8 to 315.8 ps at SS
     - 70.0 and 60.9 ps, range 271.5 to 341.5 ps (over the own check's 60 ps at FF)
     - ``make check-skew`` on the extracted wires
   * - register files' clock advance
     - 44.2 to 72.7 ps at FF
     - 53.7 to 78.4 ps
     - ``make check-skew``
   * - clock-pin slew at TT
     - 52.3 ps at most (``u_config_core.config_pending[100]``)
     - 46.0 ps
     - sign-off, clocks
   * - port registers' skew, ``clk``
     - 17.6 ps at SS, 14.0 ps at TT, 12.5 ps at FF
     - 28.0 ps at SS, 27.9 ps at FF
     - sign-off, clocks
   * - sign-off
     - SIGNOFF PASS, and the same with ``--release``; all 12 own checks pass
     - SIGNOFF PASS, and the same with ``--release``
     - ``signoff run``
   * - setup slack, functional mode
     - +37.7 ps at SS
     - +32.9 ps
     - sign-off, slack
   * - hold slack, functional mode
     - +6.2 ps at FF
     - +3.7 ps
     - sign-off, slack
   * - hold buffers and delay cells
     - 1,031 (scan inputs 338, data inputs 645, other 4, mixed 44)
     - 2,506 (614, 1,778, 6, 108)
     - ``make report-hold``
   * - static IR drop
     - VDD 0.95%, VSS 0.95% of 0.7 V (estimate)
     - VDD 0.97%, VSS 0.93%
     - sign-off, ir
   * - drop left to the chip up to the strap ends
     - VDD 2.05%, VSS 2.05% (estimate)
     - VDD 2.03%, VSS 2.07%
     - 3% less the row above
   * - block current and current per strap end
     - not read from this build
     - not read; 229 mA on each net and 0.97 mA mean a strap end in release 1.0.1 (estimate)
     - sign-off, ir current map
   * - power at TT on the workload
     - 64.5 mW, of which 51.5 mW in the register files (estimate)
     - 64.6 mW, of which 51.5 mW
     - sign-off, power
   * - SLVT share of the standard cells
     - 11.65%
     - 11.56%
     - ``make check-slvt``
   * - scan chains
     - 9,320 flops; core chains of 1,072 or 1,073 flops, APB chain of 738
     - the same
     - ``make check-scan``
   * - chains that invert
     - 1, 2, 3, 5, 6 and 7
     - 1, 2, 3, 5, 6 and 7
     - ``make check-scan``
   * - pin spans
     - track A y 74.0 to 140.8 um, track B y 63.6 to 69.9 um, vertex stream y 68.7 to 75.1 um, APB x 108.0
       to 116.6 um, scan and test x 3.1 to 107.9 um, ``clk`` x 112.9 um, ``rst_n`` x 107.9 um
     - the same
     - the abstract

ECOs
====

An ECO is made on the routed database of a released build, which is only read. The base build folder
holds ``1_synth.v``, ``6_final.odb``, ``6_final.v`` and both SPEF files, and is the main build by
default, so an ECO on release 1.2.1 starts from a checkout whose ``make signoff`` has built that
release. The change is written as patches against ``rtl/`` (and ``tb/``, ``model/``, ``tools/`` or
``tests/`` where the tests change too), committed in ``eco/``. The sources stay as they are, so that
make rebuilds the base database.

.. list-table::
   :header-rows: 1

   * - setting
     - meaning
   * - ``ECO_PATCHES``
     - the patch files. With none, every ECO target stops at once and ``make signoff`` builds no ECO
   * - ``ECO_NAME``
     - the ECO's name. Its folder is ``build/vertex_finder_<name>`` and its frozen exceptions are
       ``signoff/vertex_finder_<name>.except.toml``
   * - ``ECO_BASE``
     - the base build folder (default: the main build)
   * - ``ECO_UNROUTE``
     - pins (``instance/pin``) whose nets are routed again from the start, where an earlier run stopped
       on DRT-1231

``make eco-source`` applies the patches to a copy of the sources and ``make eco-synth`` synthesizes
it with the base design's settings. ``make eco-patch`` derives the netlist changes, ``make eco-place``
puts them into the base layout, and ``make eco-route`` also routes them, retrying up to five times on
DRT-1231. Through the repair the cells of the base layout are locked, only the ECO's own cells are
sized, and the stage stops if a base cell changed master, place or orientation. A new load on a
critical net of the base layout is therefore not repaired. In a trial on release 1.1's build, such a
load cost 35 ps of setup, which the ECO would have to answer with its own buffer. ``make
eco-except`` writes the frozen exceptions and ``make eco-views`` the views of the ECO's final database.

The ECO brings its own sign-off configuration, ``signoff/vertex_finder_<name>.toml``. It includes the
same limits and sources files as the base, and the ECO's except file. Its ``[frozen]`` table starts
from the base's ``6_final.odb`` and keeps ports, pins, pin order, outline, placement and the clock tree,
and its goals bound the ECO itself (cells added, nets routed again, no slack below zero in any mode
and corner). A metal-only ECO uses the spare groups instead of new cells (specification, Spare cells).

Rebuilding the views
====================

The views of release 1.2.1 are rebuilt from a checkout with ``make final`` and then ``make views``.
Those of releases 1.2, 1.1 and 1.0.1 are rebuilt in a checkout of their own commits. Each view that a tool
writes is a stage of its own in ``flow/views.tcl``, and it runs again only when the content of its
inputs changes. ``make check-views`` reads every view back with the tool that the chip uses for it and
ends with one verdict line. ``make check-top-layer`` reads the GDS and the abstract of the views
folder and fails on any shape above M7. ``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - view
     - written by
     - read back by ``make check-views``
   * - GDS
     - KLayout (``def2stream.py`` of OpenROAD-flow-scripts), copied
     - KLayout: one top cell, inside the outline, no shape of a kit layer in the keep-out, no M4 or M6
       shape in the corridor, no shape in the top cell on a layer outside the kit
   * - netlist
     - OpenROAD ``write_verilog`` in the finish stage, copied
     - OpenROAD: linked against the kit's LEF and Liberty, no fill or tap cell, the database's cell count
   * - abstract
     - OpenROAD ``write_abstract_lef``, obstructions rewritten per layer
     - OpenROAD: outline, every pin's layer and shapes against the database, straps at both edges,
       each layer's obstruction equal to the outline less its free room
   * - timing models
     - OpenROAD ``write_timing_model``, one corner a session
     - OpenROAD: each library read, the block's signal pins, VDD and VSS as supply pins, and the
       clock-tree, setup, hold and clock-to-output arcs
   * - SPEF
     - OpenROAD extraction in the finish stage, copied
     - OpenROAD: read onto the netlist at each corner without a warning, every driver with a load
       annotated
   * - SDC
     - OpenSTA ``write_sdc`` after the constraints were read on the extracted database
     - OpenROAD: read onto the netlist without a warning, ``check_setup`` clean in functional mode and
       free of loops in shift mode, slack at each corner reported

The check compares the views with the final database and with each other. It does not time the chip,
run DRC or LVS on the views, or read them in any tool other than those named. In shift mode OpenSTA
passes no clock edge through the kit's clock gate while its test enable is held at 1, so the gated
registers read as unclocked there. The sign-off times them with its own copy of the cell, and the
read-back judges only loops in that mode.

The views were written and read with OpenROAD 26Q2 (with OpenSTA), KLayout 0.30.8 and its Python module
0.30.12, Yosys 0.69, Python 3.11, Tcl 8.6, GNU make 4.4 and git, on OpenROAD-flow-scripts in
``$FLOW_HOME`` and the ASAP7 kit installed with it. The stack script needs only ``tclsh`` and the kit.

Open items
==========

- The register files are ``fakeregfile`` models with a LEF, a typical-corner Liberty view and no layout.
  They are empty cells in the GDS, so the chip must bring their layout, and every figure that rests on
  their views is an estimate.
- DRC was run by the sign-off on a sample of the die, 66 of 330 windows of 10 um a run. On release 1.0.1's
  GDS, 68 draws in all were clean and reached 314 windows. The 16 others, 15 of them over and between
  the register files at the north and south edges and one the keep-out's, were in no draw, so the
  whole die has not been shown clean. The command's ASAP7 draw favours windows with more signal
  wiring, so those over the register files are almost never drawn. On the GDS of releases 1.2 and
  1.2.1 only the sign-off's own sample was drawn, and it was clean.
- The width of the monitor corridor and the choice of M4 and M6 are the project's, and have not been
  agreed with the chip.
- Four control mutants are not caught by the top-level testbench alone, and three with the extra
  benches. The verification plan, section Mutants without a test, shows why each of the three is
  equivalent at the ports.
- Hold at FF inside the block is met by 6.2 ps in release 1.2.1 (3.7 ps in release 1.2, 4.4 ps in
  release 1.1). Flat timing at the chip can show a hold miss inside the block that the block alone
  does not, and the views have not been timed at a top level here.
- The clock-pin slew at TT is 52.3 ps in release 1.2.1 (46.0 ps in release 1.2), at a register of the
  configuration's pending bank, inside the 60 ps limit.
