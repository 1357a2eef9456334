# LINSEY-VTX vertex finder

The vertex finder is one block of a Level-1 track-trigger processor chip. It takes up to 256 tracks
of an event on two 64-bit streams, fills a z0 histogram, and finds up to six vertices one after
another: a seed at the histogram's weighted three-bin peak, the compatible tracks, a linearized 3D
fit with the beam-spot constraint and a 3x3 solve, then removal of the fitted tracks' votes. One event
arrives every 756 core cycles at 841.7 MHz. The block is flat (`vertex_finder`), on ASAP7 with the
metal stack cut at M7, with 24 register-file macros.

<img src="runs/img/routed.png" alt="routed layout: M7 and M6 straps, register files, keep-out and corridor" width="640">

The picture is the final GDS of release 1.2.1 (`make image`, run 027): signal wiring dim, M5 to M7
straps in the kit's colours, register files outlined in cyan, the keep-out in magenta and the
monitor corridor hatched. `runs/img/` also holds the clock tree (`clock_tree.png`), the spare-cell
groups, a detail of the keep-out and the global-route congestion (`runs/img/README.rst`).

## State

Release 1.2.1 is commit `8d22b4e`. It is release 1.2's placement (the placed database's checksum,
`ed28bb81`, is release 1.2's) with a new clock tree, hold repair and routing, and it differs from
release 1.2 in those only: the RTL, the constraints, the function at the ports and `ID`
(0x56545802) are release 1.2's. The tree stage now plans the tree from its measured spread
(run 026): the tree builder splits each tree until a branch holds at most 10 loads, the spare
flops join the tree after it is built, the trees are aligned whole by their root delay, and the
hold repair uses the kit's delay cells. The scan chains end on their own southmost flops, and the
hold closing stage repeats on each route's extraction until no endpoint is under its target.

`make signoff` ran once from a clean clone of `8d22b4e` with an empty `build/`, alone on the
machine (run 027): `signoff run` gave SIGNOFF PASS (29 checks passed, 5 not applicable) and all 12 own checks passed, 13 of 13 steps. `signoff run --release` then gave SIGNOFF PASS.
The figures below come from run 027, release 1.2's from run 025 and release 1.1's from run 022.
The port figures in Targets and results come from run 029: `make check-figures` on a rebuild of
release 1.2.1's final database (same checksum, `720766da`), with the parasitics read before the
constraints, so that each clock's budgets count from the register of the written SDC view.

| release 1.1 (run 022), 1.2 (run 025) and 1.2.1 (run 027) | 1.1 | 1.2 | 1.2.1 |
|---|---|---|---|
| `clk` skew at FF / SS, extracted wires (`make check-skew`; check: 60 ps at FF) | 48.8 / 49.6 ps | 60.9 / 70.0 ps | 28.7 / 36.0 ps |
| hold buffers (scan / data / other / mixed; `make report-hold`) | 1,886 (550 / 1,266 / 3 / 67) | 2,506 (614 / 1,778 / 6 / 108) | 1,031 (338 / 645 / 4 / 44) |
| setup, func, SS / TT / FF | +24.9 / +197.3 / +277.0 ps | +32.9 / +227.7 / +309.4 ps | +37.7 / +223.9 / +306.1 ps |
| hold, func, SS / TT / FF | +14.5 / +10.6 / +4.4 ps | +15.3 / +10.5 / +3.7 ps | +18.9 / +10.9 / +6.2 ps |
| setup, shift, SS / TT / FF | +959.3 / +1,037.2 / +1,080.7 ps | +963.7 / +1,042.3 / +1,085.2 ps | +950.8 / +1,036.1 / +1,080.6 ps |
| hold, shift | as func | as func | as func |
| clock-pin slew at TT (limit 60 ps) | 30.2 ps | 46.0 ps | 52.3 ps |
| port registers' skew, `clk`, FF | 24.1 ps | 27.9 ps | 12.5 ps |
| power at TT, workload bench (estimate) | 160.2 mW | 64.6 mW | 64.5 mW (goal 90 mW) |
| IR drop, VDD / VSS (estimate) | 1.87% / 1.93% | 0.97% / 0.93% | 0.95% / 0.95% |
| cycles an event / an iteration | 635 / 104 | 635 / 104 | 635 / 104 |
| mutants: all, control, control at `--release` | 30/30, 17/20, 16/20 | 30/30, 16/20, 15/20 | 30/30, 16/20, 15/20 |
| own checks in `make signoff` | 12 of 12 | 10 of 12 | 12 of 12 |

