=================================
Vertex finder specification
=================================

The vertex finder is one block of the Level-1 track-trigger processor chip. Each of the 36 processor
chips takes every 36th bunch crossing, so the block receives one event every 756 core cycles. The core
clock ``clk`` runs at 21 times the 40.08 MHz bunch clock (841.7 MHz, period 1.188 ns).

For each event the block stores up to 256 tracks and fills a z0 histogram. It then finds up to six
vertices one after another. Each vertex starts from a seed at a histogram peak, takes the tracks that are
compatible with the seed, fits them with a linearized 3D fit under the beam-spot constraint and solves a
3x3 system. The votes of the fitted tracks are removed from the histogram before the next seed.

The block is built flat as one level, ``vertex_finder``, on ASAP7 with the metal stack cut at M7.
Ports and registers are given in the Vertex finder interface document. This document gives
the function, exactly enough to build a bit-exact reference model, and the structure that meets the
cycle budget.

Data formats
============

All fields are two's complement where marked signed (s) and unsigned otherwise (u). Lengths are in
units of 5 um.

Track word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - meaning
   * - 63
     - ``null``
     - u1
     - the word carries no track
   * - 62:47
     - ``z0``
     - s16
     - longitudinal impact, 5 um (range +-163.8 mm)
   * - 46:36
     - ``d0``
     - s11
     - transverse impact, 5 um (range +-5.12 mm)
   * - 35:24
     - ``phi``
     - u12
     - azimuth, 2 pi / 4096
   * - 23:14
     - ``tanl``
     - s10
     - tan(lambda), 1/128
   * - 13:6
     - ``pt``
     - u8
     - transverse momentum code
   * - 5:0
     -
     -
     - ignored

A null word is not stored, is not counted and does not vote. It exists so that a detector half with no
track can still send a word with ``last``.

Vertex word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - meaning
   * - 63
     - ``null``
     - u1
     - the event has no vertex (all other fields are 0)
   * - 62
     - ``singular``
     - u1
     - the determinant of the fit was not positive, and x, y and z are 0
   * - 61:59
     - ``index``
     - u3
     - vertex number in the event, 0 to 5, in the order found
   * - 58:52
     - ``tracks``
     - u7
     - tracks accepted into the fit, 1 to 64
   * - 51:36
     - ``z``
     - s16
     - vertex z, 5 um
   * - 35:24
     - ``x``
     - s12
     - vertex x, 5 um
   * - 23:12
     - ``y``
     - s12
     - vertex y, 5 um
   * - 11:4
     - ``seed``
     - u8
     - seed bin
   * - 3:0
     -
     - u4
     - 0

Configuration
=============

The configuration is written over APB into shadow registers and moved to the core as one set when
software writes the commit register. The core keeps it as its active configuration from the next event
boundary on. The fields and their register places are in the interface description.

.. list-table::
   :header-rows: 1

   * - field
     - format
     - used by
   * - ``d0_max``
     - u11
     - vote and compatibility test
   * - ``class_edge1``, ``class_edge2``
     - u11 each
     - vote and removal
   * - ``weight[0..15]``
     - u7 each
     - vote and removal
   * - ``z_shift``
     - u2
     - vote, compatibility test and removal
   * - ``beam_x``, ``beam_y``
     - s12 each
     - fit prior
   * - ``prior_weight``
     - u8
     - fit prior
   * - ``class_weight[0..2]``
     - u3 each
     - peak search
   * - ``seed_threshold``
     - u20
     - peak search
   * - ``half_width``
     - u3, 3 to 7
     - compatibility test

The whole configuration of an event is taken when the event's first word (a null word included) is
taken, and is kept with the store half that holds the event. The votes, the peak search, the
compatibility test, the removal and the fit of one event therefore always see one configuration. A
pending configuration becomes active at that moment, so it applies to every event whose first word is
taken after its handshake has completed (``COMMIT`` reads 0). For an event whose first word is taken
while the handshake is under way, either the old or the new set applies.

Event processing
================

Ingest and vote
---------------

