# LINSEY-VTX vertex finder

The vertex finder is one block of a Level-1 track-trigger processor chip. It takes up to 256 tracks
of an event on two 64-bit streams, fills a z0 histogram, and finds up to six vertices one after
another: a seed at the histogram's weighted three-bin peak, the compatible tracks, a linearized 3D
fit with the beam-spot constraint and a 3x3 solve, then removal of the fitted tracks' votes. One event
arrives every 756 core cycles at 841.7 MHz. The block is flat (`vertex_finder`), on ASAP7 with the
metal stack cut at M7, with 24 register-file macros.

<img src="runs/img/routed.png" alt="routed layout: M7 and M6 straps, register files, keep-out and corridor" width="640">

The picture is the final GDS of release 1.1 (`make image` in the ECO's folder, on the build of run
020 d, whose final database equals run 022's by checksum): signal wiring dim, M5 to M7 straps in the
kit's colours, register files outlined in cyan, the keep-out in magenta and the monitor corridor
hatched. `runs/img/` also holds where the ECO's cells went (`eco_cells.png`), a detail of the
keep-out, the clock tree and the global-route congestion (`runs/img/README.rst`).

## State

Release 1.1 is commit `b8a0b4d`, and is the release to integrate. It makes `DROPPED` and
`SPLIT` saturate at 0xFFFFFFFF until the next core reset, where release 1.0.1 wrapped them, and
reads `ID` as 0x56545802 (interface description, Registers). Nothing else changes at the ports.
The change was made as an ECO on the routed database of release 1.0.1: the RTL and test changes
are patches in `eco/`, and `flow/eco.mk` synthesizes the patched RTL, derives the netlist changes
by comparing it with the frozen synthesis, and puts them into the routed database without moving
any other cell (runs 020 and 022).

In a clean clone of `b8a0b4d` with an empty `build/`, `make signoff` built release 1.0.1 to
its views, then the ECO to its views, and judged both: `signoff run` gave SIGNOFF PASS on both
configurations (`signoff/vertex_finder.toml` and `signoff/vertex_finder_eco.toml`), and all
20 of the project's own checks passed on the two final databases. `signoff run --release` then
gave SIGNOFF PASS on both, with nothing pending. The first `make signoff` lost the detailed route
of release 1.0.1 to the machine's out-of-memory killer while other builds ran beside it, and was
run again in the same clone, where it went on from that stage. This is run 022, and the figures
below are from it. `signoff/pending` is empty.

| ECO of release 1.1 (run 022) | value |
|---|---|
| endpoints changed | 66: the data inputs of both 32-bit counters, and read data bits 0 and 1 |
| cells added | 216: 193 from the patched synthesis, 6 slew buffers and 17 hold buffers |
| cells removed | 147, the logic that the change left without a load |
| cells moved or resized | 0; 760 fillers gave way to the new cells |
| nets routed again | 459 by the ECO stage; 862 with the wires that the router moved beside them |
| `frozen` | ports, pins, pin order, outline, placement and clock tree kept |
| `equiv` | the final netlist proved against the synthesis of the patched RTL |
| router | no violation after one attempt, with the two DRT-1231 pins of run 020 routed again from the start |

| slack (ps) | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|
| release 1.0.1, func (run 018) | +24.8 | +194.9 | +277.0 | +15.5 | +10.1 | +1.1 |
| release 1.1, func (run 022) | +24.9 | +197.3 | +277.0 | +14.5 | +10.6 | +4.4 |
| release 1.0.1, shift (run 018) | +959.3 | +1,037.1 | +1,080.6 | +15.5 | +10.1 | +1.1 |
| release 1.1, shift (run 022) | +959.3 | +1,037.2 | +1,080.7 | +14.5 | +10.6 | +4.4 |

TNS is 0 in every mode and corner of both releases. Hold at FF rose because the ECO repaired hold
to a margin of 5 ps, after the router, moving clock wires that the ECO had not touched, had taken
2.3 ps from two untouched endpoints in a first attempt (run 020).

Stage times of the ECO in run 022, on eight threads and six for detailed routing: synthesis of the
patched RTL 3.5 min (beside the frozen build), netlist changes and their proofs 0.3 min, placement,
repair and global route 1.7 min, detailed route 15.7 min in one attempt, finish and GDS 1.4 min,
views 2.7 min; 25 min in all.

Release 1.0.1 (commit `9f84d85`, run 018) is the previous release. `make` still builds its database
exactly, with the same stage prints and checksums as run 018, since its RTL and scripts are
unchanged; `make views` writes its views and `make eco-views` those of release 1.1. Release 1.0
(`0a7e01b`, run 017) passed the same bars, but its GDS held one box on layer 26/0 in the top cell,
the keep-out's placement blockage as the DEF reader writes it.

RTL freeze was declared at commit `5f31d83`. One RTL change followed, at `1ec9214`: a bench case
found `vertex_last` high for one cycle after `rst_n` fell (design review row R25), and it now falls
with `vertex_valid`. The change of release 1.1 is the patch `eco/vertex_finder_1.1_rtl.patch`, and
`rtl/` stays the RTL of release 1.0.1.

The design is flat: it has no hardened partition, so flat timing across a hierarchy does not apply.
The `levels` check of the sign-off reports the same (no macro is a hardened block).

## Releases

| release | commit | build and sign-off | verdicts |
|---|---|---|---|
| 1.1 | `b8a0b4d` | run 022 (`runs/022-release-1.1-build.rst`): `make signoff` from a clean clone with an empty `build/`, run again in the same clone after an out-of-memory stop in the route stage; both releases built and judged, then `signoff run --release` on both configurations | `make signoff` 22 of 22 steps passed, `signoff run` SIGNOFF PASS on both; `--release` SIGNOFF PASS on both, nothing pending |
| 1.0.1 | `9f84d85` | run 018 (`runs/018-release-1.0.1-build.rst`): `make signoff` from a clean clone with an empty `build/`, then `signoff run --release` on that build | `make signoff` 11 of 11 steps passed, `signoff run` SIGNOFF PASS; `--release` SIGNOFF PASS, nothing pending |
| 1.0 | `0a7e01b` | run 017 (`runs/017-release-build.rst`): the same | the same; its GDS has the 26/0 box |

The figures of the targets table below are from the sign-off of release 1.1 in run 022 unless a row
says otherwise. `make eco-views` writes the views of release 1.1 into `build/vertex_finder_eco/views/`,
with their checksums and the commit in the manifest. What is closed and open is listed further down.

| view | file | read back by `make check-views` |
|---|---|---|
| layout | `vertex_finder.gds` | KLayout: 214 cells, nothing above M7, keep-out and corridor clear, no top-cell shape outside the kit's layers |
| netlist | `vertex_finder.v` | OpenROAD: 79,969 instances linked against the kit and the register files |
| abstract | `vertex_finder.lef` | OpenROAD: outline, 313 signal pins, straps at both edges, obstructions on 13 layers with the keep-out and corridor open |
| timing models | `vertex_finder_SS.lib`, `_FF.lib`, `_TT.lib` | OpenROAD: the block's pins and clock-tree arcs, one corner a session |
| parasitics | `vertex_finder_SS.spef`, `_FF.spef`, `_TT.spef` | OpenROAD: every loaded driver annotated |
| constraints | `vertex_finder_func.sdc`, `vertex_finder_shift.sdc` | OpenROAD on the netlist and SPEF, slack at each corner |
| stack script | `stack.tcl` | run by every build |
| manifest | `vertex_finder.manifest` | checksums of the 12 files and the commit |

The integration notes (`doc/integration.rst`) describe how the chip uses each view.

## Targets and results

Every figure comes from the sign-off and the own checks of release 1.1 in run 022 unless its row
names another. The register files have typical-corner views only, so every figure that rests on
them is an estimate: timing on paths that touch them, their power and therefore the IR drop. The
same figures of release 1.0.1 are in run 018.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup, func mode | 841.7 MHz, slack >= 0 at SS, TT and FF | SS +24.9 ps, TT +197.3 ps, FF +277.0 ps; TNS 0 | sign-off `slack` |
| hold, func mode | slack >= 0 | SS +14.5 ps, TT +10.6 ps, FF +4.4 ps; TNS 0 | sign-off `slack` |
| APB clock, 100 MHz, asynchronous to the core clock | slack >= 0; crossings through synchronizers or handshakes only | `pclk` paths: setup +1,046.1 ps at SS, hold +5.1 ps at FF; 316 crossings, all of the listed schemes | `make check-figures`; sign-off `crossings` |
| scan shift mode, 100 MHz | setup and hold >= 0 | setup SS +959.3 ps; hold FF +4.4 ps; removal of `rst_n` +16.2 ps at FF | sign-off `slack` |
| clock uncertainty and OCV | setup 36 ps (`clk`) and 300 ps (`apb_pclk`), hold 8 ps; 5% OCV | as applied: setup 36 and 300 ps, hold 8 ps on both clocks; cell and net derates 0.95 early and 1.05 late, 0.90 and 1.10 on the register files' delays and 1.10 on their checks, at every corner and in both modes | constraints, sections CORE CLOCK, APB CLOCK and DERATES; sign-off `sdc` |
| track streams, port budget | 420 ps outside the block; slack >= 0 | inputs: setup +37.9 ps at SS, hold +3.6 ps at FF; `track_a_ready`, `track_b_ready`: setup +262.4 ps, hold +91.4 ps | `make check-figures` |
| vertex stream, port budget | 600 ps outside the block; slack >= 0 | `vertex_ready`: setup +60.2 ps, hold +17.3 ps; outputs: setup +234.4 ps, hold +65.4 ps | `make check-figures` |
| APB, port budget | 4.0 ns outside the block; slack >= 0 | inputs: setup +1,046.1 ps, hold +10.3 ps; outputs: setup +1,046.1 ps, hold +33.1 ps | `make check-figures` |
| scan and test ports, func mode | 300 ps; slack >= 0 | inputs: setup +598.7 ps, hold +5.1 ps; outputs: setup +624.3 ps, hold +56.4 ps | `make check-figures` |
| port registers' skew | at most 59.4 ps (`clk`) in func mode | `clk` 24.1 ps at FF, `pclk` 18.7 ps at SS; 0 port registers over | sign-off `clocks` |
| clock tree | clock-pin slew at TT <= 60 ps | slew 30.2 ps; `clk` skew 49.6 ps at SS and 48.8 ps at FF on the extracted wires; register files 51.6 to 78.3 ps ahead at FF | sign-off `clocks` and `make check-skew` |
| fit accumulators | each 48-bit add in one core cycle | no multicycle exception; setup +123.5 ps at SS on the sum registers | `make check-figures` |
| slew and load | Liberty's 320 ps | no pin over; worst 303.2 ps at SS | sign-off `electrical` |
| static IR drop | at most 3% per rail | VDD 1.87%, VSS 1.93% (estimate: register-file power from their Liberty) | sign-off `ir` |
| DRC, LVS, antenna | clean | 0 violations of 258 rules on the sampled windows; GDS matches the database; the kit has no antenna rules. Release 1.0.1's GDS: 0 in 67 further draws reaching 314 of 330 windows (runs 019 and 021, see Open) | sign-off; draws, runs 019 and 021 |
| routing | no open, short or router marker; nothing above M7 | 0 of 80,808 nets open, 0 shorts, 0 markers | sign-off `routing` |
| power | reported | 160.2 mW at TT on the workload bench, 147.0 mW of it in the register files (estimate) | sign-off `power` |
| throughput | at most 756 cycles an event | 635 | sign-off `bench` |
| vertex loop | at most 120 cycles an iteration | 104 | sign-off `bench` |
| cells | plan 51,000, ceiling 102,000 (synthesized up to 1.5 times) | 72,167 logic cells in the synthesis of the patched RTL (77,665 in all) with `FIT_LANES` = 2, the minimum; 79,945 placed. Release 1.0.1: 72,688 and 78,213 synthesized, 79,876 placed. The specification's size plan gives them by unit | sign-off `size`; `make report-cells`, run 018 |
| outline | 215.892 x 143.910 um (31,068 to 31,070 um2), fixed at RTL freeze | 215.892 x 143.910 um, 31,069 um2; 50.0% utilization after routing | sign-off `goals` and `placement`, floorplan check |
| pin edges | track streams west clear of the corridor; vertex stream east; APB on the east half and scan and test on the west half of the south edge; clock and reset at the middle of the north edge | track streams west on M4 (y 63.6 to 140.8 um); vertex stream east on M4 (y 68.7 to 75.1 um); APB south on M5 (x 108.0 to 116.6 um); scan and test south on M5 (x 3.1 to 107.9 um); `clk` and `rst_n` north on M5 (x 107.9 to 112.9 um); unchanged from release 1.0.1 (`frozen`) | `make check-figures` and `make check-floorplan`; sign-off `frozen` |
| keep-out | 10 x 10 um on every layer, centred 0.3 W from the west edge at mid-height | (59.768, 66.955) to (69.768, 76.955) um; placement blockage and obstructions on all 14 routing and cut layers | `make check-figures` |
| monitor corridor | 2 um at mid-height from the keep-out to the west edge, M4 and M6 blocked, no pin or strap in it | (0, 70.955) to (59.768, 72.955) um, obstructions on M4 and M6; no pin or strap inside | `make check-figures` and `make check-floorplan` |
| full scan | every register but the synchronizers' flops | 9,320 scan flops of 9,324 registers (the 4 others are the reset synchronizers' flops); 9 chains of 1,072 or 1,073 flops and 738, shifted through | `make check-figures`, `make check-scan` |
| clock gating | in use | 21 clock gates (`ICGx1`) with 6,490 of the 9,324 registers behind them | `make check-figures` |
| SLVT share | at most 28% of cells | 9.19% (7,347 of 79,945) | `make check-slvt` |
| no shape above M7 | GDS and abstract | none in the GDS or the LEF view | `make check-top-layer` |
| RTL coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 control (16 of 20 by the top-level bench alone, which binds at a release); the three survivors are equivalent at the ports | sign-off `mutants` |
| ECO | the change alone; no loss of setup or hold below zero | 216 cells added, 147 removed, none moved or resized; 862 nets rerouted (at most 1,000); pins, pin order, outline, placement and clock tree of release 1.0.1 kept | sign-off `frozen` and `goals` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on both configurations, release 1.1 with 30 checks passed (`frozen` among them) and 4 not applicable, release 1.0.1 with 29 passed and 5 not applicable; the same with `--release` | `signoff run` |

