Release 1.2 build
=================

Release 1.2 is commit ``8be8d7a``. ``make signoff`` ran once in a clean clone of it with an empty
``build/`` (a link to an empty cache folder), alone on the machine, on eight threads and six for
detailed routing. It started at 05:58 and ended at 07:26 (88 min). ``signoff run --release`` then ran
on the same build into its own folder (12 min).

The placed and final databases have the checksums of the working build of run 024 (``ed28bb81`` and
``ac7efcc7``), and the global-route, hold and finish prints equal that build's. The hold stage routed in its first attempt, with
the two DRT-1231 pins of run 024 routed again from the start.

.. code-block:: text

   route: slow setup WNS -16.5 ps TNS -53.3 ps, hold WNS 18.6 ps TNS 0.0 ps      (global route)
   route: 0 violations after detailed routing
   eco: not mended, hold u_core.u_vertex_loop.u_removal.difference[1][167]$_DFFE_PP_/SI -1.5 ps
   hold: 18 endpoints under 5 ps
   hold: 18 buffers placed, 38 nets to route again
   eco: 0 violations after detailed routing
   finish: slow setup WNS 34.5 ps TNS 0.0 ps, hold WNS 15.3 ps TNS 0.0 ps
   finish: fast setup WNS 315.5 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vertex_finder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 11 passed, 2 failed
   FAIL skew (log: build/signoff-steps/skew.log)
   FAIL floorplan (log: build/signoff-steps/floorplan.log)
   SIGNOFF PASS vertex_finder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

``make signoff`` counts 13 steps: the sign-off and 12 own checks. Two own checks failed, and both
stand in ``signoff/pending`` with their figures:

.. code-block:: text

   clock_skew: clk at fast, 8664 registers, insertion mean 186.7 ps, range 163.9 to 224.9 ps, skew 60.9 ps (SPEF)
   clock_skew: FAIL 1 misses, first: skew 60.9 ps at fast, above 60 ps
   FAIL  scan_balance  core chains of {1072 1073 1073 1073 1072 1073 1073 1073} flops, APB chain of 738: {chain 8 ends at y 37.3, its flops span 31.1 to 53.5}

- Skew. A probe on the final database (the check's arrivals, listed by register) puts the earliest
  registers in the peak search (``read_data_held``, 163.9 ps) and the latest in fit lane 0's input
  registers (224.9 ps). Without the 80 spare flops the skew is the same, 60.9 ps. Release 1.1 read
  48.8 ps. The tree keeps release 1.1's settings. The cause of the wider spread was not found in this
  run.
- Chain end. The APB chain's last flop lies 0.6 um above the quarter of the chain's height span from
  its south end that the check allows. The order comes from the tree stage's leaf order
  (``flow/scan_reorder.tcl``), which puts the southmost flop of the last leaf last, not the chain's.

Both need a new build from the tree stage, which did not fit in this session beside the release
build. Neither is a sign-off check, and the sign-off's ``slack``, ``clocks`` and ``routing`` pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 022)
     - release 1.2 (run 025)
   * - power at TT, workload bench
     - 160.2 mW
     - 64.6 mW (goal 90 mW)
   * - setup, func, SS / TT / FF
     - +24.9 / +197.3 / +277.0 ps
     - +32.9 / +227.7 / +309.4 ps
   * - hold, func, SS / TT / FF
     - +14.5 / +10.6 / +4.4 ps
     - +15.3 / +10.5 / +3.7 ps
   * - setup, shift, SS / TT / FF
     - +959.3 / +1,037.2 / +1,080.7 ps
     - +963.7 / +1,042.3 / +1,085.2 ps
   * - hold, shift
     - as func
     - as func
   * - IR drop, VDD / VSS
     - 1.87% / 1.93%
     - 0.97% / 0.93%
   * - clock-pin slew at TT
     - 30.2 ps
     - 46.0 ps (``u_apb_registers.committed[142]``)
   * - port registers' skew, ``clk``, FF
     - 24.1 ps
     - 27.9 ps
   * - ``clk`` skew at FF (``make check-skew``)
     - 48.8 ps
     - 60.9 ps
   * - register files' clock advance at FF
     - 51.6 to 78.3 ps
     - 53.7 to 78.4 ps
   * - hold buffers
     - 1,886
     - 2,506
   * - placed cells, utilization
     - 79,945, 50.0%
     - 80,971, 50.4%
   * - SLVT share
     - 9.19%
     - 11.56%
   * - mutants, all / control / control at ``--release``
     - 30 of 30 / 17 of 20 / 16 of 20
     - 30 of 30 / 16 of 20 / 15 of 20
   * - coverage, lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.1%

TNS is 0 in every mode and corner. The power, the IR drop and every path that touches a register
file rest on the register files' typical-only views, so they are estimates.

Power by kind (``make report-power`` on the release's sign-off folder):

.. code-block:: text

   register-file clock pins         13.143 mW   20.3 %      (release 1.1: 108.682 mW)
   register-file other pins          3.161 mW    4.9 %
   register-file macro_mw           35.200 mW   54.5 %
   clock tree                        4.806 mW    7.4 %      (5.129 mW)
   clock gates                       0.095 mW    0.1 %      (0.008 mW)
   registers                         4.986 mW    7.7 %      (4.991 mW)
   logic                             3.004 mW    4.6 %      (2.943 mW)
   hold buffers                      0.143 mW    0.2 %      (0.125 mW)
   spare                             0.085 mW    0.1 %
   power: 64.624 mW, report.json power_mw 64.624 mW

By unit, the ingest row (with the track store and histogram) falls from 149.1 to 53.6 mW, the other
unit rows stay within 0.04 mW of run 023, and the clock-tree row falls from 5.35 to 5.03 mW. The
port duties read as in run 023, since the function is the same, and each port's clock now toggles
only in its enabled cycles
(``enable low: 4.2e+03 rclk and 1.1e+03 wclk edges per second``, the rounding of the activity).

Hold buffers by class (``make report-hold`` on the final databases, placement estimates at FF):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - scan input (SI)
     - 550
     - 614
   * - data input (D)
     - 1,266
     - 1,778
   * - other
     - 3
     - 6
   * - mixed
     - 67
     - 108

The data-input buffers rose with the spread between the tree's leaves, which the skew check shows.

Stage times
-----------

Synthesis 2.9 min, floorplan to scan replacement 0.5 min, placement 3.3 min, repair 1.8 min, clock tree
2.7 min, global route 4.4 min, detailed route 23.4 min, threshold swaps 2.5 min, hold closing 18.4 min
(1.0 for the buffers, 17.4 for the route), finish and GDS 1.4 min, views 2.4 min; the sign-off 12.7
min and the own checks 10.8 min.

Not run here: more DRC draws on release 1.2's GDS (the sign-off's own sample of 66 windows only).
