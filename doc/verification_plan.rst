=================
Verification plan
=================

The vertex finder is verified at its ports. A self-checking testbench (``tb/vertex_finder_tb.sv``)
drives the two track streams, the vertex stream's ready and the APB port from a list of records, and
compares every vertex word, with its ``vertex_last``, against a list written by a bit-exact reference
model. Both lists are generated together by ``tools/gen_cases.py`` and kept in ``tests/cases/``. The
model and the cases are written from the specification and the interface description, apart from
the RTL.

Reference model
===============

``model/vertex_model.py`` is plain Python 3 with integers only and no package outside the standard
library. It is also the project's reference for the arithmetic, so each step of the specification is
one function, in the specification's order:

- ``number_tracks`` numbers the tracks in lockstep order A0 B0 A1 B1, skips null words and drops
  tracks past 256.
- ``vote_of`` and ``fill_histogram`` give in_range, class, weight and bin, then fill the histogram.
- ``find_seed`` forms the weighted three-bin sums and takes the lowest bin on a tie.
- ``in_window`` and ``compatible_slots`` apply the half-open half-bin window and the slot bound.
- ``fit_terms``, ``fit_sums`` and ``add_prior`` form the nine sums and add the beam-spot prior.
- ``solve`` normalizes, forms the cofactors and the determinant, truncates toward zero and saturates.
- ``remove_votes`` removes the accepted votes and checks that no sum goes below zero.
- ``process_event`` runs the loop with the threshold, the 64-track acceptance, ``SPLIT``, the
  six-vertex limit and the null word.

The sine table is computed with ``math.sin`` and checked when the module loads. The quarter points
and both symmetries are asserted, and no value of 256 sin lies within 1e-9 of a half (the nearest is
7e-4 away), so floating rounding cannot change an entry.

The block around the function is modelled at the level of whole operations. The class
``VertexFinder`` holds the shadow registers, the APB side's transfer register, the core's active
configuration, the core's counters and their copy on the APB side.

.. list-table::
   :header-rows: 1

   * - operation
     - shadow
     - transfer
     - active
     - counters (core / APB copy)
   * - APB write
     - written, unless refused
     - kept
     - kept
     - kept
   * - commit
     - kept
     - copy of shadow
     - copy of transfer, from the next event on
     - kept
   * - completed event
     - kept
     - kept
     - kept
     - counted / copied from the core
   * - APB reset
     - reset values
     - reset values
     - kept
     - kept / 0
   * - core reset
     - kept
     - kept
     - copy of transfer
     - 0 / kept

A core reset can also come while the words of earlier events still wait at the vertex port. Those
events never complete, so the model drops their words and puts the APB copy of the counters back to
its value before them.

An event listed with free order must give the same result for any numbering. The model checks this
for every such event and raises an error otherwise. The result is order-free when no track is dropped
and no seed has more than 64 compatible tracks, because every compatible track is then accepted.
``tools/gen_cases.py`` offers an event in free order only when this holds.

Where the specification leaves a choice open, the model's choice is stated in a comment at the
function concerned.

Unit checks
-----------

``model/test_vertex_model.py`` checks the model against small cases worked by hand. It runs with
``python3 -m unittest`` in ``model/``.

- a vertex at (10, -6, 1000) from three tracks at phi 0 and 90 degrees, with every sum, the seed
  (130, a flat peak) and the exact coordinates
- a tie of two peaks, and the threshold as a strict limit
- the window edges at k = 3 and k = 7, one z0 unit inside and outside each edge
- a singular fit, a negative exponent with truncation toward zero, and saturation of x, y and z
- acceptance of the first 64 in slot order, numbering with null words, and the drop past 256
- register reset values, refused writes, commit and both resets

Case files
==========

Each bench run ``NAME`` reads ``tests/cases/NAME.stim.hex`` and ``tests/cases/NAME.expect.hex`` with
``$readmemh``. A stimulus record has 80 bits: kind (79:76), arg (75:64) and payload (63:0). An expected
record has 68 bits: ``vertex_last`` (64) and the vertex word (63:0). The expected list ends with a record
whose bits 67:65 are all ones. Comment lines start with ``//``.

