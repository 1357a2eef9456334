# LINSEY-VTX vertex finder

The vertex finder is one block of a Level-1 track-trigger processor chip. It takes up to 256 tracks
of an event on two 64-bit streams, fills a z0 histogram, and finds up to six vertices one after
another: a seed at the histogram's weighted three-bin peak, the compatible tracks, a linearized 3D
fit with the beam-spot constraint and a 3x3 solve, then removal of the fitted tracks' votes. One event
arrives every 756 core cycles at 841.7 MHz. The block is flat (`vertex_finder`), on ASAP7 with the
metal stack cut at M7, with 24 register-file macros.

<img src="runs/img/routed.png" alt="routed layout: M7 and M6 straps, register files, keep-out and corridor" width="640">

The picture is the final GDS of run 018 (`make image`): signal wiring dim, M5 to M7 straps in the
kit's colours, register files outlined in cyan, the keep-out in magenta and the monitor corridor
hatched. `runs/img/` also holds a detail of the keep-out, the clock tree and the global-route
congestion (`runs/img/README.rst`).

## State

Release 1.0.1 is commit `9f84d85`, tagged `v1.0.1`, and is the release to integrate. In a clean
clone of it with an empty `build/`, `make signoff` built every stage to the views and passed all 11
of its steps, `signoff run` among them with SIGNOFF PASS (29 checks passed, frozen, antenna,
rebuilt, levels and faults not applicable). `signoff run --release` on that build then gave SIGNOFF
PASS as well. This is run 018, and every figure below is from it. `signoff/pending` is empty. The
commits after `9f84d85` change this README, documents in `doc/` and the run records in `runs/`,
which no stage of the build reads, and, at `c3a5bb5`, the form of the GDS stage's setting and the
setup of two negative cases, with the same stamp and the same results.

Release 1.0 (`0a7e01b`, tag `v1.0`, run 017) passed the same bars with the same figures, but its GDS
held one box on layer 26/0 in the top cell, the keep-out's placement blockage as the DEF reader
writes it. Release 1.0.1 streams the GDS without it, and the views' read-back now fails on any
top-cell layer outside the kit. Nothing ahead of the GDS stage changed.

RTL freeze was declared at commit `5f31d83`. One RTL change followed, at `1ec9214`: a bench case
found `vertex_last` high for one cycle after `rst_n` fell (design review row R25), and it now falls
with `vertex_valid`. Every later RTL change needs a reason from a report, the design review or a
failing test, written in its commit message.

The design is flat: it has no hardened partition, so flat timing across a hierarchy does not apply.
The `levels` check of the sign-off reports the same (no macro is a hardened block).

## Releases

| release | commit | build and sign-off | verdicts |
|---|---|---|---|
| 1.0.1 | `9f84d85`, tag `v1.0.1` | run 018 (`runs/018-release-1.0.1-build.rst`): `make signoff` from a clean clone with an empty `build/`, 81 min beside the DRC draws of run 019, then `signoff run --release` on that build, 13 min | `make signoff` 11 of 11 steps passed, `signoff run` SIGNOFF PASS; `--release` SIGNOFF PASS, nothing pending |
| 1.0 | `0a7e01b`, tag `v1.0` | run 017 (`runs/017-release-build.rst`): the same, 68 min and 15 min | the same; its GDS has the 26/0 box |

The figures of the targets table below are from run 018, and the hold-buffer analysis behind them
is run 015. `make views` writes the views of release 1.0.1 into `build/vertex_finder/views/`, with
their checksums and the commit in the manifest. What is closed and open is listed further down.

| view | file | read back by `make check-views` |
|---|---|---|
| layout | `vertex_finder.gds` | KLayout: 214 cells, nothing above M7, keep-out and corridor clear, no top-cell shape outside the kit's layers |
| netlist | `vertex_finder.v` | OpenROAD: 79,900 instances linked against the kit and the register files |
| abstract | `vertex_finder.lef` | OpenROAD: outline, 313 signal pins, straps at both edges, obstructions on 13 layers with the keep-out and corridor open |
| timing models | `vertex_finder_SS.lib`, `_FF.lib`, `_TT.lib` | OpenROAD: the block's pins and clock-tree arcs, one corner a session |
| parasitics | `vertex_finder_SS.spef`, `_FF.spef`, `_TT.spef` | OpenROAD: every loaded driver annotated |
| constraints | `vertex_finder_func.sdc`, `vertex_finder_shift.sdc` | OpenROAD on the netlist and SPEF, slack at each corner |
| stack script | `stack.tcl` | run by every build |
| manifest | `vertex_finder.manifest` | checksums of the 12 files and the commit |