An event is the sequence of words on stream A up to and including the word with ``track_a_last``, and
the words on stream B up to and including the word with ``track_b_last``. The two streams of one event
may end in either order. Once a stream has delivered its last word, it takes no further word until the
event has been handed to the search (the swap below).

Ingest numbers the tracks of an event in arrival order from 0. When both streams deliver a track in the
same cycle, the track of stream A gets the lower number. Null words get no number. The first 256 tracks
are stored and the rest are dropped and counted in ``DROPPED``, which saturates at 0xFFFFFFFF (release
1.0.1 wrapped it). The track count of the half is the number stored.

For each stored track, with the half's configuration:

- ``ad0 = |d0|``
- ``in_range = (ad0 <= d0_max)``
- ``class = 0`` if ``ad0 < class_edge1``, else ``1`` if ``ad0 < class_edge2``, else ``2``
- ``weight = weight[pt >> 4]``
- ``bin = (z0 >>> (8 + z_shift)) + 128``, where ``>>>`` is the arithmetic shift. Every z0 value falls
  in a bin from 0 to 255, whatever ``z_shift`` is. A wider bin leaves the outer bins empty and never
  clamps a track into an edge bin.

A track with ``in_range`` set adds ``weight`` to ``H[bin][class]`` of the fill copy of the histogram.
Tracks out of range are stored but never vote and are never compatible.

Histogram sums are u15. A sum cannot overflow, because 256 tracks of weight at most 127 add to 32,512.

Peak search
-----------

With the event's class weights ``cw``:

- ``w[b] = cw[0] * H[b][0] + cw[1] * H[b][1] + cw[2] * H[b][2]`` for b from 0 to 255, and
  ``w[-1] = w[256] = 0``
- ``W[b] = w[b-1] + w[b] + w[b+1]``
- the seed ``s`` is the lowest b with the largest ``W[b]``

If ``W[s] <= seed_threshold``, or six vertices have been found, the event ends.

Compatibility and acceptance
----------------------------

Track slot ``n`` (from 0) of the searched half is compatible when all of these hold:

- ``n`` is below the half's track count
- the track has not been accepted by an earlier vertex of this event
- ``in_range`` is set
- ``2s + 1 - k <= zh < 2s + 1 + k``, where ``zh = (z0 >>> (7 + z_shift)) + 256`` is the track's
  half-bin and ``k = half_width``

This is the half-open test ``-h <= z0 - z_seed < h`` with ``z_seed`` at the centre of bin ``s`` and
``h = k/2`` bins. At ``k = 3`` the window covers exactly bins ``s-1`` to ``s+1``, and at ``k = 7``
exactly bins ``s-3`` to ``s+3``.

The first 64 compatible tracks in slot order are accepted. If more than 64 are compatible, ``SPLIT``
counts one for this seed, up to 0xFFFFFFFF, where it holds (release 1.0.1 wrapped it). The other compatible tracks keep their votes, so the same vertex can be found again by a
later seed. If no track is compatible, the event ends with no vertex from this seed.

Fit
---

Each accepted track adds its terms to nine sums. With ``p = phi >> 2`` (0 to 1023):

- ``s = SIN[p]`` and ``c = SIN[(p + 256) mod 1024]``, where
  ``SIN[i] = floor(256 * sin(2 pi i / 1024) + 0.5)`` (a value from -256 to 256)
- ``P = (tanl * c) >>> 7`` and ``Q = (tanl * s) >>> 7``

.. list-table::
   :header-rows: 1

   * - sum
     - term of one track
   * - ``Nxx``
     - ``s*s + ((P*P) >>> 6)``
   * - ``Nxy``
     - ``-(s*c) + ((P*Q) >>> 6)``
   * - ``Nxz``
     - ``-4*P``
   * - ``Nyy``
     - ``c*c + ((Q*Q) >>> 6)``
   * - ``Nyz``
     - ``-4*Q``
   * - ``Nzz``
     - ``1024``
   * - ``Rx``
     - ``-(s*d0) - ((P*z0) >>> 6)``
   * - ``Ry``
     - ``(c*d0) - ((Q*z0) >>> 6)``
   * - ``Rz``
     - ``4*z0``