TNS is 0 in every mode and corner of all three releases. Hold at FF is set by the hold closing
stage's own 5 ps target on the flow's extraction (+5.5 ps after its last route, +6.2 ps in the
sign-off); release 1.2 had left it to the router's drift (+3.7 ps). The clock-pin slew rose from
46.0 to 52.3 ps at TT, at a register of the configuration's pending bank, inside the 60 ps limit
(Open). The register files have typical views only, so the power, the IR drop and paths that touch
them are estimates.

The design is flat: it has no hardened partition, so flat timing across a hierarchy does not apply.

## Releases

| release | commit | build and sign-off | verdicts |
|---|---|---|---|
| 1.2.1 | `8d22b4e` | run 027 (`runs/027-release-1.2.1-build.rst`): `make signoff` from a clean clone with an empty `build/`, alone on the machine, then `signoff run --release` | `make signoff` 13 of 13 steps passed, `signoff run` SIGNOFF PASS, `signoff/pending` empty; `--release` SIGNOFF PASS |
| 1.2 | `8be8d7a` | run 025 (`runs/025-release-1.2-build.rst`): `make signoff` from a clean clone with an empty `build/`, alone on the machine, then `signoff run --release` | `make signoff` 11 of 13 steps passed (skew and floorplan own checks open, in `signoff/pending`), `signoff run` SIGNOFF PASS; `--release` SIGNOFF PASS |
| 1.1 | `b8a0b4d` | run 022: `make signoff` from a clean clone; release 1.0.1 and the ECO built and judged, then `--release` on both configurations | `make signoff` 22 of 22 steps passed, SIGNOFF PASS on both; `--release` SIGNOFF PASS on both |
| 1.0.1 | `9f84d85` | run 018: the same for release 1.0.1 alone | `make signoff` 11 of 11 steps passed, SIGNOFF PASS; `--release` SIGNOFF PASS |
| 1.0 | `0a7e01b` | run 017: the same | the same; its GDS has one box on layer 26/0 |

Main builds release 1.2.1. The older releases are rebuilt from their own commits: clone the
repository, check out `8be8d7a` (release 1.2), `9f84d85` or `b8a0b4d`, link or leave an empty
`build/`, and run `make signoff`. At `b8a0b4d`
that builds release 1.0.1 first and then the ECO of release 1.1 on its routed database, and judges
both. Their run records stay in `runs/`. The ECO stages (`flow/eco.mk`) stay on main for an ECO on
release 1.2.1, with the base build and the patches as settings (integration notes, ECOs).

`make views` writes the views of release 1.2.1 into `build/vertex_finder/views/`, with their checksums
and the commit in the manifest.

| view | file | read back by `make check-views` |
|---|---|---|
| layout | `vertex_finder.gds` | KLayout: nothing above M7, keep-out and corridor clear, no top-cell shape outside the kit's layers |
| netlist | `vertex_finder.v` | OpenROAD: linked against the kit and the register files |
| abstract | `vertex_finder.lef` | OpenROAD: outline, 313 signal pins, straps at both edges, obstructions on 13 layers with the keep-out and corridor open |
| timing models | `vertex_finder_SS.lib`, `_FF.lib`, `_TT.lib` | OpenROAD: the block's pins and clock-tree arcs, one corner a session |
| parasitics | `vertex_finder_SS.spef`, `_FF.spef`, `_TT.spef` | OpenROAD: every loaded driver annotated |
| constraints | `vertex_finder_func.sdc`, `vertex_finder_shift.sdc` | OpenROAD on the netlist and SPEF, slack at each corner |
| stack script | `stack.tcl` | run by every build |
| manifest | `vertex_finder.manifest` | checksums of the 12 files and the commit |

The integration notes (`doc/integration.rst`) describe how the chip uses each view.

## Targets and results