.. list-table::
   :header-rows: 1

   * - kind
     - record
     - arg
     - payload
   * - 0
     - end of the stimulus. The bench then waits for the remaining words and checks that no further
       word arrives within 2,000 cycles
     -
     -
   * - 1, 2
     - track word on stream A, B
     - bit 0 is ``last``
     - track word
   * - 3
     - offer the words listed since the previous event as one event
     - bit 0 is 1 for lockstep (the next pair only after both words of a pair have moved), 0 for free
       order with random gaps
     - 17:16 ``z_shift`` and 10:0 ``d0_max`` of the event's configuration
   * - 4
     - APB write
     - byte address
     - 63 issued while ``rst_n`` is low, 36 ``PSLVERR`` expected, 35:32 ``pstrb``, 31:0 data
   * - 5
     - write 1 to ``COMMIT``, then poll until it reads 0
     -
     -
   * - 6
     - wait for every expected word listed so far
     -
     -
   * - 7
     - APB read, repeated up to 200 times until it matches
     - byte address
     - 63 issued while ``rst_n`` is low, 32 ``PSLVERR`` expected, 31:0 data
   * - 8
     - core reset during the next event, which is then dropped. A word of the event after it is
       offered in the first cycle after ``rst_n`` rises, unless an APB record comes first. Events
       offered earlier whose words still wait at the vertex port can be named as lost. Their words
       are not listed, and the testbench checks that none of them has moved and that
       ``vertex_valid`` is high as ``rst_n`` falls. Kinds 4 and 7 with bit 63 set that follow the
       event record run while ``rst_n`` is low, and must end before the hold does
     -
     - 39:32 events lost, 31:16 cycles held low, 15:0 words offered first
   * - 9
     - APB reset while the following records go on, with an optional write in the first pclk cycle
       after it
     - write address
     - 63:32 write data, 16 write enable, 15:0 pclk cycles held low
   * - 10
     - idle gap
     -
     - 15:0 core cycles
   * - 11
     - ``vertex_ready`` low in a seeded random share of cycles until the next kind 11. At 100 it is
       held low
     -
     - 7:0 percent
   * - 12
     - ``apb_pclk`` stopped low, while the following records go on. After a core reset in this time
       no track word may be taken until the clock runs again, and one must have been on offer
     -
     - 15:0 core cycles

Every case starts from the block's reset values with the configuration that it needs (kinds 4 and 5)
and ends with kind 0. A kind 8 follows a kind 6, so no other event is in flight, unless it names lost
events. Those are offered with ``vertex_ready`` held low (kind 11 with 100), so no word can move.
A kind 12 comes with no APB access under way, and no APB record follows it before the clock runs
again.

``python3 tools/gen_cases.py`` writes all 24 files from fixed seeds, and
``python3 tools/gen_cases.py --check`` compares the files in ``tests/cases/`` with fresh output and
exits non-zero on any difference. The generator also replays each stimulus file alone through a fresh
model, so the expected list follows from the stimulus file without the generator's own state. The
model has no clocks and ignores kind 12. The replay also compares the setting in each event record
with the model's configuration for that event. Each case asserts what it was built to show
(for example, that the first vertex of a worst-case event takes its 64 tracks from rows 24 to 31),
so a change to the model or the spec that removes the condition fails the generator.

Cases
=====