These are the normal equations of a least-squares fit in which each track gives one transverse row
``d0 = -x sin(phi) + y cos(phi)`` and one longitudinal row ``z0 = z - tanl (x cos(phi) + y sin(phi))``,
the longitudinal row weighted 1/64 of the transverse one. Every sum is held in 48 bits. The order in which
tracks are added does not change them.

The beam-spot prior is then added:

- ``Nxx += prior_weight * 4096`` and ``Nyy += prior_weight * 4096``
- ``Rx += prior_weight * beam_x * 16`` and ``Ry += prior_weight * beam_y * 16``

A ``prior_weight`` of 16 counts as much as the transverse row of one track.

Solver
------

The solver solves ``N v = 256 R`` for ``v = (x, y, z)``:

1. ``sN = max(0, L(max |N..|) - 17)`` over the six N sums, where ``L(m)`` is the number of bits of ``m``
   (``L(0) = 0``). Each N sum is shifted, ``n.. = N.. >>> sN``.
2. ``sR = max(0, L(max |R.|) - 23)`` over the three R sums, and ``r. = R. >>> sR``.
3. Cofactors: ``Cxx = nyy*nzz - nyz*nyz``, ``Cxy = nxz*nyz - nxy*nzz``,
   ``Cxz = nxy*nyz - nxz*nyy``, ``Cyy = nxx*nzz - nxz*nxz``, ``Cyz = nxy*nxz - nxx*nyz``,
   ``Czz = nxx*nyy - nxy*nxy``.
4. ``det = nxx*Cxx + nxy*Cxy + nxz*Cxz``.
5. ``ux = Cxx*rx + Cxy*ry + Cxz*rz``, ``uy = Cxy*rx + Cyy*ry + Cyz*rz``,
   ``uz = Cxz*rx + Cyz*ry + Czz*rz``.
6. With ``e = sR - sN + 8``, each coordinate is ``trunc(u * 2^e / det)``, rounded toward zero, then
   saturated to s12 for x and y and to s16 for z.

If ``det <= 0`` the vertex word has ``singular`` set and x, y and z are 0. Its tracks and seed are
reported, and its votes are removed like those of any other vertex. All products are exact
integers. Step 6 is exact for either sign of ``e``.

Removal
-------

Every accepted track subtracts its ``weight`` from ``H[bin][class]`` of the searched copy. The window
covers at most seven adjacent bins, so each touched bin lies in its own bank. Removal is exact, so no sum
goes below zero.

Vertex output
-------------

Each fitted vertex gives one vertex word. The words of an event leave in the order found, and the last
one has ``vertex_last`` set. An event with no vertex gives one null word with ``vertex_last``. A vertex
word is held until the block knows whether another vertex follows, so it leaves during the next
iteration or at the end of the event.

Structure
=========

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ingest and vote
     - two stream ports, numbering, store writes, vote read-modify-write into the fill copy
   * - lanes and compaction
     - eight lane readers with the window test, acceptance, used flags, compaction onto the fit lanes
   * - peak search and removal
     - weighted three-bin peak over 256 bins, seed register, removal of accepted votes
   * - fit lanes
     - ``FIT_LANES`` copies, each with the sine table and nine 48-bit accumulators
   * - solver
     - normalization, cofactors, determinant and three dividers
   * - APB, output and control
     - APB4 registers, configuration and status handshakes, event sequencer, output buffer

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - use
   * - track store
     - fakeregfile_64x64 (1R1W, 8.36 x 28.0 um)
     - 8
     - lane l holds slots l, l+8, l+16 and so on. Address bit 5 selects the half, bits 4..0 the row
   * - histogram
     - fakeregfile_32x46 (1R1W, 6.08 x 16.8 um)
     - 16
     - copies A and B of eight banks. Bin b is in bank b mod 8 at word b / 8