Cells of the final database by kind (`make check-figures`): 67,834 logic cells (repair buffers included), 9,320 scan flops, 4 reset-synchronizer flops, 21 clock gates, 1,886 hold buffers, 814 clock-tree buffers and inverters, 66 tie cells, 24 register files, 5,275 taps and 423,507 fillers.

The synthesized netlist is 42% above the plan's 51,000 cells. The specification's size plan gives
the difference by unit, from the statement of work's estimate to run 018's final database
(`make report-cells`). Most of it is in the fit lanes, the solver and the peak search, and
`FIT_LANES` is already at its minimum of 2. The sign-off's size check holds the count to the
102,000 ceiling.

## Closed and open

Closed:

- release 1.1 (run 022): the change as an ECO on the routed database of release 1.0.1, derived from
  the patched RTL and proved (`flow/eco_patch.py`), with new cells placed in the gaps and no other
  cell moved; `make signoff` from a clean clone with an empty `build/` builds and judges both
  releases, and `signoff run --release` passed on both
- cell insertion on a routed database: the ECO's detailed route finishes, with DRT-1231 met by
  routing the named pins' nets again in new sessions (run 020)
- the bench of release 1.1: the saturation, one increment across the top, a core reset and the new
  `ID` (`make check-eco-counters`, which fails on the 1.0.1 RTL), and the top-level bench and model
  of the copy; the bench of release 1.0.1 still passes on it