Every figure comes from the sign-off and the own checks of release 1.2.1 in run 027 unless its row
names another. The register files have typical-corner views only, so every figure that rests on
them is an estimate: timing on paths that touch them, their power and therefore the IR drop. The
same figures of release 1.1 are in run 022.

| target | limit | measured | from |
|---|---|---|---|
| power | at most 90 mW at TT on the workload bench (release 1.2's goal) | 64.5 mW, of which 51.5 mW in the register files (35.2 mW fixed `macro_mw`, 13.1 mW clock pins), 4.8 mW clock tree, 5.0 mW registers, 0.03 mW hold cells (estimate); 64.6 mW in release 1.2, 160.2 mW in release 1.1 | sign-off `power` and `goals`; `make report-power` |
| core clock, setup, func mode | 841.7 MHz, slack >= 0 at SS, TT and FF | SS +37.7 ps, TT +223.9 ps, FF +306.1 ps; TNS 0 | sign-off `slack` |
| hold, func mode | slack >= 0 | SS +18.9 ps, TT +10.9 ps, FF +6.2 ps; TNS 0 | sign-off `slack` |
| APB clock, 100 MHz, asynchronous to the core clock | slack >= 0; crossings through synchronizers or handshakes only | `pclk` paths: setup +1,032.3 ps at SS, hold +7.2 ps at FF (run 029); crossings all of the listed schemes | `make check-figures`; sign-off `crossings` |
| scan shift mode, 100 MHz | setup and hold >= 0 | setup SS +950.8 ps; hold FF +6.2 ps | sign-off `slack` |
| clock uncertainty and OCV | setup 36 ps (`clk`) and 300 ps (`apb_pclk`), hold 8 ps; 5% OCV | as applied: setup 36 and 300 ps, hold 8 ps on both clocks; cell and net derates 0.95 early and 1.05 late, 0.90 and 1.10 on the register files' delays and 1.10 on their checks, at every corner and in both modes | constraints, sections CORE CLOCK, APB CLOCK and DERATES; sign-off `sdc` |
| track streams, port budget | 420 ps outside the block; slack >= 0 | inputs: setup +37.9 ps at SS, hold +6.1 ps at FF; `track_a_ready`, `track_b_ready`: setup +210.5 ps, hold +59.0 ps (run 029) | `make check-figures` |
| vertex stream, port budget | 600 ps outside the block; slack >= 0 | `vertex_ready`: setup +70.1 ps, hold +38.6 ps; outputs: setup +237.1 ps, hold +51.8 ps (run 029) | `make check-figures` |
| APB, port budget | 4.0 ns outside the block; slack >= 0 | inputs: setup +1,032.3 ps, hold +7.2 ps; outputs: setup +1,032.3 ps, hold +32.1 ps (run 029) | `make check-figures` |
| scan and test ports, func mode | 300 ps; slack >= 0 | inputs: setup +534.8 ps, hold +8.3 ps; outputs: setup +618.4 ps, hold +50.1 ps (run 029) | `make check-figures` |
| port registers' skew | at most 59.4 ps (`clk`) in func mode | `clk` 12.5 ps at FF, 17.6 ps at SS; 0 port registers over | sign-off `clocks` |
| clock tree | clock-pin slew at TT <= 60 ps | slew 52.3 ps (46.0 ps in release 1.2); `clk` skew 36.0 ps at SS and 28.7 ps at FF on the extracted wires (own check 60 ps at FF; release 1.2: 70.0 and 60.9 ps); register files 44.2 to 72.7 ps ahead at FF | sign-off `clocks` and `make check-skew` |
| fit accumulators | each 48-bit add in one core cycle | no multicycle exception; setup +173.9 ps at SS on the sum registers | `make check-figures` |
| slew and load | Liberty's 320 ps | no pin over | sign-off `electrical` |
| static IR drop | at most 3% per rail | VDD 0.95%, VSS 0.95% (estimate: register-file power from their Liberty) | sign-off `ir` |
| DRC, LVS, antenna | clean | 0 violations on the sampled windows; GDS matches the database; the kit has no antenna rules. See Open for the windows never drawn | sign-off |
| routing | no open, short or router marker; nothing above M7 | 0 opens, 0 shorts, 0 markers | sign-off `routing` |
| throughput | at most 756 cycles an event; 635 in release 1.1, not to grow | 635 | sign-off `bench` and `goals` |
| vertex loop | at most 120 cycles an iteration; 104 in release 1.1, not to grow | 104 | sign-off `bench` and `goals` |
| cells | plan 51,000, ceiling 102,000 (synthesized up to 1.5 times) | 72,923 logic cells synthesized (78,491 in all) with `FIT_LANES` = 2, the minimum; 79,420 placed | sign-off `size`; `make report-cells` |
| outline | 215.892 x 143.910 um (31,068 to 31,070 um2), fixed at RTL freeze | 215.892 x 143.910 um, 31,069 um2; 50.1% utilization after routing | sign-off `goals` and `placement`, floorplan check |
| pin edges | track streams west clear of the corridor; vertex stream east; APB on the east half and scan and test on the west half of the south edge; clock and reset at the middle of the north edge | track streams west on M4 (y 63.6 to 140.8 um); vertex stream east on M4 (y 68.7 to 75.1 um); APB south on M5 (x 108.0 to 116.6 um); scan and test south on M5 (x 3.1 to 107.9 um); `clk` and `rst_n` north on M5 (x 107.9 to 108.0 um); as in release 1.1 | `make check-figures` and `make check-floorplan` |
| keep-out | 10 x 10 um on every layer, centred 0.3 W from the west edge at mid-height | (59.768, 66.955) to (69.768, 76.955) um; placement blockage and obstructions on all 14 routing and cut layers | `make check-figures` |
| monitor corridor | 2 um at mid-height from the keep-out to the west edge, M4 and M6 blocked, no pin or strap in it | (0, 70.955) to (59.768, 72.955) um, obstructions on M4 and M6 | `make check-figures` and `make check-floorplan` |
| full scan | every register but the synchronizers' flops | 9,320 scan flops of 9,324 registers (the 4 others are the reset synchronizers' flops); 9 chains of 1,072 or 1,073 flops and 738; the 80 spare flops in none | `make check-figures`, `make check-scan` |
| clock gating | in use | 69 clock gates: the 21 of release 1.1 with 6,490 of the 9,324 registers behind them, and 48 on the register files' clock pins | `make check-figures` |
| spare cells | for metal-only ECOs | 40 groups of 17 cells on a 25 um grid, 680 cells | `make check-figures`; `runs/img/spare_cells.png` |
| SLVT share | at most 28% of cells | 11.65% (9,176 of 78,740) | `make check-slvt` |
| no shape above M7 | GDS and abstract | none in the GDS or the LEF view | `make check-top-layer` |
| RTL coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 30 of 30, 16 of 20 control (15 of 20 by the top-level bench alone, which binds at a release); the survivors are equivalent at the ports (verification plan) | sign-off `mutants` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed and 5 not applicable; the same with `--release` | `signoff run` |

