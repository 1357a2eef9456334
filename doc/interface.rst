=========================
Vertex finder interface
=========================

The block has two clock domains. The core domain (``clk``) holds the two track streams, the vertex
stream and the scan chains of the core. The APB domain (``apb_pclk``) holds the register port. The
function behind the ports is given in the Vertex finder specification, and the data formats
are repeated there.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 841.7 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``track_a_valid``, ``track_b_valid``
     - in
     - 1
     - clk
     - a track word is offered
   * - ``track_a_ready``, ``track_b_ready``
     - out
     - 1
     - clk
     - the block takes the word in this cycle
   * - ``track_a_data``, ``track_b_data``
     - in
     - 64
     - clk
     - track word
   * - ``track_a_last``, ``track_b_last``
     - in
     - 1
     - clk
     - final word of the event on this stream
   * - ``vertex_valid``
     - out
     - 1
     - clk
     - a vertex word is offered
   * - ``vertex_ready``
     - in
     - 1
     - clk
     - the encoder takes the word in this cycle
   * - ``vertex_data``
     - out
     - 64
     - clk
     - vertex word
   * - ``vertex_last``
     - out
     - 1
     - clk
     - final vertex word of the event, low while ``vertex_valid`` is low
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb_pclk
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - apb_pclk
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - the access was refused
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - reset ports drive the registers' resets directly, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - clk, apb_pclk
     - chains 0 to 7 (core) and 8 (APB)
   * - ``scan_out``
     - out
     - 9
     - clk, apb_pclk
     - chain outputs

Streams
=======

All three streams use valid and ready. A word moves in a cycle in which both are high. Once valid is
high it stays high, with the same data and last, until the word moves. Ready can rise and fall at any
time.

- Both track streams take words of one event at a time. A stream that has delivered its ``last`` word
  takes nothing more until the event has been handed to the search and the next event has started.
- Stream B's ready is low in every cycle in which the two oldest waiting votes are for different words
  of one histogram bank. This can come a few cycles after those tracks were taken. Apart from this and
  the end of a stream's event, the two readies are equal.
- The votes of the tracks that vote (stored and in range) wait in track order. A vote starts to wait a
  fixed number of cycles after its track is taken, at most four. In every cycle the two oldest waiting
  votes are applied together, except when they clash as above, and then only the older one is applied.
  Two votes for one word never clash.
- When both streams deliver a track in the same cycle, the track of stream A is numbered first. A source
  that needs a fixed order across the streams (for more than 64 compatible tracks, or beyond 256 tracks)
  offers the next pair only after both words of the previous pair have moved, so that the order is
  A0, B0, A1, B1 and so on.
- ``vertex_valid`` and the word stay until ``vertex_ready`` takes it. Back-pressure on the vertex stream
  delays the event loop once the output buffer is full, and never loses a word.

Registers
=========

Registers are 32 bits wide at word addresses. An address that is not word-aligned is refused. ``apb_pready`` is high in the access phase of every access
(no wait states) except after an APB reset, as described below. ``apb_pslverr`` is set for an address that holds no register, for a write to a
read-only register, and for a write that would put ``half_width`` outside 3 to 7. A refused write
changes nothing, and a refused read returns 0. ``apb_pstrb`` selects the bytes written, and the
``half_width`` range is checked on the value that the strobes would leave. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 0x56545802 (releases 1.1 and 1.2; release 1.0.1: 0x56545801)
     - 0x56545802
   * - 0x004
     - ``COMMIT``
     - RW
     - 0 write 1 to send the shadow set to the core. Reads 1 while a transfer is waiting or under way.
       After an APB reset it can read 1 until a transfer that was under way has finished
     - 0
   * - 0x008
     - ``D0_MAX``
     - RW
     - 10:0 ``d0_max``
     - 400
   * - 0x00C
     - ``D0_CLASS``
     - RW
     - 10:0 ``class_edge1``, 26:16 ``class_edge2``
     - 20, 80
   * - 0x010 to 0x01C
     - ``WEIGHT0`` to ``WEIGHT3``
     - RW
     - ``weight[4i+j]`` in bits 8j+6:8j of ``WEIGHTi``
     - ``weight[n] = 8n + 7``
   * - 0x020
     - ``Z_BINNING``
     - RW
     - 1:0 ``z_shift``
     - 0
   * - 0x024
     - ``BEAM_SPOT``
     - RW
     - 11:0 ``beam_x``, 27:16 ``beam_y``
     - 0, 0
   * - 0x028
     - ``PRIOR``
     - RW
     - 7:0 ``prior_weight``
     - 16
   * - 0x02C
     - ``SEED``
     - RW
     - 19:0 ``seed_threshold``
     - 64
   * - 0x030
     - ``WINDOW``
     - RW
     - 2:0 ``half_width``
     - 3
   * - 0x034
     - ``CLASS_WEIGHT``
     - RW
     - 2:0 ``class_weight[0]``, 6:4 ``class_weight[1]``, 10:8 ``class_weight[2]``
     - 4, 2, 1
   * - 0x040
     - ``EVENTS``
     - RO
     - 31:0 events completed since the core reset
     - 0
   * - 0x044
     - ``DROPPED``
     - RO
     - 31:0 tracks dropped beyond 256 in an event
     - 0
   * - 0x048
     - ``SPLIT``
     - RO
     - 31:0 vertices with more than 64 compatible tracks
     - 0