- the `vote_busy` mutant that the verification plan had argued equivalent is caught by a bench at
  the ports (`tb/vote_swap_tb.sv`), in both configurations
- the specification's size plan by unit, with run 018's cells by unit (`make report-cells`)
- hold at FF: +4.4 ps in release 1.1, against +1.1 ps in release 1.0.1, since the ECO repaired hold to
  5 ps
- releases 1.0 (run 017) and 1.0.1 (run 018): `make signoff` from a clean clone with an empty
  `build/`, every step passed, and `signoff run --release` on that build, both SIGNOFF PASS
- the GDS holds only the kit's layers (release 1.0.1); the views' read-back fails on any other
- specification, interface description, design review (rows R1 to R25), verification plan and
  integration notes in `doc/`
- bit-exact reference model, generated bench cases, twelve bench runs, coverage and mutant bars; unit
  benches (`make unit`)
- every reset alone, in mid-traffic and with an access in the first cycle after it ends; a core reset
  with `apb_pclk` stopped (R14) and APB accesses during a core reset
- full RTL at full size; RTL freeze, with the one change after it named above
- constraints for both modes with written reasons; the M7 stack; the fixed outline set by value and
  held by the floorplan check; power grid fed at the strap ends; scan replacement, stitching by
  location and again by clock leaf after the tree