## Closed and open

Closed:

- release 1.2.1 (run 027): the `clk` skew at FF on the extracted wires from 60.9 ps (release 1.2)
  to 28.7 ps, and 36.0 ps at SS (70.0 ps); the scan chains end within the floorplan check's bound;
  hold buffers from 2,506 to 1,031 (release 1.1: 1,886); hold at FF +6.2 ps, set by the hold closing
  stage's own target; both rows of `signoff/pending` closed, and the list is empty
- the diagnosis (run 026, `make report-clock-tree`): the tree builder's last H-tree branches of up
  to 18 leaves over some 50 um, which the routed wires made later still; the ungated tree one delay
  buffer late; the spare flops clustered with far registers; and the hold need by the trees that
  launch and capture it, a third of it at the track streams' input registers
- the hold closing stage takes every endpoint under its target, or stops the build; it runs again
  on each route's extraction until none is left
- the repeated procedures of the ECO stages, the pictures and the clock checks are shared
  (`flow/eco_common.tcl`, `flow/picture_boxes.tcl`, `scripts/clock_timing.tcl`)
- release 1.2 (run 025): power at TT on the workload bench from 160.2 mW (release 1.1) to 64.6 mW,
  against the goal of 90 mW, with the register files' clocks gated by their enables; 40 spare groups
  for metal-only ECOs; the power measurement by unit and kind (`make report-power`, run 023); the
  gated wrappers' unit bench (`make unit`, bench `macro_gate`)
