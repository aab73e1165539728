Chatham-ITC release 1.7
=======================

Release 1.7 hands chip integration the base outline of Chatham-ITC, the
integrity-tree shortcut cache of one DDR5 channel, on RTL whose walk table
serves its walks in turn. The level name (``chatham_itc``), ports, pin
sides, macro block, budgets and die of the base are those of release 1.5.
The compact derivative is not part of this release: on the new netlist its
detailed routing did not close, so release 1.6's derivative, on the RTL
before the change, stays the last signed-off derivative.

Release 1.7 is its release commit named in the README. Run 45, a clean
``make layout`` of commit 75cd220 on a fresh clone with an empty build
folder, was signed off by one whole ``signoff run`` of
``signoff/chatham_itc.toml`` and one of ``signoff/chatham_itc_1100.toml``
with ``--record``, one at a time: ``SIGNOFF PASS`` for both, 29 passed
each, and then by one whole ``signoff run --release`` of each on the same
build: ``SIGNOFF PASS`` at 1.0 GHz (30 passed, record 28 of 28) and ``SIGNOFF PASS, 30 passed, record 28 of 28``
at 1.1 GHz. A clean ``make layout`` of commit 29a84aa, the last commit that
changes an input of the layout, gave run 45's DEF and final netlist byte
for byte. All eight own checks passed on run 45, and ``make views
check-views`` read 21 views back without a fault (Chatham-ITC integration
notes, section Hand-off views).

What changed in the RTL
-----------------------

The miss pick, the re-probe pick, the walk response pick and the poison
report pick of ``itc_walks`` each took the lowest walk that was ready.
Allocation also takes the lowest free entry, so with reads offered in every
cycle and the MAC engine taking misses in a quarter of the cycles, the low
entries were refilled all the time and the oldest open read aged by 1,000
cycles every 1,000 cycles. Each pick now keeps a mask of the walks above
the one that it took last and starts its search there, so a ready walk
waits for at most ``WALKS``-1 others (Chatham-ITC interface, section Read;
specification, section Walk). The masks add four registers of ``WALKS``
bits. Cycle figures of the workload are unchanged: 1,000 level-0 hits per
1,000 cycles at a latency of 4, and 779 requests and 670 hits per 1,000
cycles at 15% misses.

The fairness test (``tests/fairness``, ``make bench-walks``, part of CI)
offers that load at ``WALKS`` 12, 20 and 24. Before the change it failed
at all three (the oldest open read at 5,718 to 5,962 miss handshakes and
24,381 to 24,712 cycles); with it the oldest open read stayed at 106 to 211
misses and at most 941 cycles, and a walk waited for at most ``WALKS``
misses of other walks after its fill (record "Runs 44 to 46").

What changed in the flow
------------------------

- The base's outline file draws global placement seed 2. With seed 1 the
  new netlist left the response slices 66.5 um from their columns, the
  band's global routes took 73% of its tracks, and detailed routing left
  55,460 violations (run 44).
- The base repairs slew after routing, as the derivative does: without it
  the first sign-off found 19 pins over the 320 ps slew limit at SS, hold
  cells and skid queue scan enables in the band (run 45a).
- The route stage calls detailed routing again where a call stops with
  violations left, and then pads the cells under the last markers and
  routes their nets again. The base's first call closes, so it takes
  neither step; on the derivative they took 79 violations to 1 (run 46).

Figures
-------

Run 45, sign-off's figures unless named; SRAM figures, power and IR drop
are estimates on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup (SS), hold (FF)
     - +94.1 ps, +7.8 ps
     - +39.1 ps, +7.8 ps
   * - worst setup end
     - ``rsp_ready`` into the response register
     - the same
   * - power on the workload, IR drop
     - 161.7 mW, 1.76% (12.3 mV)
     - 177.5 mW, 1.93% (13.5 mV)
   * - port skew, clock skew, latency, clock slew (TT)
     - 10.2 ps, 28.6 ps, 316.9 ps, 53.9 ps
     - the same tree
   * - logic cells, placed cells, cell area, wire
     - 49,784, 64,478, 11,941.5 um2, 1,092,106 um
     - the same layout
   * - hold into data banks 0 and 1, tag banks 0 and 1 (FF)
     - +26.1, +7.8, +32.3, +32.3 ps
     - the same
   * - stage slacks at 1.1 GHz (flow): placement, tree, global route, routed
     - checked at 1.1 GHz
     - +3.0, +19.6, +27.0, +22.2 ps
   * - layer RC p90 (own check)
     - checked at 1.1 GHz
     - 16.6 ps
   * - spare cells (with ties), SLVT share (own checks)
     - 690 (874), 5.0%
     - the same

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

The README lists them. The compact derivative has no layout of this RTL,
and the base routes with one of the two global placement seeds tried.

Not run
-------

- The compact derivative's layout on this RTL did not close; its sign-off,
  own checks and views were not run.
- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``).
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed.
- The design-rule deck runs on part of the die's windows, the kit has no
  LVS deck and no antenna rules.
- No chip-level timing run has used the views.
- The ECO trial was not run on run 45's base.