- placement, clock tree with the register files clocked ahead, global route without overflow,
  detailed route without markers, ECO threshold swaps, fill, GDS
- hand-off views with a read-back check, and the project's own checks on both final databases: scan
  shift through all nine chains, four-state reset, SLVT share, clock skew on the extracted wires,
  target figures, floorplan, feed points, no shape above M7, views; each seen to fail on a damaged
  input (`make check-own-fails`)

Open:

- the sign-off's DRC deck checks a sample of the die: 66 of its 330 windows of 10 um a run, as the
  command does for a die of this size. On release 1.0.1's GDS, 67 further draws (`--seed 1` to
  `67`, runs 019 and 021) were all clean and reached 314 of the 330 windows; the other 16, 15 of them
  over and between the register files at the north and south edges and one the keep-out's, were in
  none of the 68 draws, so the whole die has not been shown clean. On release 1.1's GDS, the
  sign-off's own sample and seeds 1 to 7 were clean and reached 25 of the 29 windows that hold the
  ECO's cells. Some 63,000 markers a draw in 16 rules that stock blocks break too are
  counted and not judged by it
- the register files have typical views only; their timing, power and IR figures are estimates
- the router moves wires that an ECO does not touch, clock wires among them, by a few picoseconds
  (run 020); the ECO repairs hold to 5 ps for it, which rests on the drift seen in that run
