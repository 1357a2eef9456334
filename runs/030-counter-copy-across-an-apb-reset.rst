Counter copy across an APB reset
================================

The interface description (Registers) bounds when the counter copy is loaded after an event. Events
that complete while ``apb_presetn`` is low, or shortly before it falls, are loaded only after the APB
side leaves reset. The bound for them was derived from ``status_bridge_core``, ``status_bridge_apb``
and ``reset_sync``: the held request's copy is loaded at the fifth ``apb_pclk`` edge after
``apb_presetn`` rises, and the next request, with the latest counts, at the eleventh. This run checks
that bound, so that the description can give it.

What was run
------------

A scratch simulation (Icarus Verilog) of the two halves of the status handshake and the APB reset
synchronizer of commit ``3a67501``, alone, with a behavioural latch model of the gating cell. The
simulation is not in the repository, so it cannot be re-run from committed files. The top-level bench
did not run this case, and nothing was synthesized or laid out.

- Core clock period 1.188 ns, ``apb_pclk`` period 10 ns with a random phase, ``configured`` held
  high.
- In each of 1,000 cases, 24 events at random spacing (1.2 to 41 ns) and one APB reset, 1 to 400 ns
  long, that falls among them.
- For each event the time at which the APB side's ``EVENTS`` copy first reaches its count is compared
  with the bound: ten ``apb_pclk`` cycles after the event, or, for an event that completes after the
  fall or less than ten cycles before it, the eleventh ``apb_pclk`` edge after the rise if that is
  later.

Result
------

.. list-table::
   :header-rows: 1

   * - bound checked
     - cases with an event loaded late (of 1,000)
   * - ten cycles, or the eleventh edge after the rise
     - 0
   * - ten cycles, or the tenth edge after the rise
     - 978
   * - ten cycles alone
     - 978 (10,673 late events, 1,625 of them completed before the fall)

So the eleventh edge is the first that holds, and the bound must also cover events that complete
shortly before the fall. A core reset while the APB side is held was not simulated here.