Tracks are built either from vertices with detector-like smearing (z0 about 40 units, d0 about 4
units, tanl for pseudorapidity from -2 to 2, a falling pT spectrum) or as clusters held inside one z
bin where a case needs exact control. The review findings are named by their id in the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 52 22 6 6

   * - case
     - content
     - covers
     - events
     - words
   * - ``workload``
     - 14 events back to back. Ten are physics-like (100 to 256 tracks, 2 to 6 vertices spread in z with
       pileup, 2 to 6 vertices found), four are worst cases (256 tracks, six vertices, the first with
       64 tracks in rows 24 to 31 or 63 tracks as seven in each of rows 23 to 31). The bench prints
       ``FIGURE event_cycles`` and ``FIGURE iteration_cycles`` from this run
     - throughput, R23 (solver cycles)
     - 14
     - 68
   * - ``worst_loop``
     - the two worst-case layouts, twice each, every event with six vertices
     - the 120-cycle iteration limit
     - 4
     - 24
   * - ``vote_hazards``
     - three lockstep events back to back with votes for one bin from both streams in one cycle, pairs
       in different words of bank 4 (bins 140 and 148), bin 40 hit in consecutive cycles by tracks of
       different weights, and last tracks that vote into word 0 of a bank, then the same votes in free
       order. Every cluster sums to the same weight and the threshold sits just below it, so a lost
       vote drops a vertex and an extra vote reorders them.
       Then five lockstep events with unit weights, unit class weights and a threshold of 0. Each has a
       vertex of 16 to 64 tracks in one to three bins, fed two tracks of one bin and class per cycle,
       and a single track at bin 200. Only if the removal of both tracks of every pair is exact does
       the window become empty, so that the single track is found as the second vertex.
       Three more such events, one for each class, hold vertices of pairs in bins 40 to 42, 83 to 85
       and 126 to 127, which together touch all eight banks, and the single track as the fourth vertex.
       Last, twelve events with unit class weights, a threshold of 0 and ``weight[0]`` set to 1. Each
       has four vertices of one class in four banks, of 64 tracks of weight 127 (a removal sum of
       8,128) or 32 of weight 127 and one of 95 (4,159). Every bank and class gets both sums, so each
       bit of its removal sum is seen low and high. A single track of weight 1 in bin 251 or 252
       comes last, and any sum that a wrong removal leaves behind is seeded ahead of it and ends the
       event without it
     - R1, R2, R21 (consecutive-cycle vote forwarding), R24, removal of two tracks of one bin in a
       cycle and removal sums up to 8,128, for every bank and class
     - 24
     - 98
   * - ``stale_slots``
     - 240 tracks, then 240, then 150 tracks in the first half. Slots 150 to 239 of the first event hold
       45 tracks each at bins 170 and 200, where the third event has 20-track vertices. A 12-track
       event in the second half follows
     - R3
     - 4
     - 15
   * - ``config_changes``
     - one probe event under changes of ``d0_max``, class edges, beam spot, weight map, class weights,
       seed threshold, half width and prior, each committed while the previous event is searched.
       Shadow writes without a commit, several writes with one commit, refused writes (unmapped
       addresses, ``ID``, ``EVENTS``, ``half_width`` 2 and 8) and partial strobes, checked by
       ``PSLVERR`` and by read-back
     - R4, R18 (commit register), R22
     - 12
     - 50
   * - ``reset_core``
     - three events that drop 14 tracks and split four vertices, counters read, shadow written
       without a commit, then a core reset after 60 words of an event. The following events
       show the committed set, not the shadow, and ``EVENTS``, ``DROPPED`` and ``SPLIT`` restart at 0.
       A second core reset comes before any word of its event is taken. Next, two events are offered
       with ``vertex_ready`` held low and a core reset follows without a drain. Their words wait at the
       port and are lost, ``vertex_valid`` must fall with ``rst_n``, and ``EVENTS`` counts only the
       events after the reset.
       Then a core reset held for 100 cycles after 60 words of an event. After a reset this long the
       set can arrive before the histogram clear ends, and the streams must still wait for the clear.
       The probe that follows is a 24-track vertex in bin 210 with the threshold one below its peak,
       so a vote taken during the clear drops the vertex.
       Next, a one-vertex event and later an empty event are each held at the port with
       ``vertex_ready`` low and lost to a core reset. The word that waits carries ``vertex_last``,
       which must fall with ``vertex_valid``. A one-vertex event follows each reset.
       Then ``apb_pclk`` is stopped for 1,200 core cycles, and a core reset comes after 40 words of
       an event. The first word of the probe is offered as ``rst_n`` rises and must wait until the
       clock runs again. The probe then runs under the committed set.
       Last, a core reset is held for 400 cycles, in which ``EVENTS`` (still 1), ``SEED`` and
       ``D0_MAX`` are read, both are written and read back, and 1 is written to ``COMMIT``. The
       core's own request after the reset can be answered with the set from before the commit, so
       the probe is offered only once ``COMMIT`` reads 0, and it must run under the new set
     - R6, R13, R14, R20 (status data and core reset), R25, configuration against the clear after a
       core reset, APB accesses during a core reset
     - 19
     - 61
   * - ``reset_apb``
     - an APB reset during traffic with read-back of reset values, an APB reset right after a write to
       ``COMMIT`` (the set still reaches the core) with a read of ``SEED`` in its setup phase as
       ``apb_presetn`` falls, a commit right after an APB reset, and a write in the first pclk cycle
       after an APB reset. The read must wait out the reset and return the reset value. Events show
       that the core keeps its set until the next commit, and ``EVENTS`` counts on across APB resets.
       Then, under a non-default set and with all three counters above 0, an APB reset with the block
       idle and no access. ``EVENTS``, ``DROPPED`` and ``SPLIT`` must read 0 after a gap of 450
       cycles, and the shadow registers their reset values. The next event still runs under the
       non-default set. A core reset after 70 words of an event follows, and the core then runs under
       the reset values, which give different vertex words.
       Last, the non-default set is committed again and a core reset comes while the APB side is held
       in reset for 40 pclk cycles. The histogram clear ends long before the APB side can answer, and
       the streams must stay low until the set arrives, so the next event runs under the reset values
       and not under the set that the core still holds
     - R5, R6, R7, core reset during an APB reset
     - 14
     - 84
   * - ``reset_status`` (extra bench)
     - an event with drops and a split, then an APB reset and a core reset with no event between,
       after which ``EVENTS``, ``DROPPED`` and ``SPLIT`` must read 0; then one more event (Resets)
     - core reset after an APB reset, no status transfer without an event
     - 2
     - 12
   * - ``backpressure``
     - eight events, one empty and one worst case, with ``vertex_ready`` low in 60% of cycles.
       Then, each time after a drain, ``vertex_ready`` is held low for 500 cycles across a two-vertex
       event, and across a one-vertex event and an empty event. The second vertex word and the null
       word then end their events while the word ahead of them still waits, which the random share
       never keeps up for long enough
     - output back-pressure, ``vertex_last`` of a word queued behind a waiting word
     - 11
     - 38
   * - ``edge_events``
     - an empty event, one stream only (each way), exactly 256 tracks, 300 tracks (44 dropped at a z
       where no other track lies), one word on each stream, null words with stray bits inside a
       stream, and one track below the threshold. ``DROPPED`` is read back.
       Four more events with ``prior_weight`` 0 each hold a regular vertex and a set of tracks with
       one phi and one tanl, which must give a singular word with x, y and z at 0. The sets are phi 0
       with tanl 0 (``Nxx`` is 0), phi 0 with tanl 64 (determinant 0, ``Nxx`` 256), and two with a
       determinant of -128 and -216 after normalization. Two of the singular vertices come first
     - empty and overfull events, singular fits
     - 12
     - 26
   * - ``split_vertex``
     - an 80-track vertex in lockstep with other tracks mixed in (64 accepted, found again), and a
       140-track vertex with stream A longer than B (two splits).
       Then a full store whose third vertex has 136 compatible tracks. It takes rows 0 to 7 whole and
       leaves three compatible tracks in each of rows 8 to 31, which must pass without a drain stall
       once 64 are accepted. A stall there takes the iteration past 120 cycles.
       Last, three events of three vertices, each of 72 - r compatible tracks in nine rows. The 64th
       track falls in a full row that the vertex enters with r tracks to go, for r from 1 to 7, so
       the drain of that row must take exactly r tracks
     - R11, R12, R24, the drain after the 64th track and near it
     - 6
     - 28
   * - ``window_edges``
     - for k = 3 and 7 (``z_shift`` 0) and k = 5 (``z_shift`` 1), tracks at the first and last z0
       of half-bins 2s+1-k and 2s+k, and at one z0 unit and half a half-bin outside
     - R10
     - 3
     - 6
   * - ``z_binning``
     - each ``z_shift`` from 0 to 3 with vertices at z0 = -32768 and 32767, so the seeds fall on the
       outermost populated bins and the bins beyond stay empty
     - R19 (z binning coverage)
     - 4
     - 13

