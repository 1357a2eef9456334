Release 1.2 working build
=========================

The first build of release 1.2 ran the full flow from synthesis on the unchanged floorplan, with the
register files' clocks gated by their enables and the 40 spare groups placed after global placement.
It ran in the working tree on eight threads and six for detailed routing (flow at commits
``8b2bf3a`` to ``5a96a30``, with the hold stage below added as it was found).

Clock tree
----------

The tree stage takes the 48 macro clock gates' clock pins off the clock net before the tree is built
and hangs them back on the register tree with a tap and a large buffer each pair, as it hung the
register files' clock pins before. The advance of the register files' clocks over the registers that drive them
came out as in release 1.0.1 (49 to 66 ps at FF), with three rounds of tap moves.

.. code-block:: text

   cts: slow setup WNS 3.5 ps TNS 0.0 ps, hold WNS 17.3 ps TNS 0.0 ps
   cts: fast setup WNS 290.0 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   cts: fast clk latency 178.8 to 230.9 ps, mean 197.7 ps, skew 52.1 ps
   [INFO RSZ-0032] Inserted 2030 hold buffers.

The worst setup path after the tree ends on a clock gate. A track-store lane's read enable comes from
the peak search's ``peak_sum`` registers through about 900 ps of logic at SS, and the lane's read gate
is clocked some 175 ps ahead of those registers, which sit behind the peak search's own clock gate,
with a setup check of 59 ps (``ICGx4``):

.. code-block:: text

   Endpoint: u_core.u_front_end.u_track_store.g_lane[7].u_ram.u_read_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
    1266.57   data arrival time
    1270.09   data required time
       3.52   slack (MET)

The six worst gate enables are all track-store read gates (3.5 to 10.8 ps). Global route left no
overflow and setup at -16.5 ps (release 1.0.1: -21.7 ps), and the detailed route ended at +35.0 ps
with 0 violations.

Hold after the route
--------------------

The threshold-swap stage found two scan links under zero at FF that no swap can mend, since a QN to SI
link has no logic in it:

.. code-block:: text

   eco: not mended, hold u_core.u_vertex_loop.u_removal.difference[1][167]$_DFFE_PP_/SI -1.5 ps
   eco: not mended, hold u_core.u_front_end.u_ingest.vote_increment[11]$_DFF_P_/SI -0.5 ps

The sign-off of that database passed every check but ``slack`` (the same
two endpoints, -1.479 ps at FF in both modes) and ``record`` (power 64.6 mW against the 160.2 mW of
release 1.1 in ``runs/signoff.csv``).

The stage ``flow/hold_close.tcl`` now follows the swaps on the routed database. It reads the swap
stage's extraction, puts a buffer in front of each hold endpoint under its target at FF, legalizes
the new buffers with every other cell locked, and destroys the wires of the touched nets only. The
route itself is ``flow/eco_route.tcl`` in a new session. Three faults were met on the way:

- Extraction in the same session dropped the router's patches from the database that was written,
  and the detailed route then started from 1,826,659 violations. The stage now reads the SPEF of the
  swap stage's second session, which was extracted from the same database.
- The detailed route stopped twice with DRT-1231 on pins of cells that were not touched
  (``u_core.g_fit[0].u_fit_lane.sums[16]/D``, and in the next build
  ``u_core.u_vertex_loop.u_peak_search.read_data_held[136]/SE``). Make adds each such pin to a list,
  and both sessions run again with its net routed again too, as the ECO stages do. The list starts
  from ``flow/hold_unroute.txt``.
- The target was given to ``find_timing_paths`` in seconds, where the command takes the kit's unit
  (ps), so the first target of 3 ps took only endpoints under zero. With the two buffers routed, hold
  at FF read +0.8 ps in the sign-off, on a third scan link that the route had moved. The target is now
  5 ps in ps, the margin that the ECO of release 1.1 used for the router's drift, and 18 endpoints
  took a buffer.

Power
-----

The sign-off's power on the first database was 64.6 mW at TT on the workload bench, against 160.2
mW for release 1.1 (run 022). The register files' clock pins fell from 108.7 to 13.1 mW. The tables
by unit and kind are in run 025, from the release build.