The integration notes (`doc/integration.rst`) describe how the chip uses each view.

## Targets and results

Every figure comes from run 018 unless its row names another. The register files have
typical-corner views only, so every figure that rests on them is an estimate: timing on paths that
touch them, their power and therefore the IR drop.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, func mode | 841.7 MHz, slack >= 0 at SS, TT and FF | SS +24.8 ps, TT +194.9 ps, FF +277.0 ps; TNS 0 | sign-off `slack`, run 018 |
| hold, func mode | slack >= 0 | SS +15.5 ps, TT +10.1 ps, FF +1.1 ps; TNS 0 | sign-off `slack`, run 018 |
| APB clock, 100 MHz, asynchronous to the core clock | slack >= 0; crossings through synchronizers or handshakes only | `pclk` paths: setup +1,057.8 ps at SS, hold +6.3 ps at FF; 316 crossings, all of the listed schemes | `make check-figures`; sign-off `crossings`, run 018 |
| scan shift mode, 100 MHz | setup and hold >= 0 | setup SS +959.3 ps; hold FF +1.1 ps; removal of `rst_n` +17.8 ps at FF | sign-off `slack`, run 018 |
| clock uncertainty and OCV | setup 36 ps (`clk`) and 300 ps (`apb_pclk`), hold 8 ps; 5% OCV | as applied: setup 36 and 300 ps, hold 8 ps on both clocks; cell and net derates 0.95 early and 1.05 late, 0.90 and 1.10 on the register files' delays and 1.10 on their checks, at every corner and in both modes | constraints, sections CORE CLOCK, APB CLOCK and DERATES; sign-off `sdc`, run 018 |
| track streams, port budget | 420 ps outside the block; slack >= 0 | inputs: setup +48.9 ps at SS, hold +0.8 ps at FF; `track_a_ready`, `track_b_ready`: setup +265.0 ps, hold +89.4 ps | `make check-figures`, run 018 |
| vertex stream, port budget | 600 ps outside the block; slack >= 0 | `vertex_ready`: setup +58.2 ps, hold +19.7 ps; outputs: setup +262.8 ps, hold +64.2 ps | `make check-figures`, run 018 |
| APB, port budget | 4.0 ns outside the block; slack >= 0 | inputs: setup +1,057.8 ps, hold +10.7 ps; outputs: setup +1,057.8 ps, hold +33.1 ps | `make check-figures`, run 018 |
| scan and test ports, func mode | 300 ps; slack >= 0 | inputs: setup +595.7 ps, hold +6.3 ps; outputs: setup +627.7 ps, hold +55.8 ps | `make check-figures`, run 018 |
| port registers' skew | at most 59.4 ps (`clk`) in func mode | `clk` 23.2 ps at FF, `pclk` 18.9 ps at SS; 0 port registers over | sign-off `clocks`, run 018 |
| clock tree | clock-pin slew at TT <= 60 ps | slew 29.7 ps; `clk` skew 48.4 ps at SS and 47.6 ps at FF on the extracted wires; register files 51.8 to 77.7 ps ahead at FF | sign-off `clocks` and `make check-skew`, run 018 |
| fit accumulators | each 48-bit add in one core cycle | no multicycle exception; setup +122.7 ps at SS on the sum registers | `make check-figures`, run 018 |
| slew and load | Liberty's 320 ps | no pin over; worst 303.2 ps at SS | sign-off `electrical`, run 018 |
| static IR drop | at most 3% per rail | VDD 1.87%, VSS 1.93% (estimate: register-file power from their Liberty) | sign-off `ir`, run 018 |
| DRC, LVS, antenna | clean | 0 violations of 258 rules on the sampled windows, and 0 in 33 more draws covering 305 of 330 windows (run 019, see Open); GDS matches the database; the kit has no antenna rules | sign-off, run 018; draws, run 019 |
| routing | no open, short or router marker; nothing above M7 | 0 of 80,739 nets open, 0 shorts, 0 markers | sign-off `routing`, run 018 |
| power | reported | 160.2 mW at TT on the workload bench, 147.0 mW of it in the register files (estimate) | sign-off `power`, run 018 |
| throughput | at most 756 cycles an event | 635 | sign-off `bench`, run 018 |
| vertex loop | at most 120 cycles an iteration | 104 | sign-off `bench`, run 018 |
| cells | plan 51,000, ceiling 102,000 (synthesized up to 1.5 times) | 72,688 logic cells synthesized (78,213 in all) with `FIT_LANES` = 2, the minimum; 79,876 placed | sign-off `size`, run 018 |
| outline | 215.892 x 143.910 um (31,068 to 31,070 um2), fixed at RTL freeze | 215.892 x 143.910 um, 31,069 um2; 49.9% utilization after routing | sign-off `goals` and `placement`, floorplan check, run 018 |
| pin edges | track streams west clear of the corridor; vertex stream east; APB on the east half and scan and test on the west half of the south edge; clock and reset at the middle of the north edge | track streams west on M4 (y 63.6 to 140.8 um); vertex stream east on M4 (y 68.7 to 75.1 um); APB south on M5 (x 108.0 to 116.6 um); scan and test south on M5 (x 3.1 to 107.9 um); `clk` and `rst_n` north on M5 (x 107.9 to 112.9 um) | `make check-figures` and `make check-floorplan`, run 018 |
| keep-out | 10 x 10 um on every layer, centred 0.3 W from the west edge at mid-height | (59.768, 66.955) to (69.768, 76.955) um; placement blockage and obstructions on all 14 routing and cut layers | `make check-figures`, run 018 |
| monitor corridor | 2 um at mid-height from the keep-out to the west edge, M4 and M6 blocked, no pin or strap in it | (0, 70.955) to (59.768, 72.955) um, obstructions on M4 and M6; no pin or strap inside | `make check-figures` and `make check-floorplan`, run 018 |
| full scan | every register but the synchronizers' flops | 9,320 scan flops of 9,324 registers (the 4 others are the reset synchronizers' flops); 9 chains of 1,072 or 1,073 flops and 738, shifted through | `make check-figures`, `make check-scan`, run 018 |
| clock gating | in use | 21 clock gates (`ICGx1`) with 6,490 of the 9,324 registers behind them | `make check-figures`, run 018 |
| SLVT share | at most 28% of cells | 9.19% | `make check-slvt`, run 018 |
| no shape above M7 | GDS and abstract | none in the GDS or the LEF view | `make check-top-layer`, run 018 |
| RTL coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | sign-off `coverage`, run 018 |
| mutants | 85% of all, 70% of control | 30 of 30, 15 of 20 control (the five survivors are equivalent at the ports) | sign-off `mutants`, run 018 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable; the same with `--release` | `signoff run`, run 018 |

