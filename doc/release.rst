Chatham-ITC release 1.8
=======================

Release 1.8 hands chip integration both outlines of Chatham-ITC, the
integrity-tree shortcut cache of one DDR5 channel: the base and the compact
derivative, each signed off at 1.0 GHz and 1.1 GHz on the same RTL. The
level name (``chatham_itc``), ports, pin sides, macro block and budgets are
those of release 1.7, and the base keeps its frozen die. The compact die
is 151.254 x 241.920 um (36,591.4 um2), one site column wider than release
1.6's, since the netlist grew by 10.9 um2.

Release 1.8 is its release commit named in the README. Run 49 made each
layout by a clean ``make layout`` on a fresh clone with an empty build
folder, the base at commit fa45bec and the derivative at commit ee72129,
the last commits that change an input of each layout. Each of the four
sign-off configurations then passed one whole ``signoff run --record`` on
run 49's builds, one at a time: ``SIGNOFF PASS`` for each, 29 passed, and
then one whole ``signoff run --release`` each on the same builds:
``SIGNOFF PASS`` for each, 30 passed, record 28 of 28. All eight own checks passed on
the base and all nine on the derivative, and ``make views check-views``
read 21 views back without a fault on each (Chatham-ITC integration notes,
section Hand-off views).

What changed in the RTL
-----------------------

STATUS.MC_IDLE loads the core's idle term (``core_idle``) in every
``mc_clk`` cycle. That term was reset to 0, so MC_IDLE read 0 for the first
cycle after every release of ``mc_rst_n``, the status synchronizer caught
that cycle whenever a ``fab_clk`` edge fell in it, and a write to
TREE_BASE_LO, TREE_BASE_HI or DEPTH judged on it ended with ERROR although
nothing was open. The term is now reset to 1, the value that its logic
computes with nothing open, whichever way ``mc_clk`` logic leaves reset
(Chatham-ITC interface, section Registers). The register table now gives
STATUS its reset value, 0x6 (MC_IDLE and CONFIG_PENDING set).

The reset test (``tests/resets``, ``make bench-resets``, part of CI)
resets ``mc_clk`` alone 24 times and both domains together 8 times, under
back-to-back STATUS reads or DEPTH writes with ``CTRL.ENABLE`` clear. On the
RTL before the change it failed with both seeds (7 and 6 reads without
MC_IDLE, 4 and 3 writes with ERROR, in 11 and 9 of 32 trials); on this RTL
it passes (record "Runs 48a to 49").

What changed in the flow
------------------------

- The global route stage groups each level of the scan enable tree again
  by place before repair. Grouped in chain order on the first placement, a
  leaf's enables lay up to 217 um apart once the slices were spread, and
  41 scan enables read up to 440 ps after detailed routing on the compact
  outline (run 48a).
- The routed slew repair may buffer input port nets. A port whose buffer
  global placement left 172 um from its pin read 434 ps and was out of the
  repair's reach (run 48b).
- The base draws global placement seed 3. Seed 2 closed routing at -18.0
  ps routed at 1.1 GHz, seed 3 at +22.1 ps (runs 48b and 48c), and the base's
  stage margins are now 60, 85 and 85 ps, from those two seeds.
- The compact derivative's die-area goal is 36,592 um2, the die that this
  netlist gives.

With these, detailed routing closes in its first call on both outlines,
and the slew repair after routing leaves no pin over the limit.

Figures
-------

Run 49, sign-off's figures unless named; SRAM figures, power and IR drop
are estimates on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.0 GHz
     - base, 1.1 GHz
     - compact, 1.0 GHz
     - compact, 1.1 GHz
   * - setup (SS), hold (FF)
     - +97.6 ps, +11.7 ps
     - +45.4 ps, +11.7 ps
     - +85.0 ps, +8.4 ps
     - +24.3 ps, +8.4 ps
   * - power on the workload, IR drop
     - 161.3 mW, 1.76%
     - 177.1 mW, 1.93%
     - 161.5 mW, 1.77%
     - 177.3 mW, 1.94%
   * - port skew, clock skew, latency, clock slew (TT)
     - 12.8, 34.3, 318.6, 52.8 ps
     - the same tree
     - 14.7, 25.9, 310.8, 47.6 ps
     - the same tree
   * - die, cell area, wire
     - 156.222 x 250.020 um, 11,903.8 um2, 1,018,745 um
     - the same layout
     - 151.254 x 241.920 um, 12,091.4 um2, 1,057,662 um
     - the same layout
   * - logic cells, placed cells
     - 49,815, 63,774
     - the same layout
     - 49,815, 66,892
     - the same layout
   * - stage slacks at 1.1 GHz (flow): placement, tree, global route, routed
     - checked at 1.1 GHz
     - +21.1, +26.9, +33.0, +22.1 ps
     - checked at 1.1 GHz
     - -13.2, +22.0, +28.2, -10.3 ps
   * - layer RC p90 (own check)
     - checked at 1.1 GHz
     - 15.8 ps
     - checked at 1.1 GHz
     - 17.8 ps
   * - spare cells (with ties), SLVT share (own checks)
     - 664 (844), 5.3%
     - the same
     - 633 (804), 4.5%
     - the same

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

The README lists them. The base's data bank 1 lands 3.5 ps after its
plan, the base's spare tie nets still reach M4 (RF-23), and each outline's
stage margins rest on two seeds of one netlist.

Not run
-------

- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``).
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed.
- The design-rule deck runs on part of the die's windows, the kit has no
  LVS deck and no antenna rules.
- No chip-level timing run has used the views.
- The ECO trial's timing, power and layout checks were not run on run 49's
  base; its frozen, equiv and rtl checks passed.
