Runs
====

One row for each run that decided something. Timing is func mode, setup at
the slow corner and hold at the fast corner. Up to run 008 it comes from
placement parasitics with ideal clocks; later rows say where it comes from.
Paths that touch the register files rest on their typical view only, so
those figures are estimates. Cell area counts every cell but taps and the
register files. Routing overflow and DRC come with the routing stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - 001 first synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,314 (with scan flops, estimated)
   * - 002 grid corridor rails
     - power grid, stopped at PDN-0179
     - 
     - 
     - 
     - 
     - 
     - 
   * - 003 flow-mode test paths
     - repair (flow mode)
     - -3322, then -250
     - 
     - 
     - 
     - 
     - 
   * - 004 first placement
     - repair
     - -203.3
     - -2,724.6
     - 0.1
     - not printed
     - 
     - 12,556.7
   * - 005 grid strength
     - power grid on the placement of 004
     - 
     - 
     - 
     - 
     - 
     - 
   * - 006 grid and second repair
     - repair
     - -219.3
     - -3,407.7
     - 0.1
     - 0
     - 
     - 12,553.1
   * - 007 placement without routability
     - repair, floorplan check
     - -183.3
     - -2,483.0
     - 0.2
     - 0
     - 
     - 12,558.9
   * - 008 clean checkout placement
     - repair
     - +3.4
     - 0
     - -14.0
     - 0
     - 
     - 10,568.3
   * - 009 clock tree and global route
     - global route
     - -6.3
     - -40.7
     - +6.6
     - 0
     - 
     - 
   * - 010 register-file clock taps
     - clock tree, then global route
     - -4.7 (+1.7 after the tree)
     - -19.4
     - +9.6
     - 0
     - 
     - 11,384.7
   * - 011 grid fed at the strap ends
     - power grid estimates on the run 008 placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - 012 first detailed route
     - detailed route of run 010, then ECO stage
     - +7.6 (extracted)
     - 0
     - +2.0 (extracted, after the renames)
     - 0
     - 0 router markers
     - 
   * - 013 clean build to GDS
     - GDS, views and full sign-off (ECO and finish again at ``39d65b5``)
     - +13.7 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0 router markers, 0 deck violations
     - 11,433.5 (sign-off's cell area)
   * - 014 ECO buffer and clock split
     - ECO stage on a copy of run 013 with lowered targets, stopped in the ECO route (DRT-1231, then a retry that kept the router's state)
     - +22.5 (ECO first session, extracted)
     - 0
     - +6.3 (ECO first session, FF)
     - 
     - 439 router markers at DRT-1231, 1,118 after the retry's first pass
     - 
   * - 015 hold buffers by class
     - tree stage again on run 013's repaired database, with the chains stitched by leaf and a 10 ps hold margin
     - +0.9 (tree stage, SS)
     - 0
     - +6.6 (tree stage, FF)
     - 
     - 
     - 1,752 hold cells after the tree, against 6,045
   * - 016 trial build of the closure flow
     - detailed route and ECO on the RTL with R25 fixed (commit ``1ec9214``), flow of ``6a8c8b3``
     - +24.8 (ECO first session, extracted, SS)
     - 0
     - +0.8 (ECO first session, FF)
     - 0
     - 0 router markers (19,383 after the first pass)
     - 10,590.8 after repair
   * - 017 release build
     - ``make signoff`` and ``signoff run --release`` from a clean clone of ``0a7e01b``, SIGNOFF PASS
     - +24.8 (sign-off, extracted, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,085.6 (sign-off's cell area)
   * - 018 release 1.0.1 build
     - ``make signoff`` and ``signoff run --release`` from a clean clone of ``9f84d85`` (GDS without the 26/0 box), SIGNOFF PASS
     - +24.8 (sign-off, extracted, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,085.6 (sign-off's cell area)
   * - 019 DRC draws
     - ``signoff run --only drc`` with seeds 1 to 33 on the release GDS
     - 
     - 
     - 
     - 
     - 0 in every draw; 305 of 330 windows checked at least once
     - 
   * - 020 ECO of release 1.1
     - functional ECO on run 018's routed database, in a working copy: a1 stopped on DRT-1231; a2 routed with hold -1.5 ps at FF; b stopped on DPL-0036; c routed, but ``equiv`` found 22 ``SPLIT`` registers different; d, with every decision proved, routed and passed every check but the first ``nets_rerouted`` bound
     - +24.9 (sign-off, extracted, SS, d)
     - 0
     - +4.4 (sign-off, FF, d)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,092.6 (sign-off's cell area, d)
   * - 021 more DRC draws
     - ``signoff run --only drc`` with seeds 34 to 67 on the GDS of release 1.0.1
     - 
     - 
     - 
     - 
     - 0 in every draw; 314 of 330 windows checked at least once in 68 draws
     - 
   * - 022 release 1.1 build
     - ``make signoff`` and ``signoff run --release`` on both configurations from a clean clone of ``b8a0b4d``
     - +24.9 (sign-off, extracted, SS; +24.8 in release 1.0.1)
     - 0
     - +4.4 (sign-off, FF; +1.1 in release 1.0.1)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,092.6 (sign-off's cell area; 11,085.6 in release 1.0.1)
   * - 023 power of release 1.1
     - power by unit and kind and each register-file port's duty, from run 022's sign-off folder; no build
     - 
     - 
     - 
     - 
     - 
     - 
   * - 024 release 1.2 working build
     - full flow with gated register-file clocks and spare groups; hold at FF -1.5 ps after the route, then the hold-closing stage (+0.8 ps at a target that was 0 by a unit error, +3.7 ps at 5 ps)
     - +32.9 (sign-off, extracted, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,212.9 (sign-off's cell area)
   * - 025 release 1.2 build
     - ``make signoff`` and ``signoff run --release`` from a clean clone of ``8be8d7a``; SIGNOFF PASS, two own checks open
     - +32.9 (sign-off, extracted, SS; +24.9 in release 1.1)
     - 0
     - +3.7 (sign-off, FF; +4.4 in release 1.1)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,212.9 (sign-off's cell area; 11,092.6 in release 1.1)
   * - 026 clock tree diagnosis and trials
     - release 1.2's placement through the tree stage and global route; five tree trials; trial 5 routed (``make report-clock-tree``)
     - +37.7 (trial 5, detailed route, extracted, SS)
     - 0
     - skew 52.1 -> 29.8 ps at FF at the tree stage; 28.3 ps on trial 5's routed wires
     - 0
     - 0 router markers
     - 
   * - 027 release 1.2.1 build
     - working build of trial 5 through sign-off, then ``make signoff`` and ``signoff run --release`` from a clean clone of ``8d22b4e``
     - +37.7 (sign-off, extracted, SS; +32.9 in release 1.2)
     - 0
     - +6.2 (sign-off, FF; +3.7 in release 1.2)
     - 0
     - 0 on the sampled windows, 0 router markers
     - 11,126.5 (sign-off's cell area; 11,212.9 in release 1.2)
   * - 028 vertex loop with three fit lanes
     - loop unit bench with ``FIT_LANES`` = 3 in a scratch copy; no synthesis or layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - 029 port figures on the extracted arrivals
     - rebuild of release 1.2.1 to its views (final database ``720766da``); ``make check-figures`` with the parasitics read before the constraints
     - +37.9 (track inputs, ``make check-figures``, SS)
     - 0
     - +6.1 (track inputs, ``make check-figures``, FF)
     - 0
     - 
     - 
   * - 030 counter copy across an APB reset
     - status handshake units alone, 1,000 random cases in a scratch simulation; no synthesis or layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - 031 status copies after both resets
     - RTL only: the case ``reset_status`` on the RTL and with the status request set in a core reset; the CI function step; no synthesis or layout
     - 
     - 
     - 
     - 
     - 
     - 
