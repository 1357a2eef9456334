Port figures on the extracted clock arrivals
============================================

The constraints pick each clock's budget reference register (``at_mean_arrival``) from the clock
arrivals timed when they are read. The sign-off and the views stage read the extraction first.
``scripts/target_figures.tcl`` read the SDC first and the SPEF after, so the port figures of the
README (``make check-figures``) were measured against registers picked without wire parasitics.
The script now reads both SPEF files before the SDC, prints each clock's reference pin, and fails
where that pin is not the one in the written functional SDC view, or where a clock's budgets count
from more than one pin.

What was run
------------

- ``make final`` and ``make views`` at ``9265c7b`` (whose flow files this commit keeps) in the working tree with an empty ``build/``,
  eight threads. The databases equal release 1.2.1's by checksum (``3_1_placed.odb`` ``ed28bb81``,
  ``4_1_tree.odb`` ``7aa3d3f9``, ``4_cts.odb`` ``6c5a8c1d``, ``6_final.odb`` ``720766da``). Stage times
  were longer than in run 027 on this machine (detailed route 61 min against 33.9).
- Before: a scratch copy of the new script with the old order (SDC, then SPEF), on that database.
- After: ``make check-figures`` with the new script, as committed with this record.
- ``make check-own-fails`` with the two figures cases alone: ``figures_vertex_pin_west.tcl`` and
  ``figures_reference_other.sdc`` (new, a written view that names another ``clk`` register).
- Not run: ``make signoff`` and ``signoff run``. No constraint, flow or layout changed, and no figure
  changes a verdict.

Reference pins
--------------

.. code-block:: text

   before  clk   u_core.u_vertex_loop.u_peak_search.product[1][103]$_DFF_P_/CLK
           pclk  u_config_apb.transfer_config[100]$_DFF_P_/CLK
   after   clk   u_core.g_fit[0].u_fit_lane.q_3[7]$_DFF_P_/CLK
           pclk  u_apb_registers.image_weight[58]$_SDFFE_PN1P_/CLK
   view    clk   u_core.g_fit[0].u_fit_lane.q_3[7]$_DFF_P_/CLK
           pclk  u_apb_registers.image_weight[58]$_SDFFE_PN1P_/CLK

The old order picked other registers for both clocks, and the new check fails on it:

.. code-block:: text

   target_figures: FAIL clk budgets count from {u_core.u_vertex_loop.u_peak_search.product[1][103]$_DFF_P_/CLK}, the written view from {u_core.g_fit[0].u_fit_lane.q_3[7]$_DFF_P_/CLK}
   target_figures: FAIL pclk budgets count from {u_config_apb.transfer_config[100]$_DFF_P_/CLK}, the written view from {u_apb_registers.image_weight[58]$_SDFFE_PN1P_/CLK}

Port figures
------------

Setup at SS and hold at FF, in ps. The before column equals run 027's figures.

.. list-table::
   :header-rows: 1

   * - ports
     - before, setup / hold
     - after, setup / hold
   * - track stream inputs (132)
     - +38.6 / +6.3
     - +37.9 / +6.1
   * - ``track_a_ready``, ``track_b_ready``
     - +209.7 / +58.8
     - +210.5 / +59.0
   * - ``vertex_ready``
     - +70.8 / +38.8
     - +70.1 / +38.6
   * - vertex stream outputs (66)
     - +236.4 / +51.6
     - +237.1 / +51.8
   * - APB inputs (54)
     - +1,032.3 / +5.5
     - +1,032.3 / +7.2
   * - APB outputs (34)
     - +1,032.3 / +32.1
     - +1,032.3 / +32.1
   * - scan and test inputs (11)
     - +535.5 / +8.4
     - +534.8 / +8.3
   * - scan and test outputs (9)
     - +617.7 / +50.0
     - +618.4 / +50.1
   * - ``pclk`` paths
     - +1,032.3 / +5.5
     - +1,032.3 / +7.2
   * - ``clk`` paths
     - +37.7 / +6.2
     - +37.7 / +6.1

The ``clk`` port figures moved by 0.8 ps at most. The APB inputs' hold moved by 1.7 ps, the
difference in clock arrival at FF between the two ``pclk`` reference registers. The fit accumulators (+173.9 ps) and every other figure of the
script are unchanged. All port figures stay positive.

The written shift-mode view (from the same ``make views``) counts its budgets from
``spare_6_flop_1/CLK`` (``clk``) and ``u_config_apb.u_wanted_sync.sync_stage1$_SDFF_PN0_/CLK``
(``pclk``), a spare flop and a synchronizer's first stage. The check compares the functional view
only.

The track inputs' hold at FF now reads +6.1 ps, 0.1 ps under the sign-off's worst func hold at FF
(+6.2 ps, run 027). The sign-off's own reference registers were not read, so the difference is not
traced.

``make check-own-fails`` (figures cases):

.. code-block:: text

   figures_vertex_pin_west: target_figures: FAIL vertex stream pins are on east 66 west 1, not on east only
   figures_reference_other: target_figures: FAIL clk budgets count from {u_core.g_fit[0].u_fit_lane.q_3[7]$_DFF_P_/CLK}, the written view from {u_core.g_fit[1].u_fit_lane.q_3[7]$_DFF_P_/CLK}