Runs that print ``iteration_cycles`` (``workload`` and ``worst_loop``) keep ``vertex_ready`` high.
With the port always ready, a vertex word leaves when the removal of the next vertex starts, so the
gap between two words of one event is one iteration. A run fails when such a gap exceeds the fixed
limit of 120 cycles in the specification's cycle budget.
By the generator's estimate the twelve runs take about 79,000 core cycles together. ``reset_core``
takes about 15,600, ``reset_apb``, ``vote_hazards``, ``workload`` and ``config_changes`` take 8,000
to 12,500 each, and every other run 1,500 to 6,000. The extra bench's case ``reset_status`` takes
about 3,300.

Stream B holds
==============

The testbench checks stream B's ready against the vote rule in the interface description (Streams).
It works out the vote of every track that it hands over, with the event's ``d0_max`` and ``z_shift``
from the event record, and keeps the votes in track order. Tracks past 256, null words and tracks out
of range do not vote. The interface bounds the delay from a take until the vote waits but gives no
number, so the testbench follows every delay from 1 to 4 cycles side by side. For each delay it issues
the two oldest waiting votes in every cycle, or only the older one when they are for different words of
one bank. A delay is dropped in the first cycle in which stream B's ready is high during such a clash,
or the two readies differ in mid-event without one. The run fails when no delay is left. At the end the
bench prints the number of holds and the delays that fit them all.

