Release 1.1 build
=================

Release 1.1 is the ECO of run 020 on the routed database of release 1.0.1. ``make signoff`` ran in a
clean clone of ``b8a0b4d`` with an empty ``build/`` (a link to an empty cache folder), on eight
threads and six for detailed routing. It built release 1.0.1 to its views, then the ECO to its
views, and ran ``signoff run`` on both configurations side by side and the project's own checks on
both final databases. ``signoff run --release`` then ran on both configurations into their own
output folders.

The first ``make signoff`` started at 22:14 on an empty ``build/``. At 22:33 the machine's
out-of-memory killer stopped its detailed route of release 1.0.1 (``make[1]: *** [flow/backend.mk:22:
build/vertex_finder/5_route.odb] Error 137``), while the sign-off of an earlier trial clone and a
clean CI run took memory beside it. We stopped the trial clone, and stopped the top of the first
invocation, which had already counted its views step as failed. Its ``make eco-views``, which had
started next, was left to run: it built the route again from its stamped inputs and went on to the
ECO's views. ``make signoff`` was then run again in the same clone. It rebuilt nothing of either
database, wrote release 1.0.1's GDS and views, and ran both sign-off runs and all own checks.

The databases equal those of the working builds: release 1.0.1's final database has the checksum of
run 018's (``985336bb``), and the ECO's routed and final databases those of run 020 d (``25c7a750``).
The summary lines, repair counts and router violation counts of every stage of release 1.0.1, from
floorplan to finish, equal those of run 018's build.

ECO
---

.. code-block:: text

   eco_patch: 34 endpoints differ on the patterns; of the other 12251, 12219 proved equal, 32 different, 0 undecided
   eco_patch: round 4, 99 nets reused, 0 different, 0 undecided
   eco_patch: 66 endpoints changed, 193 cells to add
   eco: frozen layout, setup WNS 24.8 ps TNS 0.0 ps, hold WNS 0.8 ps TNS 0.0 ps
   eco: 193 cells added
   eco: 147 cells removed
   [INFO RSZ-0038] Inserted 6 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: repaired, setup WNS 24.8 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   eco: 760 fillers gave way to new cells
   eco: 459 nets to route again
   [INFO DRT-0199]   Number of violations = 1671.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed routing
   finish: slow setup WNS 24.9 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps
   finish: fast setup WNS 286.7 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps

The router finished in its first attempt, with the two DRT-1231 pins of run 020 routed again from
the start.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vertex_finder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_finder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   signoff: 22 passed, 0 failed

The ECO's figures, before and after, in ps (sign-off, extracted wires, TNS 0 in every mode and
corner of both):

.. list-table::
   :header-rows: 1

   * - slack
     - release 1.0.1
     - release 1.1
   * - func setup SS, TT, FF
     - +24.8, +194.9, +277.0
     - +24.9, +197.3, +277.0
   * - func hold SS, TT, FF
     - +15.5, +10.1, +1.1
     - +14.5, +10.6, +4.4
   * - shift setup SS, TT, FF
     - +959.3, +1,037.1, +1,080.6
     - +959.3, +1,037.2, +1,080.7
   * - shift hold SS, TT, FF
     - +15.5, +10.1, +1.1
     - +14.5, +10.6, +4.4

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - cells synthesized (logic)
     - 78,213 (72,688)
     - 77,665 (72,167)
   * - cells placed
     - 79,876
     - 79,945
   * - cell area
     - 11,085.6 um²
     - 11,092.6 um²
   * - cells added, removed, resized, moved
     -
     - 216, 147, 0, 0
   * - nets rerouted (goal at most 1,000)
     -
     - 862
   * - mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.1%
   * - power at TT (estimate)
     - 160.2 mW
     - 160.2 mW
   * - IR drop, VSS (estimate)
     - 1.93%
     - 1.93%

The own checks passed on both final databases: scan shift, four-state reset (with ``--id
56545802`` on the patched files for release 1.1), SLVT share, clock skew, top layer, views, target
figures and floorplan on each, the feed points and the negative cases once, and the frozen exceptions
and the counter bench for release 1.1.

``signoff run --release`` then ran on both configurations side by side, beside the own checks, in
14.3 min:

.. code-block:: text

   SIGNOFF PASS vertex_finder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_finder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release only the top-level bench counts for mutants, and mutant 100 (``vote_busy``) survives
there again: the control draw is 16 of 20 for release 1.1 and 15 of 20 for release 1.0.1, against
a bar of 14.

Stage times
-----------

Release 1.0.1: synthesis 2.9 min, floorplan to scan replacement 0.5 min, placement 4.1 min, repair
2.1 min, clock tree 2.6 min, global route 3.5 min, detailed route 23.1 min (the run again after the
stop), extraction and ECO 2.0 min, finish 1.1 min. The ECO: synthesis of the patched RTL 3.5 min,
netlist changes and proofs 0.3 min, placement, repair and global route 1.7 min, detailed route 15.7
min, finish and GDS 1.4 min, views 2.7 min. In the second invocation, release 1.0.1's GDS and views
took 3.3 min, both sign-off runs side by side 13.7 min, and the own checks of both releases
18.4 min.

Not done
--------

- The run was not one uninterrupted invocation, as said above. The route that was stopped ran again
  from the same inputs and gave the database of run 018.
- DRC ran on the sign-off's own sample of each GDS. The further draws are in run 021.
- The views were not timed at a top level.