Both macros read synchronously: the address is taken at a rising edge of ``rclk`` with ``ren_in`` high
and the data is valid after that edge (about 220 ps). A write takes place at the rising edge of ``wclk``
with ``wen_in`` high. A read of the word being written at the same edge returns the old word, so the
logic around the macro forwards the written value where the function needs it. Both clocks come from
``clk`` through clock gates of their own, opened by ``ren_in`` and ``wen_in`` (see Power), so a macro
sees an edge only in a cycle that reads or writes. Write masks are all ones. The macros start at random values, and the design never reads a word
that it has not written since reset.

Store word: ``z0`` (63:48), ``d0`` (47:37), ``phi`` (36:25), ``tanl`` (24:15), ``weight`` (14:8),
``class`` (7:6), ``in_range`` (5), 0 (4:0).

Histogram word: ``H[b][0]`` (14:0), ``H[b][1]`` (29:15), ``H[b][2]`` (44:30), 0 (45).

Vote pipeline
-------------

A vote reads its bin, adds its weight and writes the word back over three cycles. The result must equal
the votes applied one after another in track order, so:

- two votes for the same word in one cycle are merged into one read-modify-write
- two votes for different words of the same bank in one cycle hold stream B for one cycle
- a vote that reads a word which an earlier vote is still adding or writing takes that vote's new value,
  from the add stage as well as from the write stage

Every vote and store write carries its copy and half bit, so nothing in flight lands in another event.

Vertex loop and cycle budget
----------------------------

The lanes read their rows in lockstep. Acceptance is decided per row from the eight compatible bits and
a running count, so the accepted set does not depend on compaction timing. Compaction moves each row's
accepted tracks onto the fit lanes, and the lanes wait while a row is still draining.

.. list-table::
   :header-rows: 1

   * - phase (worst case, full store, 2 fit lanes)
     - cycles
   * - peak search: 32 reads of 8 bins, read data, products, bin weights, window sums, two maximum stages
     - 39
   * - seed and window registers, row 0 read issued in the same cycle
     - 1
   * - row 0 window test into the lane row registers
     - 1
   * - store pass: 32 rows plus drain stalls (nine rows of seven compatible tracks)
     - 59
   * - compaction output register
     - 1
   * - removal read, subtract and write
     - 3
   * - total, against the fixed limit of 120
     - 104

With 64 accepted tracks in rows 24 to 31 the pass takes 56 cycles and the iteration 101. The fit lanes
add a track's terms six cycles after it leaves compaction, and the solver finishes 39 cycles after its
start. Both run while the next peak search reads the histogram, so neither adds to the iteration. An
event needs at most 6 x 104 cycles plus the last fit and solve (45) and the 32-cycle clear of its copy,
701 cycles against 756.

``FIT_LANES`` may also be 3. A row of a accepted tracks then drains in ceil(a/3) cycles, and the
worst-case iteration takes 95 cycles. With 3 lanes only the loop's unit bench has run (run 028), and
the release is built and signed off with 2.

Event boundary
--------------

While event N is searched, event N+1 is ingested into the free half of the track store and the free
copy of the histogram. The halves and the copies swap when all of these hold:

- both streams have delivered the last word of event N+1
- the vote and store-write pipelines are empty
- the vertex loop of event N has ended and its copy has been cleared (32 cycles, eight banks in
  parallel)

At the swap the search starts on the half that was filled, with the configuration that the half took
when its event began.

Size plan
=========

The statement of work (section Function) estimates the block at about 51,000 standard cells and 24
register files, and breaks the figure down by unit. The first synthesis of the full RTL came out
far larger, at 92,978 cells (run 001). The plan that we sized the outline from is the synthesis of
the frozen RTL in run 008, with ``FIT_LANES`` = 2, the smallest value that meets the cycle budget.
Its flat netlist has 72,754 logic cells (buffers and tie cells aside), and at 48% starting
utilization it gives the die of 215.892 x 143.910 um derived under Floorplan and power grid.