Free-order events are offered with random gaps, whose generator takes its seed from
``+gap_seed=HEX`` (2545f491 when it is not given). The twelve runs were repeated with eight other
seeds (1, badcafe, deadbeef, 12345678, 9e3779b9, 7f4a7c15, 2545f492 and c0ffee) on the RTL of commit
``f7d32ae``, with these results:

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench
     - failed runs
   * - as committed
     - this check
     - 0 of 96 (2,787 holds). Delay 2 fits in every run and is the only one left in 94
   * - as committed
     - earlier check (one hold per pair of tracks, within four cycles)
     - 4 of 96, each a hold that the rule allows
   * - stream B also held for two votes of one word
     - this check
     - 12 of 12 at the default seed, every vertex word correct
   * - stream B held again in the cycle after each clash
     - this check
     - 12 of 12 at the default seed, every vertex word correct

The two mutated copies of ``ingest`` were kept outside the repository.

The check has these limits:

- The event record carries the setting that the model gives the event. For an event whose first word is
  taken while a commit is under way, either set applies, so the generator offers no such event.
- A run without a clash leaves every delay in play, so the delay is pinned down only by runs with
  clashes. Every run of the sign-off bench leaves delay 2 alone.
- A hold that the rule calls for but that the RTL leaves out fails the check as well, and would also
  corrupt the histogram, which ``vote_hazards`` shows in the vertex words.

Resets
======

Each reset is run alone, in mid-traffic, and with an access in the first cycle after it ends. The
bench fails when a stream word is taken while ``rst_n`` is low or in the first cycle after it rises,
when an APB access completes while ``apb_presetn`` is low, and when ``vertex_valid`` or
``vertex_last`` is high while ``rst_n`` is low. It also fails when a track word is taken after a
core reset that came while ``apb_pclk`` was stopped, before the clock runs again.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - condition
     - case
     - event
   * - ``rst_n`` alone
     - ``reset_core``
     - ``apb_presetn`` stays high through every core reset of the case. The events after a reset
       run under the committed set, not the uncommitted shadow, and the counters restart at 0
   * - ``rst_n`` in mid-traffic
     - ``reset_core``
     - core reset after 60 words of a 200-track event. ``rst_n`` falls with a word on offer and ready
       high on both streams. Three later resets fall with vertex words waiting at the port
   * - access after ``rst_n``
     - ``reset_core``
     - the first word of the next event is offered in the first ``clk`` cycle after ``rst_n`` rises and
       is taken only after the histogram clear and the configuration
   * - ``apb_presetn`` alone
     - ``reset_apb``
     - APB reset with the block idle and no access, then read-back of the defaults and the counters
       at 0. ``rst_n`` stays high, and the next event runs under the set that the core kept
   * - ``apb_presetn`` in mid-traffic
     - ``reset_apb``
     - APB reset during traffic, with stream words moving while ``apb_presetn`` is low. APB reset
       while a commit and a read are under way, with the read of ``SEED`` in its setup phase as
       ``apb_presetn`` falls. A shadow write is in the same position at the commit right after an
       APB reset
   * - access after ``apb_presetn``
     - ``reset_apb``
     - a write of ``D0_MAX`` whose setup phase starts as ``apb_presetn`` rises. It waits with
       ``apb_pready`` low until the registers have left reset and is read back
   * - ``rst_n`` with ``apb_pclk`` stopped
     - ``reset_core``
     - ``apb_pclk`` stops, and a core reset comes after 40 words of an event. The first word of the
       next event is on offer from the first cycle after ``rst_n`` rises until the clock runs
       again, and must not be taken. The event then gives the expected words
   * - APB access during ``rst_n``
     - ``reset_core``
     - seven reads and writes, with a write of 1 to ``COMMIT``, all complete while ``rst_n`` is low.
       Read-back after the reset and the next event show that the writes took effect
   * - ``rst_n`` after ``apb_presetn``, no event between
     - ``reset_status``
     - an event with drops and a split sets all three counters above 0, and an APB reset with the
       block idle clears their copies, while the core still holds the counts of its last transfer.
       A core reset follows with no event between. After a gap of 450 core cycles ``EVENTS``,
       ``DROPPED`` and ``SPLIT`` must still read 0, since no transfer may start without an event.
       The next event makes them count from 0 again