The registers from 0x008 to 0x034 are shadow registers. Writing them does not change the core. A write
of 1 to bit 0 of ``COMMIT`` (with ``apb_pstrb[0]`` set) starts one transfer of the complete shadow set, copied at that write, so later writes
to the shadow registers never reach the core half done. A commit written while a transfer is under way
is held and starts another transfer when the first ends. ``COMMIT`` also reads 1 while the core's
request for the configuration after a core reset is being answered. An APB reset makes the reset values
the last committed set, so a core reset after it gives the core the reset values, not the set that it
was running, until the next commit. The counters from 0x040 are the core's, copied
to the APB side after every event. An event counts as completed when its last vertex word (or its null
word) has moved on the vertex stream. The copy is loaded within ten ``apb_pclk`` cycles after the event
completes. For an event that completes after ``apb_presetn`` falls, or less than ten ``apb_pclk`` cycles
before, it is loaded by the eleventh ``apb_pclk`` edge after ``apb_presetn`` rises, if that is later
(run 030). The copy holds the core's counts when it is loaded, so ``DROPPED`` and ``SPLIT`` can include
drops of the event being taken and splits of the event being searched. The counters return to 0 on a
core reset, and the copy on the APB side changes after the next event. A core reset before an
event's copy is loaded can stop that copy, which then keeps its earlier value until the next event. An
APB reset sets the APB side's copy to 0 until the next event. A copy that is under way when
``apb_presetn`` falls lands after the reset, so the copy can show the counts of an event that completed
before it.

``EVENTS`` wraps from 0xFFFFFFFF to 0, so that software can take differences of it. ``DROPPED`` and
``SPLIT`` saturate. Each holds at 0xFFFFFFFF once it gets there, until the next core reset, and an
increment that would pass 0xFFFFFFFF leaves it at 0xFFFFFFFF. ``DROPPED`` can count two tracks in one
cycle (one from each stream), so at 0xFFFFFFFE two drops in one cycle also give 0xFFFFFFFF. Release
1.0.1 wrapped all three counters, so a counter that had overflowed read as a small number there. The
``ID`` value tells the two apart. Release 1.2 differs from release 1.1 in layout and power only, so
nothing at the ports, ``ID`` included, tells those two apart.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two votes for the same bin in one cycle
     - merged into one read-modify-write. Both weights are added
   * - two votes for different words of one bank in one cycle
     - stream B's vote waits one cycle. Both are added
   * - a vote for a word that an earlier vote is still adding or writing
     - the later vote reads the earlier vote's result. Both are added
   * - a read of a histogram or store word during a write of the same word at the same edge
     - the macro returns the old word. The logic forwards the new word wherever a result depends on it
   * - the two streams' last words of an event, in either order or in one cycle
     - the event ends when both have moved. The stream that ends first waits
   * - a commit against an event in flight
     - the event keeps the configuration it took when its first word was taken. The new set applies to
       every event whose first word is taken after ``COMMIT`` reads 0
   * - a shadow register write during a transfer
     - changes only the shadow. It reaches the core with the next commit
   * - a commit during a transfer
     - held, and sent when the transfer ends
   * - a core reset (``rst_n`` low) alone
     - the store, the histogram and the event in flight are emptied. ``track_a_ready``,
       ``track_b_ready`` and ``vertex_valid`` fall in the cycle in which ``rst_n`` falls and stay low
       until the histogram has been cleared and the configuration has arrived again. The configuration
       comes from the APB side, so ``apb_pclk`` must run for a core reset to finish, and no track word is
       taken while it is stopped. Words offered in the first cycle after ``rst_n`` rises are not taken.
       Vertex words of events not yet completed are lost. The link block and the encoder are reset by
       the same ``rst_n``. APB accesses complete normally
   * - an APB reset (``apb_presetn`` low) alone
     - the APB registers return to their reset values. ``apb_pready`` falls in the cycle in which
       ``apb_presetn`` falls and no access completes until the registers have left reset. The core keeps
       its configuration and goes on. A configuration transfer under way completes with the data it had.
       A transfer is under way from the ``apb_pclk`` edge after its ``COMMIT`` write. An APB reset before
       that edge drops the commit, and the core keeps its set. A commit that is still held when
       ``apb_presetn`` falls is dropped
   * - an APB access under way when ``apb_presetn`` falls
     - it waits (``apb_pready`` low) until the registers have left reset, then completes on the reset
       values
   * - an APB access in the first cycle after ``apb_presetn`` rises
     - it waits (``apb_pready`` low) until the registers have left reset, then completes normally
