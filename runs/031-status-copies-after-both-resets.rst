Status copies after both resets
===============================

The interface description (Registers) has an APB reset set the counter copies to 0 until the next
event. A core reset moves no counts to the APB side by itself, so the copies must still read 0 after
an APB reset and then a core reset with no event between. No case checked this. This run shows that
the new case ``reset_status`` checks it, on the RTL and on a copy with the status request set
instead of cleared in a core reset (``tests/cases/status_request_set_in_reset.patch``).

What was run
------------

All runs are on the RTL of commit ``0c781da`` (the same as that of release 1.2.1), or on a copy of
it with the patch applied. Nothing was synthesized or laid out.

1. ``signoff run signoff/vertex_finder.toml --only design,bench`` on a clean clone of ``92271cf``
   with the patch's change made, before the case existed.
2. ``make check-status-reset`` and ``make check-status-reset-fails`` on ``0c781da``, and
   ``make check-counters`` and ``make check-counters-fails``, whose recipes now share the same
   macros.
3. ``signoff run signoff/vertex_finder.toml --only lock,design,bench,coverage,mutants -j 4 --out
   build/signoff/f31``, the CI function step, with the case as an extra bench. It ran before the
   commit, on the same RTL, testbench, cases and configuration.
4. ``signoff run signoff/vertex_finder.toml --only coverage,mutants -j 4`` on a copy with the case
   and the patch applied.
5. ``make check-status-reset-fails`` with a patch that only adds a comment, kept outside the
   repository, to see the target fail when the bench passes.

Runs 3 and 4 ran side by side with four threads each.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - run
     - result
   * - 1
     - bench 16 of 16 items passed: the design's twelve runs pass the patched RTL
   * - 2
     - ``status_reset: PASS``. With the patch, ``BENCH FAIL`` with three errors:
       ``EVENTS`` read 0x00000001, ``DROPPED`` 0x0000002c and ``SPLIT`` 0x00000003, each
       expected 0. ``counter_limits: PASS``, and the wrapping counters still fail as before
   * - 3
     - lock, design, bench, coverage and mutants passed. Coverage 99.6% of lines and 99.1% of
       branches. Mutants 30 of 30, and 16 of 20 of the control draw (15 of 20 by the design's own
       runs). The survivors are the four listed in the verification plan. These figures equal those
       of run 027. The step took 4 min 13 s
   * - 4
     - coverage and mutants both failed: ``reset_status`` does not pass with no mutant on
   * - 5
     - the target failed: ``the bench passed the patched RTL``

With the patch, the status request is high from the first core clock edge in the reset. The APB side
then takes the status data, which no reset touches and which still holds the counts of the event
before the APB reset. So the copies read 1, 44 and 3 until the next event.