The top-level testbench and its twelve cases are those of release 1.1, and twelve runs are the most
that the sign-off takes, so ``reset_status`` is a case of the same testbench that runs as an extra
bench, with ``+test=reset_status``:

- The sign-off configuration lists it as an extra bench, so it runs in the sign-off's coverage and
  mutant checks, which fail when any run fails with no mutant on. At a release (``--release``) those
  checks count the design's own runs alone.
- ``make check-status-reset`` runs it on ``rtl/`` with Verilator. ``make check-status-reset-fails``
  runs it on a copy of the RTL whose core reset sets the status request instead of clearing it
  (``tests/cases/status_request_set_in_reset.patch``). It must fail there on a read of ``EVENTS``,
  ``DROPPED`` or ``SPLIT``: the request brings the held counts across after the core reset. CI runs
  both, and ``make signoff`` runs the first.
- In run 031 the RTL passed, and the patched RTL failed on all three reads. The committed cases of
  the design's twelve runs passed the patched RTL.

Unit benches
============

Five unit benches in ``tests/unit/`` drive one part of the RTL alone: the front end
(``front/run.sh``), the vertex loop (``loop/run.sh``), the fit lanes and solver against vectors
from the reference model (``fit_solver/run_fit_solver.py``), the APB registers and both
crossings with a stub core (``make -C tests/unit/apb``), and the clock-gated register-file wrappers
(``macro_gate/run.sh``). ``make unit`` runs all five, each into its own log in ``build/unit``, and
fails if any of them fails. It also runs ``macro_gate/fails.sh``, which must see the gate bench fail on
each of its cases. CI runs it as the step ``unit``. The sign-off does not run the unit benches.

Release 1.1
===========

Release 1.1 makes ``DROPPED`` and ``SPLIT`` saturate and changes ``ID`` (interface description,
Registers). It was built as an ECO, with the RTL and test changes as patches on a copy of the
sources. Those patches are now part of ``rtl/``, ``tb/``, ``model/`` and ``tests/``, so the main
sources hold release 1.1's function.

- The model gives the 1.1 counters and ``ID``. ``model/test_vertex_model.py`` has
  ``CounterLimits``, which fails on the 1.0.1 model.
- The cases that read ``ID`` (``config_changes`` and ``reset_apb``) give 0x56545802.
- The top-level testbench can take its case folder from ``+cases=DIR``.
- The APB unit bench expects the new ``ID``.

A counter cannot be driven to 2^32 in simulation. ``tb/counter_limits_tb.sv`` writes the core's
counter registers near the top at a quiet cycle and then lets traffic at the ports take them across
it. It checks ``ID``, one drop to 0xFFFFFFFE, two drops in one cycle at 0xFFFFFFFE (which must give
0xFFFFFFFF), two splits across the top of ``SPLIT``, both counters holding through more drops and
splits, ``EVENTS`` wrapping, the APB side's copies after an APB reset, and a core reset clearing the
counters. Every check is an APB read. Because it writes into the RTL's registers, it cannot run on a
netlist or in the sign-off's mutant runs, where the design is flattened and those names are gone.
``make check-counters`` runs it on ``rtl/`` with Verilator, and ``make check-counters-fails`` runs it
on a copy of ``rtl/`` with the wrapping counters of release 1.0.1 put back
(``tests/cases/counter_limits_wrap.patch``), where it must fail. Both run in CI.

