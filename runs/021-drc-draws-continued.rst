More DRC draws over the die
===========================

After run 019, 34 draws of the sign-off's DRC sample (its own and seeds 1 to 33) had checked 305 of
the die's 330 windows, and 25 had never been drawn. With 66 windows a draw, 34 uniform draws would
leave almost none, so we drew as many again: ``signoff run signoff/vertex_finder.toml --only drc
--seed N -j 3 --out build/signoff/drc_seedN`` for seeds 34 to 67, two at a time on idle
cores, on the routed database and GDS of release 1.0.1 (run 018's build, whose final database has
the same checksum as run 022's build of release 1.0.1). Each took 9.5 to 12 minutes.

Every draw passed, each with some 64,000 markers in the 16 rules that stock blocks break too,
which the check counts and does not judge:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 639 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 63804 markers lie in 16 rules that stock blocks break too, and are not judged

Windows drawn
-------------

``scripts/drc_windows.py`` reads the window files that each run wrote and tells the windows apart
by the centre of the cut layers' extent, on the grid of 22 by 15 windows. It writes the windows of
every draw to a table and prints the map below. The table of all 68 draws, run 018's own
sample and seeds 1 to 67, is ``runs/drc_windows.csv`` (window = row x 22 + column, row 0 at
the south edge).

.. code-block:: text

   #####...###.#.##.#####    north edge
   ####..#######.##.#####
   ####.#################
   ######################
   ######################
   ######################
   ######################
   ######.###############
   ######################
   ######################
   ######################
   ######################
   ####.#################
   #############.##.#####
   ################.#####    south edge

.. list-table::
   :header-rows: 1

   * - draws
     - windows checked at least once
   * - 34 (run 019: the sign-off's own and seeds 1 to 33)
     - 305 of 330
   * - 40 (seeds 1 to 39)
     - 311
   * - 50 (seeds 1 to 49)
     - 312
   * - 68 (seeds 1 to 67)
     - 314 of 330

We stopped after 34 more draws, as many again as before. 16 windows were in none of the 68 draws:
16, 35, 38, 48, 160, 268, 290, 291, 299, 302, 313, 314, 315, 319, 321 and 324. Fifteen of them lie
in the three rows at the north edge or the three at the south edge, over and between the register
files, and 160 is the window of the keep-out, which holds no cell. The last 28 draws found only
three new windows.

The draws are not uniform over the die, so further seeds would add windows only slowly. The whole
die has therefore not been shown clean by the deck.

Not done
--------

- The window count is the project's reading of the files that the command wrote, not a figure of
  the command.
- The draws ran on release 1.0.1's GDS. The GDS of release 1.1 differs from it where the ECO placed
  and routed its cells. On it, the sign-off's own sample and seeds 1 to 7 (``signoff run
  signoff/vertex_finder_eco.toml --only drc --seed N``, on the ECO build of run 020 d, whose final
  database equals run 022's) were clean and reached 25 of the 29 windows that hold the ECO's cells.
  Windows 12, 99, 102 and 139 were not drawn.