Cells of the final database by kind (run 018, `make check-figures`): 67,782 logic cells (repair buffers included), 9,320 scan flops, 4 reset-synchronizer flops, 21 clock gates, 1,869 hold buffers, 814 clock-tree buffers and inverters, 66 tie cells, 24 register files, 5,275 taps and 423,710 fillers.

The synthesized netlist is 43% above the plan's 51,000 cells. Most of the difference is in the fit
lanes, which take about 15,000 cells each against 18,000 for both in the plan, and `FIT_LANES` is
already at its minimum of 2. The sign-off's size check holds the count to the 102,000 ceiling.

## Closed and open

Closed:

- releases 1.0 (run 017) and 1.0.1 (run 018): `make signoff` from a clean clone with an empty
  `build/`, every step passed, and `signoff run --release` on that build, both SIGNOFF PASS
- the GDS holds only the kit's layers (release 1.0.1); the views' read-back fails on any other
- specification, interface description, design review (rows R1 to R25), verification plan and
  integration notes in `doc/`
- bit-exact reference model, generated bench cases, twelve bench runs, coverage and mutant bars; the
  five surviving control mutants shown equivalent at the ports; unit benches (`make unit`)
- every reset alone, in mid-traffic and with an access in the first cycle after it ends; a core reset
  with `apb_pclk` stopped (R14) and APB accesses during a core reset
- full RTL at full size; RTL freeze, with the one change after it named above
- constraints for both modes with written reasons; the M7 stack; the fixed outline set by value and
  held by the floorplan check; power grid fed at the strap ends; scan replacement, stitching by
  location and again by clock leaf after the tree
- placement, clock tree with the register files clocked ahead, global route without overflow,
  detailed route without markers, ECO threshold swaps, fill, GDS