Release 1.2
===========

Release 1.2 changes the layout and power only, so the testbench, its cases and the register-file
models are those of release 1.1, unchanged. Two changes can touch the function.

- Clock gates on the register files. Each port's clock edge is removed in the cycles whose enable is
  low. The register-file models do nothing at such an edge and hold their read data, so no port of the
  block can see the difference. The unit bench ``macro_gate`` runs each wrapper beside the ungated
  register file for 60,000 random cycles (enables random, in runs, toggling every cycle, read and
  write of one word together, ``test_enable`` high and low), compares the read data in every cycle,
  and counts the rising edges of each macro clock against the cycles whose enable or ``test_enable``
  was high. A gate that is stuck open changes no data, so only the edge count catches it. Its two
  cases in ``tests/cases/`` (a read gate on the write enable, a write gate always open) must fail. The
  top-level testbench runs on both netlists in the sign-off's gate-level check, with the kit's gate
  from Liberty.
- Spare cells. Their inputs are tied and their outputs open, so they add no path. The chain checks
  leave the spare flops out and fail if one is found in a chain.

The bench cannot see what the real register file does at an edge whose enable is low, since it
checks the wrappers against the models. Setup and hold of the enables at the gates are left to the
sign-off's timing.

Release 1.2.1
=============

Release 1.2.1 changes the clock tree, the hold repair and the routing of release 1.2, on its
placement; the RTL, the constraints, the testbench and its cases are unchanged. What the changes
could break, and what covers it:

- The tree stage moves whole trees (a delay buffer taken out above the ungated tree, buffers put in
  front of clock gates), pads early leaves and hangs the spare flops on the tree after it is built.
  None of it touches a data path, and every register stays on the clock it had. The sign-off's
  ``clocks`` check (built tree, clock-pin slew, port registers' skew), ``make check-skew`` on the
  extracted wires (skew at FF and the register files' advance) and the gate-level run of the
  top-level bench on both netlists cover it.
- The chains are stitched again with each chain's southmost flop last. ``make check-scan`` shifts
  through all nine chains on the final netlist, and the floorplan check's ``scan_chains`` and
  ``scan_balance`` trace them and check the chains' ends.
- Hold repair may now use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT). They are buffers
  by function; the gate-level bench and the equivalence check of the sign-off read them from the
  kit's Verilog and Liberty like any cell.
- The hold closing stage buffers every endpoint under its target and repeats on each route's
  extraction until none is left, or stops the build. It stops too when its path search reaches its
  cap or an endpoint is a port. No case feeds it a bad input: it is a flow stage, and its result is
  judged by the sign-off's ``slack`` check.

Findings without a bench case
=============================

- R8 (``rst_n`` unconstrained) is covered by ``signoff run --early`` and the full sign-off run.
- R9 (macro hold buffers and tie cells) is covered by the cell counts in the run records.
- R15 (histogram channels) is covered by the first placement's density map.
- R16 (M7 strap feed) is covered by the sign-off IR-drop check with sources at the strap ends.
- R17 (keep-out corridor) is covered by the floorplan check in CI.

Mutants without a test
======================

In ``signoff run signoff/vertex_finder.toml --only lock,design,bench,coverage,mutants --out
build/signoff/tb4``, 30 of 30 mutants of the full draw and 15 of 20 of the control draw were caught
(75 %, limit 70 %). Mutant 100 was counted caught in the run before, but only because the earlier
stream B check failed on a legal hold, so it is listed here again. It now has a test of its own,
given in its row, and ``signoff run signoff/vertex_finder.toml --only mutants`` with it catches 16
of 20 of the control draw (80 %), and 17 of 20 on the RTL of release 1.1 (run 022). On release 1.2
(runs 024 and 025) and release 1.2.1 (run 027) the draw is the same and 16 of 20 are caught (15 of 20
by the top-level testbench alone, against the bar of 14). The ``vertex_loop`` mutant of ``vertex_count`` below, which the command
had set aside in run 022 as changing nothing but idle register-file pins, is reported as a survivor
there, and its row gives the reason why it changes nothing at the ports. The other four survivors below
change nothing that the specification or the interface description defines, so no test from them can
tell a mutant from the RTL. Steps are those of the
unit concerned, and an edge is the rising edge of ``clk`` that ends the cycle named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - ``histogram``, read enable of bank 1 in copy 1 stuck at 1
     - the extra reads are never used. The vote pipeline takes the data in its add stage and the
       removal in its subtract cycle, each after its own read at the edge before, which the mutant
       performs too. The peak search registers the data in every step, but data read after step 31
       reaches the bin weights at step 35 at the earliest, where they are forced to zero, and the bin
       weights of step 36 and later reach the group maxima only after step 38, the last step of the
       running maximum. While no search runs, the peak search's registers are gated off. After a
       reset the extra reads address word 0, which the clear has already written during the reset
   * - ``histogram``, the OR chain of ``vote_busy`` stuck at 0 after bank 6, so that only bank 7
       counts
     - caught by ``tb/vote_swap_tb.sv``, an extra bench in both sign-off configurations. The mutant
       brings the swap one cycle early, while a vote of banks 0 to 6 is in its add stage. The vertex
       words do not change, but the first word of the next event is taken one cycle early. A vote is
       read, added and written in the three cycles from the one in which it starts to wait at the
       earliest, d cycles after its take. The swap needs a cycle in which the vote pipeline is empty,
       and no word of the next event is taken before the swap. That word therefore comes at least
       d + 4 cycles after the last vote of the event before. The bench finds d (2) from the stream B
       hold of a clashing pair at the start of each event and checks the bound at four event
       boundaries. The RTL meets it exactly, and the mutant misses it by one cycle at the three
       boundaries whose last vote is in banks 0 to 6. Extra benches do not count at a release
       (``--release``), where this mutant survives again
   * - ``vertex_loop``, ``state == SEARCH`` in ``pass_start`` stuck at 1
     - ``peak_done`` is high only in step 39 of a search, and a search is started only by
       ``peak_start``, whose two terms move the state to ``SEARCH`` at the same edge. The state
       leaves ``SEARCH`` only on ``peak_done``, and a core reset clears both, so ``peak_done``
       implies ``state == SEARCH``
   * - ``vertex_loop``, ``state == IDLE`` in the reset of ``vertex_count`` stuck at 1
     - ``search_start`` is ``swap`` registered, and ``swap`` needs ``searching`` low. ``searching``
       falls at the edge that ends the cycle of ``search_done``, which is the edge at which the state
       moves from ``FINISH`` to ``IDLE``, and it is low after a reset, when the state is ``IDLE``.
       The state leaves ``IDLE`` only on ``search_start``, so ``search_start`` implies
       ``state == IDLE``
   * - ``divider``, ``remaining != 0`` stuck at 1 for the digits of the y divider
     - the y divider loads at step 24 and takes its 13 digits at the edges that end steps 25 to 37.
       The solver takes the quotient at the edge that ends step 38, from the digits held during
       that step, and the extra shift changes them only at that same edge. The next use follows a
       new load, which sets the digits and the count again

Faults found by the testbench
=============================

The testbench has found one fault in the RTL (R25 in the design review), and none is open.

- When ``rst_n`` fell while a word with ``vertex_last`` waited at the vertex port, ``vertex_valid``
  fell at once but ``vertex_last`` stayed high until the next edge of ``clk``. The interface
  description (Ports) keeps ``vertex_last`` low while ``vertex_valid`` is low.
- ``vertex_last`` comes from the output buffer's register, which is reset at an edge of ``clk``,
  and it was not gated by the synchronized core reset as ``vertex_valid`` is.
- The commit "RTL: vertex_last falls with vertex_valid during a core reset" gates it in the same
  way.
- The last two core resets of ``reset_core`` check the port. With the RTL from before that commit,
  the ``reset_core`` run of ``signoff run --only design,bench`` ends with two errors, one at each of
  these resets (``vertex_last high while vertex_valid is low``).