- the threshold-swap stage of the frozen flow (`flow/eco.tcl`) still inserts no cell; cell insertion
  is done by the release ECO's own stages (`flow/eco.mk`)
- data-input hold buffers (1,256 of release 1.0.1's 1,869) come from the spread between clock
  leaves of one tree (40 ps across the free tree at SS), which the tree's settings that were tried
  did not reduce (run 015); the leaf order of the chains ignores the leaves' arrival times
- extra benches count for mutants but not at `--release`, where the `vote_busy` mutant survives
  again (control 16 of 20 there for release 1.1 and 15 of 20 for release 1.0.1, against a bar of 14)
- the monitor corridor's width (the M4 and M6 tracks of a 2 um strip) is the project's choice and has
  not been agreed with the chip
- the views have not been timed at a top level here

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with
its Python module in `$PYTHON_EXE`, Python 3, GNU make and tclsh.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (8 min 37 s from a clean clone of `53b35d5` with an empty HOME, 13 steps passed): model checks, generated files, `signoff run --only lock,design,bench,coverage,mutants`, the 1.1 ECO's patched sources with their model, cases, `signoff run --only lock,design,bench` and the counter bench, the unit benches, the flow through placement with the floorplan check and its negative cases, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan replacement, placement and repair |
| `make final` | clock tree (with the chains stitched again by leaf), global and detailed route, ECO, fill and GDS |
| `make views` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of both modes, the stack script and the manifest |
| `make eco-source`, `make eco-views` | the patched sources of release 1.1 in `build/vertex_finder_eco/source/`; the ECO on the routed 1.0.1 database to its views in `build/vertex_finder_eco/views/` |
| `make check-eco-counters` | the counter bench of release 1.1 on the patched RTL (`make check-eco-counters-fails` runs it on the 1.0.1 RTL, where it must fail) |
| `make signoff` | both releases to their views, then `signoff run` on both configurations and the project's own checks on both final databases, each even when an earlier one fails; non-zero if any failed |
| `make check-views`, `make check-figures` | the views' read-back, and the figures of the targets table that the sign-off does not print |
| `make report-hold` | hold endpoints and hold buffers by class before and after the tree stage's repair |
| `make report-cells` | cells of the final database by unit and kind, the measured column of the specification's size plan |
| `make unit` | the unit benches of the APB block, front end, loop, and fit lane and solver |
| `make images`, `make eco-image` | the pictures in `runs/img/`; run in the ECO's folder (`make image BUILD=build/vertex_finder_eco RELEASE_ECO=1`) for release 1.1, and the ECO's new cells |
| `python3 tools/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

Every stage saves a database under `build/` and runs again only when the content of its inputs or
its settings change. `build/` may be a link to a cache folder. Detailed routing runs on six threads
and the other stages on eight, fixed in the Makefile, since the router's result depends on its thread
count.

Stage times of run 022 on this machine: release 1.0.1's synthesis 2.9 min, floorplan to scan
replacement 0.5 min, placement 4.1 min, repair 2.1 min, clock tree 2.6 min, global route 3.5 min,
detailed route 23.1 min, extraction and ECO 2.0 min, finish 1.1 min; the ECO of release 1.1 25 min
as above; both sign-off runs side by side 13.7 min and the own checks of both releases
18.4 min. Run 018, which built release 1.0.1 alone, took 81 min.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the register-file models |
| `model/` | the bit-exact reference model |
| `tools/` | generators of the bench cases and the sine table |
| `eco/` | the patches of release 1.1 to the RTL and the tests, the ECO's design description and the pins that its route starts with |
| `tests/cases/` | generated bench cases and the damaged inputs of the negative tests |
| `tests/unit/` | unit benches of the fit lane and solver, front end, loop and APB |
| `constraints/` | the SDC for the flow and for both sign-off modes |
| `flow/` | the stack script, synthesis settings, the Tcl stages and the picture generators |
| `scripts/` | the project's own checks and reports, and the CI and sign-off step runners |
| `signoff/` | the sign-off configurations of both releases, the locked limits, the ECO's frozen exceptions (written by `make eco-except`) and the pending list |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, `signoff.csv` and pictures |
