Power of release 1.1
====================

Release 1.1 signed off at 160.2 mW (TT, the workload bench's activity). Before planning the power
work of release 1.2 we split that figure by unit and by kind of cell, and measured how often each
register-file port is enabled. Every figure here comes from run 022: the ECO's final database
(``build/vertex_finder_eco/6_final.odb``) and its sign-off folder
(``build/signoff/vertex_finder_eco``). Nothing was built or simulated again.

``scripts/cells_by_unit.tcl`` now reads a sign-off folder when ``POWER_DIR`` names one:

.. code-block:: text

   DB=build/vertex_finder_eco/6_final.odb POWER_DIR=build/signoff/vertex_finder_eco \
     openroad -exit -no_init -threads 2 scripts/cells_by_unit.tcl

It takes every leaf instance's power from ``power/instances.tsv`` and puts it in the row and
column of the cell table. A register file's instance power is split into its clock pins (rclk and
wclk toggles from ``activity/activity.tcl`` times the 1.345 pJ per edge of its Liberty file) and the
rest, and the fixed ``macro_mw`` of the limits file is added, as the sign-off does. The script fails
when the total differs from the sign-off's ``power_mw`` by more than 0.1 mW, when an instance is
in only one of the database and the table, or when a file, a Liberty group or a pin's activity is
missing. The register files have a typical view only, so every figure that includes them is an
estimate.

Where the power goes
--------------------

.. code-block:: text

   unit                          logic  scan_flop  other_reg        icg       hold clock_tree        tie   rf_clock   rf_other   rf_fixed        tap     filler      total
   ingest and vote               0.774      1.240      0.000      0.004      0.000      0.000      0.000    108.682      3.159     35.200      0.000      0.000    149.059
   lanes and compaction          0.180      1.028      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      1.208
   peak search and removal       0.123      1.267      0.000      0.001      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      1.391
   fit lanes                     1.089      0.729      0.000      0.002      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      1.820
   solver                        0.553      0.505      0.000      0.001      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      1.059
   APB, output and control       0.005      0.219      0.002      0.001      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.227
   clock tree                    0.220      0.000      0.000      0.000      0.000      5.129      0.000      0.000      0.000      0.000      0.000      0.000      5.349
   hold buffers                  0.000      0.000      0.000      0.000      0.125      0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.125
   ...
   total                         2.943      4.989      0.002      0.008      0.125      5.129      0.000    108.682      3.159     35.200      0.000      0.000    160.238
   power: 160.238 mW, report.json power_mw 160.238 mW

The track store and the histogram sit under the front end, so all 24 register files are in the
ingest row. The register-file columns also add up to the sign-off's ``macro_power_mw`` of
147.041 mW. By kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - power (mW)
     - share
   * - register-file clock pins (estimate)
     - 24
     - 108.68
     - 67.8%
   * - register-file fixed ``macro_mw``
     - 
     - 35.20
     - 22.0%
   * - clock tree
     - 814
     - 5.13
     - 3.2%
   * - registers
     - 9,324
     - 4.99
     - 3.1%
   * - register-file other pins and leakage (estimate)
     - 
     - 3.16
     - 2.0%
   * - logic
     - 67,834
     - 2.94
     - 1.8%
   * - hold buffers
     - 1,886
     - 0.13
     - 0.1%
   * - clock gates
     - 21
     - 0.01
     - 0.0%
   * - ties, taps and fillers
     - 428,848
     - 0.00
     - 0.0%

- Nine tenths of the block's power is in the register files, and three quarters of theirs is
  their clock pins. Each pin toggles at 1.6834e9 per second, so each macro takes
  2 x 1.6834e9 x 1.345 pJ = 4.528 mW on rclk and wclk, whatever its enables do.
- The rest of a register file's instance power is almost all the 128.9 uW leakage of its Liberty
  cell (3.094 of the 3.159 mW).
- The 587 dummy loads of the clock tree count as logic by kind and take 0.220 mW. With them the
  tree takes 5.35 mW, which is the sign-off's ``clock_power_mw`` without the clock gates.
- Leakage of the standard cells is 0.14 mW of the sign-off's 3.23 mW, so threshold swaps would
  gain little here.

Register-file ports
-------------------

Duty is the fraction of the workload in which ``ren_in`` or ``wen_in`` is high:

.. code-block:: text

   instance                                                         unit     read_duty write_duty   rclk_per_s   wclk_per_s  clock_mw  other_mw
   u_core.u_front_end.u_histogram.g_bank[0].g_copy[0].u_ram.u_macro ingest      0.1760    0.0645   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[0].g_copy[1].u_ram.u_macro ingest      0.1566    0.0560   1.6834e+09   1.6834e+09     4.528     0.129
   u_core.u_front_end.u_histogram.g_bank[1].g_copy[0].u_ram.u_macro ingest      0.1598    0.0483   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[1].g_copy[1].u_ram.u_macro ingest      0.1499    0.0494   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[2].g_copy[0].u_ram.u_macro ingest      0.1623    0.0508   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[2].g_copy[1].u_ram.u_macro ingest      0.1509    0.0503   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[3].g_copy[0].u_ram.u_macro ingest      0.1589    0.0474   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[3].g_copy[1].u_ram.u_macro ingest      0.1522    0.0517   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[4].g_copy[0].u_ram.u_macro ingest      0.1853    0.0738   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[4].g_copy[1].u_ram.u_macro ingest      0.1614    0.0608   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[5].g_copy[0].u_ram.u_macro ingest      0.1620    0.0504   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[5].g_copy[1].u_ram.u_macro ingest      0.1470    0.0464   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[6].g_copy[0].u_ram.u_macro ingest      0.1640    0.0525   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[6].g_copy[1].u_ram.u_macro ingest      0.1461    0.0455   1.6834e+09   1.6834e+09     4.528     0.129
   u_core.u_front_end.u_histogram.g_bank[7].g_copy[0].u_ram.u_macro ingest      0.1608    0.0493   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_histogram.g_bank[7].g_copy[1].u_ram.u_macro ingest      0.1512    0.0507   1.6834e+09   1.6834e+09     4.528     0.130
   u_core.u_front_end.u_track_store.g_lane[0].u_ram.u_macro         ingest      0.2620    0.0416   1.6834e+09   1.6834e+09     4.528     0.132
   u_core.u_front_end.u_track_store.g_lane[1].u_ram.u_macro         ingest      0.2620    0.0416   1.6834e+09   1.6834e+09     4.528     0.133
   u_core.u_front_end.u_track_store.g_lane[2].u_ram.u_macro         ingest      0.2616    0.0415   1.6834e+09   1.6834e+09     4.528     0.134
   u_core.u_front_end.u_track_store.g_lane[3].u_ram.u_macro         ingest      0.2616    0.0415   1.6834e+09   1.6834e+09     4.528     0.133
   u_core.u_front_end.u_track_store.g_lane[4].u_ram.u_macro         ingest      0.2601    0.0412   1.6834e+09   1.6834e+09     4.528     0.149
   u_core.u_front_end.u_track_store.g_lane[5].u_ram.u_macro         ingest      0.2594    0.0411   1.6834e+09   1.6834e+09     4.528     0.134
   u_core.u_front_end.u_track_store.g_lane[6].u_ram.u_macro         ingest      0.2581    0.0408   1.6834e+09   1.6834e+09     4.528     0.135
   u_core.u_front_end.u_track_store.g_lane[7].u_ram.u_macro         ingest      0.2577    0.0407   1.6834e+09   1.6834e+09     4.528     0.136
   enable low: 3.2613e+10 rclk and 3.8419e+10 wclk edges per second, 95.539 mW

.. list-table::
   :header-rows: 1

   * - register files
     - read duty
     - write duty
     - clock pins now (mW, estimate)
     - with enables low (mW, estimate)
   * - histogram banks (16)
     - 0.146 to 0.185
     - 0.046 to 0.074
     - 72.45
     - 64.77 (30.47 read, 34.31 write)
   * - track store lanes (8)
     - 0.258 to 0.262
     - 0.041 to 0.042
     - 36.23
     - 30.76 (13.40 read, 17.37 write)
   * - all 24
     -
     -
     - 108.68
     - 95.54

A read port is enabled for 16% (histogram) or 26% (track store) of the cycles and a write port for
4% to 7%, yet every port takes its clock in every cycle.

Decision
--------

We gate each register-file port's clock by its own enable in release 1.2: rclk by ``ren_in`` and
wclk by ``wen_in``, through the clock-gate wrapper, one gate per port (48). A gated port keeps only
the edges of its enabled cycles, so the edges removed are the toggles times one minus the duty,
3.26e10 read and 3.84e10 write edges per second in all. At 1.345 pJ each that saves 95.5 mW
(estimate):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1 (mW)
     - with port clocks gated (mW, estimate)
   * - register-file clock pins
     - 108.68
     - 13.14
   * - register-file fixed ``macro_mw``
     - 35.20
     - 35.20
   * - clock tree with its dummy loads
     - 5.35
     - 5.35
   * - registers
     - 4.99
     - 4.99
   * - register-file other pins and leakage
     - 3.16
     - 3.16
   * - logic and hold buffers
     - 2.85
     - 2.85
   * - clock gates
     - 0.01
     - at most 0.06
   * - total
     - 160.24
     - about 64.7

The 14 clock gates on the core clock in run 022 take 0.29 to 1.03 uW each, so 48 more add at most
about 0.05 mW. The saving rests on the register files' typical view, which charges every clock edge
whatever the enables say. A real SRAM would draw less on a disabled cycle, so on silicon the saving
would be smaller. The enables then become clock-gate enable paths, which close earlier than the
macro's own setup by the gate's place in the tree, so their slack must be checked at SS.

Next in size
------------

With the port clocks gated, the fixed ``macro_mw`` (35.2 mW) leads, and the design cannot change it.
After it come the ports' remaining clock edges (13.1 mW) and then these:

- Clock tree, 5.35 mW with its dummy loads. The tree's share that feeds the register-file clock pins
  was not separated here.
- Registers, 4.99 mW. The fit lanes and the solver, which have clock gates, take 0.37 and 0.40 uW
  per register. The lanes and compaction have no clock gate and take 1.11 uW per register (924
  registers, 1.03 mW). Peak search and removal, with one gate on its datapath, take 0.66 uW
  (1,928 registers, 1.27 mW). Gating the
  registers that stay idle between vertices is the next step after the ports. We have not counted
  which registers sit behind each existing gate.
- Hold buffers, 0.13 mW for 1,886 cells. They cost area and routing, not power.

Not done
--------

- No RTL was changed and no sign-off ran on a gated design. The saving is computed from run 022's
  activity, and the gated design's own workload run must confirm it.
- Power is at TT only, as the sign-off measures it, with activity from a run without cell delays,
  so glitch power is left out.
- The workload completes an event every 635 cycles, not every 756 as in the product, so its enables
  are high for more of the time than they will be in the product.
- Release 1.0.1's folder was not measured. Its sign-off total is the same 160.2 mW.