- the ECO stages take the base build and the patches as settings, and their repair no longer
  resizes or moves a cell of the base layout (checked in the stage); the 1.1 patches are part of the
  sources, and the counter bench runs on `rtl/` (`make check-counters`, failing on the wrapping
  counters of release 1.0.1)
- releases 1.2 (run 025), 1.1 (run 022), 1.0.1 (run 018) and 1.0 (run 017), each from a clean
  clone, `make signoff` and `signoff run --release`, all SIGNOFF PASS
- specification, interface description, design review (rows R1 to R33), verification plan and
  integration notes in `doc/`
- bit-exact reference model, generated bench cases, twelve bench runs and two extra benches
  (`tb/vote_swap_tb.sv`, and the top-level testbench with the case `reset_status`), coverage and
  mutant bars; unit benches (`make unit`)
- the counter copies after an APB reset and then a core reset with no event between: they must
  stay 0 (case `reset_status`, `make check-status-reset`). With the status request set instead of
  cleared in a core reset, which the twelve runs passed, the case fails (`make
  check-status-reset-fails`, run 031)
- constraints for both modes with written reasons; the M7 stack; the fixed outline held by the
  floorplan check; power grid fed at the strap ends; scan replacement, stitching by location and again
  by clock leaf after the tree
- hand-off views with a read-back check, and the project's own checks on the final database: scan
  shift through all nine chains, four-state reset, SLVT share, clock skew on the extracted wires,
  target figures, power by unit and kind, floorplan, feed points, no shape above M7, views, the
  counter bench and the case `reset_status`; each seen to fail on a bad input (`make
  check-own-fails`, `make ci-flow`, `make check-counters-fails`, `make check-status-reset-fails`)

Open:

- the clock-pin slew at TT rose from 46.0 ps (release 1.2) to 52.3 ps, at
  `u_config_core.config_pending[100]`, under the 60 ps limit. The pending bank's 211 registers
  lie across the die on nine leaves of their own gate's tree; the tree stage does not bound a
  leaf's slew itself
- hold at the track streams' inputs reads +6.1 ps at FF in `make check-figures` (run 029), 0.1 ps
  under the sign-off's worst func hold at FF (+6.2 ps, run 027); the difference was not traced
- in the written shift-mode SDC view the budgets count from a spare flop's clock pin
  (`spare_6_flop_1/CLK`, `clk`) and from a synchronizer's first stage
  (`u_config_apb.u_wanted_sync.sync_stage1$_SDFF_PN0_/CLK`, `apb_pclk`). The constraints pick the
  register nearest the mean arrival from every register clock pin, spares and synchronizers
  included, so an ECO that uses that spare would move the shift budgets' reference. The functional
  view is not affected (run 029)
- the tree builder's fanout bound is set with `set_max_fanout` in the tree stage's session, since
  the builder has no option of its own for it; the bound is not in the constraints, and later stages
  read the SDC without it
- the hold closing stage's detailed route needed four attempts in the working build (DRT-1231 on a
  scan-enable or data pin of an untouched flop each time), so the pins are listed in
  `flow/hold_unroute.txt` and the release build starts with them; the stage's two routes took most
  of its time (47.0 min in run 027, against 18.4 min in run 025)
- the power steps after the clock gates were not taken, since the goal was met: the clock tree,
  registers idle between vertices and hold cells are measured in run 027 (`make report-power`)