The plan's figures by unit come from a second, hierarchical synthesis of the same RTL in run 008.
Without optimization across module boundaries it maps 87,434 logic cells, so its units add up to
more than the flat netlist, and it leaves out buffers and tie cells.

The measured figures are the standard cells of the final database of run 018 (release 1.0.1),
counted by ``make report-cells``. Registers, clock gates and register files belong to the unit whose
instance-name prefix they carry (``u_core.u_front_end.`` for ingest and vote, for example). Every
other logic cell belongs to the unit of the nearest of these cells, counted in steps along signal
nets through logic cells and hold buffers. When several units are equally near, the cell goes to the
one that most of its nets lead to, and a remaining tie goes to the unit listed first. Repair buffers
are therefore counted in their unit. Clock-tree cells (the tree's dummy loads among them), hold
buffers and tie cells have rows of their own, and a cell that reaches no unit is counted in a row of
its own (none in run 018). The units follow the RTL hierarchy as in run 008. The event sequencer, the histogram and
the track store count with ingest and vote, and the loop control with lanes and compaction.

.. list-table::
   :header-rows: 1

   * - unit
     - statement of work (cells)
     - plan, run 008 (logic cells, hierarchical)
     - measured, run 018 (cells)
   * - ingest and vote, with the histogram, track store and event sequencer
     - 5,000
     - 12,260
     - 13,164
   * - lanes and compaction, with the loop control
     - 9,000
     - 6,102
     - 5,240
   * - peak search and removal
     - 8,000
     - 17,082
     - 13,407
   * - fit lanes (``FIT_LANES`` = 2)
     - 18,000
     - 30,002
     - 24,752
   * - solver
     - 7,000
     - 17,918
     - 16,076
   * - APB, output and control
     - 4,000
     - 4,070
     - 3,901
   * - clock tree
     - \-
     - \-
     - 1,401
   * - hold buffers
     - \-
     - \-
     - 1,869
   * - tie cells
     - \-
     - \-
     - 66
   * - total
     - 51,000
     - 87,434 (72,754 flat)
     - 79,876

The table counts standard cells only. The 24 register files and the 5,275 taps and 423,710 fillers of
run 018 are left out. The solver, ingest and vote, the fit lanes and the peak search and removal are
each 5,400 to 9,100 cells over the statement of work, and the other two units are under it.

Floorplan and power grid
========================

The outline is a rectangle 1.5 times as wide as it is tall, fixed at RTL freeze. It is sized so that
the cells, with every flop counted as its scan twin, and the macros fill 48% of the core. The frozen
netlist has 10,656 um2 of cells with scan flops and 3,507 um2 of macros, so the core needs
14,163 / 0.48 = 29,506 um2. With a core margin of 2.16 um (8 rows, 40 sites) the die height H solves
(1.5 H - 4.32) (H - 4.32) = 29,506 um2. Snapped to whole rows (0.27 um) and sites (0.054 um) this
gives a core of 211.572 x 139.59 um (517 rows) and a die of 215.892 x 143.910 um, 31,069 um2, at
47.95% utilization. The floorplan stage sets these values directly, so a later netlist does not move
the outline, and the floorplan check holds the die and core boxes.

.. list-table::
   :header-rows: 1

   * - region
     - place (W and H are the die's width and height)
   * - track store
     - lanes 0 to 3 along the north edge and 4 to 7 along the south edge, from 0.07 W to 0.35 W, in
       facing pairs (MY and R0) around a 13.2 um channel that holds both lanes' readers
   * - histogram
     - bank pairs (copy A mirrored, a 10.5 um pin channel, copy B) along the north edge for banks 0 to 3
       and the south edge for banks 4 to 7, from 0.40 W to 0.85 W
   * - keep-out
     - 10 x 10 um centred 0.3 W from the west edge at mid-height, blocked for placement and for routing
       on every layer
   * - monitor corridor
     - a 2 um strip at mid-height from the keep-out to the west edge, blocked for block routing on M4
       and M6, which carry the monitor's wires and supplies. No pin or strap uses it
   * - pins
     - track streams on the west edge clear of the corridor, vertex stream on the east edge, APB on the
       east half of the south edge, scan and test on its west half, clock and reset at the middle of the
       north edge

The grid has the kit's M1 and M2 rails, M5 straps at 5.4 um (1.08 um over the macros, whose supply pins
are on M4), 32 pairs of horizontal M6 straps (0.288 um wide, at H / 32) and 120 pairs of vertical M7
straps (0.544 um wide, at W / 120, a 1.799 um pitch). The M7 straps run from the south edge to the
north edge and are the block's supply pins. Because the reduced stack has no M8, the chip can join
them only at their ends, so the drop is analysed with the sources at the strap ends and not along the
straps, and the strap counts were set from that analysis (run 011). The M7 pairs take about two thirds
of the M7 tracks, which carry few signals. No strap enters the keep-out, and no M6 strap enters the
corridor, so pairs that would cross either are left out.

One clock tree serves every register. Each register file's read and write clocks come through clock
gates of their own (see Power). The gates' clock pins are hung on the tree after it is built, so that
the register file is clocked about 50 ps ahead of the registers that drive it, and its 50 ps input hold
check needs no buffer chains. The clock-wire estimate uses M5.

Release 1.2.1 differs from release 1.2 in its clock tree, hold repair and routing only, on release
1.2's placement; function, ``ID``, outline, pins, grid and constraints are release 1.2's. The tree
stage now plans the tree from its measured spread (run 026):

- The builder splits each tree (one below each clock gate, one for the ungated registers) until a
  branch holds at most 10 loads, where it stopped at 15 and left branch nets of up to 18 leaves over
  some 50 um.
- The spare flops' clock pins leave the net while the tree is built, and each is hung on the nearest
  leaf of the ungated tree afterwards, so that they join no cluster of registers.
- The trees are aligned whole: a delay buffer above a tree's root is taken out, or a buffer put in
  front of a clock gate, where that narrows the spread of all registers or brings a tree's mean
  nearer the mean of all. Leaves that are still early are padded while the spread on placement
  estimates exceeds 34 ps.
- Hold repair may use the kit's delay cells, which give more delay per cell than a buffer.

Power
=====

Release 1.2 differs from release 1.1 in layout and power only. Its function is release 1.1's, bit for
bit and cycle for cycle at the ports, and ``ID`` still reads 0x56545802.

Most of release 1.1's power was spent in the register files' clock pins. By their Liberty, every edge
of ``rclk`` and of ``wclk`` costs 1.345 pJ whatever ``ren_in`` and ``wen_in`` say, and both clocks of
every register file ran in every cycle: 108.7 of 160.2 mW at TT on the workload bench (run 023). The
ports are enabled far less often than that. On the workload bench a histogram bank reads in 15 to 19%
of the cycles and writes in 5 to 7%, and a track-store lane reads in 26% and writes in 4%.

Each port of a register file is therefore clocked through a clock gate of its own (the RTL's
``clock_gate``, the kit's ICG), enabled by that port's read or write enable. The register files and
their models do nothing at an edge whose enable is low and hold their read data, so the gate removes
only edges that change nothing, and the function is unchanged. The unit bench ``macro_gate`` compares
each gated wrapper with the ungated register file cycle by cycle and counts the gated edges against
the enabled cycles.

The tree and the gates are planned together:

- The gates' clock pins are taken off the tree while it is built and hung on it afterwards, with a
  tap buffer beside a tree net and a large buffer beside the two gates. The tree net is chosen so that
  the register file's clock pins, behind the gate, are about 50 ps ahead of the registers that drive
  the register file.
- The gate is sized up to ICGx4 and placed beside the register file's clock pin, because the RTL's
  smallest gate gives a slow edge into the 25 fF clock pin.
- The gate is clocked about 70 ps ahead of the registers that launch its enable, and the ICG's setup
  check is about 60 ps at SS. A read enable of the track store comes from the peak search through
  some 900 ps of logic at SS, so these gates carry the block's critical paths.
- In scan shift ``scan_en`` opens every gate, as it opens the block's other clock gates, so the
  register files are clocked in every shift cycle as in release 1.1. In capture the gates follow
  their enables.

Spare cells
===========

The base layout of release 1.2 holds 40 groups of spare cells, so that a later fix can be made as a
metal-only ECO. They are added after global placement and scan stitching, and are legalized with the
rest of the design.

The groups lie on a grid of 8 columns by 5 lines with a pitch of 25 um in both directions, centred in
the core. A grid point that falls on a register file, its halo or the keep-out is moved to the nearest
free row space (9 of the 40 points, all in the register-file rows at the north and south edges). Every
point of the core then lies within about 25 um of a group, so a new connection needs no repeater.
A group takes two rows over 4.4 um.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - count
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 3
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 3
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 2
   * - AO22
     - ``AO22x1_ASAP7_75t_L``
     - 2
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 1

A group can rebuild two register-field bits or two counter bits. A field bit needs a flop and a load
multiplexer, which is an AO22 with an inverter on the select, because the kit has no MUX2 cell. A
counter bit needs a flop, an XOR2 for the sum and a NAND2 or NOR2 with an inverter for the carry. The
buffers can repair a long new wire. A group holds 17 cells and 2.10 um2, and the 40 groups hold 680
cells and 84.0 um2, 0.28% of the core.

- Every input of a group, the flops' D, SI and SE among them, is tied to the group's own tie cell
  (net ``spare_N_low``). Outputs are left open.
- The flops' clock pins are on ``clk``, so the tree builder clocks them like any other sink. They
  belong to no scan chain.
- The gates, tie cells and tie nets are ``dont_touch``, so repair neither removes nor resizes them.
  The flops are not, because the tree builder must connect their clock pins (a ``dont_touch`` flop
  stops it).
- Instances are named ``spare_N_KIND_I`` (``spare_12_nand_0``, for example). The cell counts show them
  as a kind of their own, the chain checks leave them out, and a spare flop found in a chain fails.

An ECO takes the nearest group that has the cells it needs, clears ``dont_touch`` on those cells and
on the tie net, moves the chosen inputs from the tie net to the design's nets and routes them on M2 to
M7. A spare flop that is used stays outside the scan chains.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.188 ns
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Configuration moves from the APB domain to the core by a four-phase
request and acknowledge handshake with the data held stable while the request is high. The core copies
the data into its pending register in the first cycle in which its synchronized request is high, then
raises the acknowledge. The APB side drops the request when it sees the acknowledge, and the core drops
the acknowledge when it sees the request low. Status moves the other way by the same kind of handshake,
after every event.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
Every other register takes the synchronized reset synchronously. In ``test_mode`` the synchronizer output
is bypassed by the reset port.

- A core reset alone empties the track store and the event in flight, clears both histogram copies and
  then asks the APB side for the configuration again. ``track_a_ready``, ``track_b_ready`` and
  ``vertex_valid`` stay low until the configuration has arrived. ``apb_pclk`` must run for a core reset to
  finish. APB registers keep their values, and APB accesses complete normally.
- An APB reset alone returns the APB registers to their defaults. The core keeps its configuration and
  goes on. After an APB reset the APB side waits for the acknowledge to fall before it raises a new
  request.
- ``track_a_ready``, ``track_b_ready`` and ``apb_pready`` are gated by their domain's synchronized reset,
  which asserts asynchronously, so they fall in the cycle in which the reset is asserted.
- Every clock gate is enabled while its domain is in reset, so gated registers take their synchronous
  reset. The exceptions are the registers that have no reset and must not change under a capture of the
  other domain: the APB side's transfer register, and the core's pending configuration and status data
  registers.
- The status data register in the core has no reset. After a core reset it is loaded again only once the
  configuration handshake has completed, which shows that any capture of the APB side that was under way
  has ended.

Scan: every register but the synchronizers' flops is a scan flop. Eight chains of equal length serve the
core domain and one the APB domain. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1.