- hold buffers: 1,869 in the final database against 6,867 in run 013, and 543 of them on scan
  inputs against 4,571 (runs 015 and 016); `RSZ-0032` counts only the buffers since the last one
  that the repair undid, which explains the lower count in the logs (run 015)
- hand-off views with a read-back check, and the project's own checks on the final database: scan
  shift through all nine chains, four-state reset, SLVT share, clock skew on the extracted wires,
  target figures, floorplan, feed points, no shape above M7, views; each seen to fail on a damaged
  input (`make check-own-fails`)

Open:

- the sign-off's DRC deck checks a sample of the die: 66 of its 330 windows of 10 um a run, as the
  command does for a die of this size. 33 further draws (`--seed`, run 019) were all clean and
  reached 305 of the 330 windows; the other 25, mostly over and between the register files at the
  north and south edges, were never drawn, so the whole die has not been shown clean. Some 63,000
  markers a draw in 16 rules that stock blocks break too are counted and not judged by it
- the register files have typical views only; their timing, power and IR figures are estimates
- the ECO stage swaps threshold flavours only. Run 014 inserted slew buffers and clock splits on a
  routed copy, but the ECO route stopped on DRT-1231 at untouched pins and a retry in the same session
  kept the router's old view of the nets, so cell insertion was taken out. A miss that needs a new
  cell is listed by the stage (`eco: not mended`) and left to sign-off; runs 016 to 018 had none
- data-input hold buffers (1,256 of the 1,869) come from the spread between clock leaves of one tree
  (40 ps across the free tree at SS), which the tree's settings that were tried did not reduce
  (run 015); the leaf order of the chains ignores the leaves' arrival times
- hold at FF is met by 1.1 ps, on a repair margin of 10 ps that rests on the drift measured in one run
  (run 015)
- the monitor corridor's width (the M4 and M6 tracks of a 2 um strip) is the project's choice and has
  not been agreed with the chip

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with
its Python module in `$PYTHON_EXE`, Python 3, GNU make and tclsh.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (9 min 47 s from a clean clone of `c3a5bb5` with an empty HOME, 7 steps passed): model checks, generated files, `signoff run --only lock,design,bench,coverage,mutants`, the unit benches, the flow through placement with the floorplan check and its negative cases, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan replacement, placement and repair |
| `make final` | clock tree (with the chains stitched again by leaf), global and detailed route, ECO, fill and GDS |
| `make views` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of both modes, the stack script and the manifest |
| `make signoff` | every stage to the views, then `signoff run` and the project's own checks, each even when an earlier one fails; non-zero if any failed |
| `make check-views`, `make check-figures` | the views' read-back, and the figures of the targets table that the sign-off does not print |
| `make report-hold` | hold endpoints and hold buffers by class before and after the tree stage's repair |
| `make report-cells` | cells of the final database by unit and kind, the measured column of the specification's size plan |
| `make unit` | the unit benches of the APB block, front end, loop, and fit lane and solver |
| `make images` | the pictures in `runs/img/` |
| `python3 tools/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

Every stage saves a database under `build/` and runs again only when the content of its inputs or
its settings change. `build/` may be a link to a cache folder. Detailed routing runs on six threads
and the other stages on eight, fixed in the Makefile, since the router's result depends on its thread
count.

Stage times of run 018 on this machine, with six more cores running DRC draws: synthesis 3.3 min,
floorplan to scan replacement 0.6 min, placement 4.4 min, repair 2.3 min, clock tree 2.9 min, global
route 3.7 min, detailed route 30.2 min, extraction and ECO 3.3 min, finish and GDS 1.7 min, views
3.2 min, `signoff run` 13.2 min on eight jobs and the own checks 12.8 min; 81 min in all. Run 017,
with the machine otherwise idle, took 68 min, 23.9 of them in detailed route.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the register-file models |
| `model/` | the bit-exact reference model |
| `tools/` | generators of the bench cases and the sine table |
| `tests/cases/` | generated bench cases and the damaged inputs of the negative tests |
| `tests/unit/` | unit benches of the fit lane and solver, front end, loop and APB |
| `constraints/` | the SDC for the flow and for both sign-off modes |
| `flow/` | the stack script, synthesis settings, the Tcl stages and the picture generators |
| `scripts/` | the project's own checks and reports, and the CI and sign-off step runners |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, `signoff.csv` and pictures |