- the sign-off's DRC deck checks a sample of 66 of the die's 330 windows a run. On release 1.0.1's
  GDS 68 draws reached 314 windows, and the 16 others (16, 35, 38, 48, 160, 268, 290, 291, 299, 302,
  313, 314, 315, 319, 321 and 324: 15 over the register files at the north and south edges and the
  keep-out's) were in none, since the command's ASAP7 draw favours windows with more signal wiring.
  On the GDS of releases 1.2 and 1.2.1 only the sign-off's own sample was drawn
- the register files have typical views only; their timing, power and IR figures are estimates
- extra benches count for mutants but not at `--release`, where the `vote_busy` mutant survives
  (control 15 of 20 there, against a bar of 14)
- an ECO's repair leaves base cells alone, so a new load on a critical base net is not repaired
  (35 ps of setup in a trial on release 1.1's build); `flow/eco_patch.py` names new cells `eco_*`,
  which a second ECO on an ECO'd base would repeat
- the monitor corridor's width is the project's choice and has not been agreed with the chip
- the views have not been timed at a top level here

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with
its Python module in `$PYTHON_EXE`, Python 3, GNU make and tclsh.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (11 steps passed in 12 min from a clean clone of `fb61437` with an empty HOME): model checks, generated files, `signoff run --only lock,design,bench,coverage,mutants`, the counter bench and its failing case, the case `reset_status` and its failing case, the flow through placement with the floorplan check and its negative cases, `signoff run --early` on the placed database, and the unit benches |
| `make place` | synthesis, floorplan, power grid, scan replacement, placement with the spare groups, and repair |
| `make final` | clock tree (branch fanout bound, spare flops hung after it, trees aligned, the chains stitched again by leaf and the register files' clock gates hung on the tree), global and detailed route, threshold swaps, hold closing, fill and GDS |
| `make views` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of both modes, the stack script and the manifest |
| `make signoff` | the views, then `signoff run` and the project's own checks, each even when an earlier one fails; non-zero if any failed |
| `make check-views`, `make check-figures` | the views' read-back, and the figures of the targets table that the sign-off does not print |
| `make report-power` | power of a sign-off folder by unit and kind, and each register-file port's duty (`POWER_RUN`, `POWER_DB`) |
| `make report-hold` | hold endpoints and hold buffers by class (`HOLD_DBS`) |
| `make report-clock-tree` | clock arrivals by unit, tree and leaf, the tree cells to the earliest and latest register, the register files' hook-ups, clock-pin slew, and hold need by launching and capturing tree (`CLOCK_DB`, and `SPEF_SLOW`, `SPEF_FAST` for extracted wires) |
| `make report-cells` | cells of the final database by unit and kind |
| `make check-counters` | the counter bench on `rtl/` (`make check-counters-fails` must see it fail on the wrapping counters) |
| `make check-status-reset` | the top-level testbench with the case `reset_status` on `rtl/` (`make check-status-reset-fails` must see it fail with the status request set in a core reset) |
| `make unit` | the unit benches of the APB block, front end, loop, fit lane and solver, and the gated register-file wrappers |
| `make eco-route` and the other `eco-*` targets | an ECO on a routed release, with `ECO_PATCHES`, `ECO_NAME`, `ECO_BASE` and `ECO_UNROUTE` (integration notes, ECOs) |
| `make images`, `make image-spares` | the pictures in `runs/img/` |
| `python3 tools/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

Every stage saves a database under `build/` and runs again only when the content of its inputs or
its settings change. `build/` may be a link to a cache folder. Detailed routing runs on six threads
and the other stages on eight, fixed in the Makefile, since the router's result depends on its thread
count.

Stage times of run 027 on this machine, alone: synthesis 3.5 min, floorplan to scan replacement
0.8 min, placement 4.3 min, repair 2.3 min, clock tree 4.1 min, global route 2.6 min, detailed route
33.9 min, threshold swaps 2.9 min, hold closing 47.0 min (two routes of about 22 min for 3 and 1
buffers), finish and GDS 1.9 min, views 3.1 min, sign-off 15.6 min, own checks 13.2 min; 135 min for
`make signoff` in all (run 025: 88 min), and 16 min for `--release`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench, the counter bench, the vote-swap bench and the register-file models |
| `model/` | the bit-exact reference model |
| `tools/` | generators of the bench cases and the sine table |
| `tests/cases/` | generated bench cases and the bad inputs of the negative tests |
| `tests/unit/` | unit benches of the fit lane and solver, front end, loop, APB and the gated register-file wrappers |
| `constraints/` | the SDC for the flow and for both sign-off modes |
| `flow/` | the stack script, synthesis settings, the Tcl stages, the ECO stages and the picture generators |
| `scripts/` | the project's own checks and reports, and the CI and sign-off step runners |
| `signoff/` | the sign-off configuration, the locked limits, the feed points and the pending list |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, `signoff.csv` and pictures |
