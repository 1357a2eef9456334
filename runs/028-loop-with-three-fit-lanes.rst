Vertex loop with three fit lanes
================================

The statement of work accepts 1 to 3 fit lanes, and the release is built with 2. This run times the
vertex loop with ``FIT_LANES`` = 3, so that the specification can give the figure.

What was run
------------

The loop's unit bench (``tests/unit/loop/run.sh``, Verilator) on the RTL of commit ``9265c7b``, in a
scratch copy whose bench has ``localparam int FIT_LANES = 3``. Nothing else was changed, and the
change was not committed. The fit lanes, the solver and the top-level bench did not run with 3 lanes,
and nothing was synthesized or laid out.

Result
------

The bench passed. Its longest iterations:

.. code-block:: text

   80 compatible tracks         vertices 2 iterations 2 longest iteration 76 cycles
   64 accepted in rows 24-31    vertices 1 iterations 1 longest iteration 93 cycles
   nine rows of seven           vertices 1 iterations 1 longest iteration 95 cycles
   FIGURE iteration_cycles 95
   PASS loop unit test

.. list-table::
   :header-rows: 1

   * - case
     - 2 fit lanes (release)
     - 3 fit lanes
   * - longest iteration, nine rows of seven compatible tracks
     - 104
     - 95

The two-lane figure is the release's (sign-off ``bench``, run 027). With three lanes a row of seven
accepted tracks drains in three cycles, not four, so the nine rows stall 18 cycles instead of 27 and
the store pass takes 50 cycles in place of 59. That is the phase table of the specification worked
with ceil(a/3), and it gives the 95 cycles that the bench measured.
