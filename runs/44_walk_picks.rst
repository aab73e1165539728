Runs 44 to 46: walks served in turn, both outlines laid out again
=================================================================

Each pick among walks took the lowest walk that was ready. Allocation
also takes the lowest free entry, so under sustained reads with the MAC
engine taking misses in a quarter of the cycles, the low entries were
refilled all the time and a walk in a higher entry could wait at the miss
pick for as long as new reads kept arriving. Commit def37e7 makes the miss
pick, the re-probe pick, the walk response pick and the poison report pick
start their search above the walk that they took last (a mask register of
``WALKS`` bits each). The layout of both outlines was then made again from
the new netlist and signed off at both grades.

The fairness test
-----------------

The fairness test (``tests/fairness``, ``make bench-walks``) offers a read
of a fresh random line in every cycle at DEPTH 8 with ``rsp_ready`` high,
and answers every miss with one verified fill 1 to 3 cycles after its
handshake, in any order. Phase 1 holds ``miss_ready`` high in 25% of
cycles for 24,000 cycles, phase 2 in 35% for 6,000. It fails when the
oldest open read has seen more than ``4 x WALKS x (DEPTH + 1)`` miss
handshakes since it was taken (B_read), or when more than ``WALKS + 3``
misses of other walks are taken from the edge after a walk's fill
handshake to its next miss (B_walk). It is a bench of its own: the
testbench in ``tb/`` is locked, so ``tests/fairness/tb_fairness.sv`` is its
harness under another module name, with the locked files included as they
are. ``make bench-walks`` builds it on copies of the top at ``WALKS`` 12,
20 and 24. It first stood in two of the locked files (commit c90723e); the
lock check refused that, and commit 11357d1 restored them.

``make bench-walks`` was run on a worktree of commit 33d10cf, before the
change, and on 11357d1, seed 1 (largest count seen, with the bound in
brackets; age in cycles):

.. list-table::
   :header-rows: 1

   * - WALKS, phase
     - before: oldest read
     - before: walk wait
     - after: oldest read
     - after: walk wait
   * - 12, phase 1
     - 5,718 (432), 24,381 cycles
     - 3,977 (15)
     - 106, 483 cycles
     - 13
   * - 12, phase 2
     - 958, 3,069 cycles
     - 709
     - 128, 384 cycles
     - 13
   * - 20, phase 1
     - 5,835 (720), 24,582 cycles
     - 4,851 (23)
     - 168, 795 cycles
     - 19
   * - 20, phase 2
     - 1,974, 6,314 cycles
     - 786
     - 195, 614 cycles
     - 20
   * - 24, phase 1
     - 5,962 (864), 24,712 cycles
     - 2,257 (27)
     - 198, 941 cycles
     - 23
   * - 24, phase 2
     - 1,945, 6,331 cycles
     - 606
     - 211, 682 cycles
     - 24

Before the change both checks failed at every size (first at cycles 382 to
515 for a walk and 2,201 to 3,843 for a read). After it both pass, and the
twelve bench runs keep their workload figures (779 requests and 670 hits
per 1,000 cycles, at most 15 walks open). One fairness run takes 0.8 to
1.4 s.

Run 44: the base outline with global placement seeds 1 and 2
------------------------------------------------------------

Synthesis of the new RTL gave 49,899 cells with 20,304 registers, against
49,675 and 20,224 before. The netlists differ in shape beyond the 80 mask
flops: 5,589 OA332 gates against 4,730, and 5,009 AO32 against 5,695. A
clean ``make layout`` of the base on commit c90723e (seed 1, the flow's
default) did not close detailed routing:

.. code-block:: text

   [WARNING DRT-9910] 55460 violations are left after 11 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (52334 to 50735 in 16 passes).
   [ERROR RCX-0577] 8044 faults of the layout; no parasitics are kept.

The same clean layout of commit 33d10cf, before the change, gave run 32's
figures on this machine (routed +11.7 ps at 1.1 GHz, 1,064,935 um of
wire), so the machine and tools were not the cause. The markers lay in the
middle band west of the logic, x 0 to 100 um and y 80 to 160 um (54,000 of
55,443), and at M2 and M3 the cells under them were scan flops (41%
against 32% of the band's cells) and OA332 gates (20% against 12%).

.. list-table:: Run 44, at global route (``make congestion-picture``)
   :header-rows: 1

   * - figure
     - 33d10cf, seed 1
     - c90723e, seed 1
     - c90723e, seed 2
   * - response slice cells, average move into their columns
     - 4,367, 51.9 um
     - 5,257, 66.5 um
     - 5,235, 44.9 um
   * - demand, all layers
     - 31.4%
     - 37.7%
     - 32.1%
   * - band demand, gcells above 90%
     - 61.4%, 22
     - 73.0%, 553
     - 65.8%, 82
   * - setup at global route (1.1 GHz)
     - +21.6 ps
     - +18.6 ps
     - +27.0 ps
   * - detailed routing, first call
     - 28,691 violations after the first pass, closed after 7 rounds
     - 298,194 after the first pass, 55,460 left after 11 rounds
     - 182,193 after the first pass, closed after 10 rounds

With seed 1 the new netlist's slice members were placed far from their
columns, and the rank spread into the columns pulled their fan-in into the
band. A try with a global route layer adjustment of 0.10 on M2 to M7, to
leave room for detailed routing, kept 71 tracks of overflow at global
route and was stopped. Seed 2 routed clean, so the base outline's file now
sets ``GLOBAL_PLACEMENT_ARGS ?= -random_seed 2`` (commit efb0db8). A clean
``make layout`` of that commit gave the DEF and final netlist of the same
flow with the seed given in the environment byte for byte.

Run 45: the base outline, signed off
------------------------------------

Run 45a, ``signoff run signoff/chatham_itc.toml --record`` on the layout of
commit efb0db8, failed only on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 467 s
         fail slew/func/SS: 19 pins over; worst hold17703/Y 0.3966 ns (at most 0.32), u_datapath.g_queue_entry[2].node[6]$_DFF_P_/SE 0.3611 ns (at most 0.32)
   SIGNOFF FAIL chatham_itc (not signed off): 27 passed; failed: electrical

These are the pins for which the compact outline's slew repair after
routing was made (run 38): hold cells and the skid queue's scan enables in
the band. Commit 75cd220 sets ``ROUTED_SLEW_REPAIR`` and ``CLOCK_LEAF_SLEW``
in the base outline as in the compact one. Run 45 is a clean ``make
layout`` of 75cd220 on a fresh clone with an empty build folder:

.. code-block:: text

   ROUTE SLEW: round 1, 35 pins over their slew limit, 1 clock leaves over 72 ps
   ROUTE SLEW: round 1, 83 cells changed, 132 nets routed again
   ROUTE SLEW: round 2, 0 pins over their slew limit, 0 clock leaves over 72 ps
   ROUTE: every bank within 1.5 ps of its plan

Stage slacks at 1.1 GHz (flow): placement +3.0, tree +19.6, global route
+27.0, routed +22.2 ps.

``signoff run signoff/chatham_itc.toml --record`` on run 45's build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  clocks       16 of 16 items passed, 1602 s
   SIGNOFF PASS chatham_itc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup +94.1 ps, hold +7.8 ps, 161.7 mW (143.9 mW in the macros), IR drop
1.76% (12.3 mV), port skew 10.2 ps, clock skew 28.6 ps, latency 316.9 ps,
clock slew 53.9 ps, 49,784 logic cells, 64,478 placed, 11,941.5 um2,
1,092,106 um of wire, 0 router and 0 drc violations.

``signoff run signoff/chatham_itc_1100.toml --record`` on the same build:
``SIGNOFF PASS chatham_itc_1100: 29 passed``. Setup +39.1 ps (``rsp_ready``
into ``rsp_node[247]``), hold +7.8 ps, 177.5 mW, IR drop 1.93% (13.5 mV).

These two runs were the second pair on run 45's build. In the first pair
(28 passed each, SIGNOFF PASS) the lock check found no locked files to
compare with and was not applicable, and the fairness test still stood in
two locked testbench files. Both were run again once the lock check could
compare and the locked files were restored. Their figures were the same.

Own checks (``runs/own_checks.txt``): 8 of 8 PASS. Layer RC p90 16.6 ps
(median 8.8, worst 71.8 ps); stage margins hold (routed +22.2 ps against
floors of -7.0, -0.4 and +12.0 ps); SLVT 5.0% of 64,478 cells; 3,433 hold
delay cells; 690 spare cells and 184 ties; 16 chains of 1,068 to 1,295
flops, shifted without a mismatch; mc_clk 42.7 ps skew and 371.1 ps latest,
fab_clk 5.2 ps and 178.0 ps (slow corner). ``make views check-views``: 21
views, 0 faults; every register within 18.8 um of a free spare flop of its
own domain, 19.3 um after release 1.3.1's change. ``make bank-arrivals``:
hold into data banks 0 and 1 and tag banks 0 and 1 +26.1, +7.8, +32.3 and
+32.3 ps, arrivals +0.7, +0.2, -0.6 and -0.9 ps from their plans. ``make
check-tie-layers`` fails as on every base: 14 of 92 tie nets reach M4 and
V3.

With those figures in ``runs/signoff.csv``, one whole ``signoff run
--release`` of each configuration ran on run 45's build, one at a time:
``signoff/chatham_itc.toml`` gave ``SIGNOFF PASS chatham_itc: 30 passed``
(record 28 of 28), and ``signoff/chatham_itc_1100.toml`` gave ``SIGNOFF
PASS chatham_itc_1100: 30 passed`` (record 28 of 28).

A clean ``make layout`` of commit 29a84aa, which adds the route stage's
padding rounds, gave run 45's DEF and final netlist byte for byte: the
base's first detailed route call closes, so the further calls and rounds
do nothing there.

Run 46: the compact outline, not closed
---------------------------------------

The floorplan hook derived the compact die from the new netlist's 9,002.1
um2 of cells: 151.200 x 241.920 um (36,578.3 um2), band 53.28 um, so the
die-area goal moved to 36,579 um2 (commit ba41735). At global route
(``make trial-report``) seed 1 read +27.2 ps at 1.1 GHz, no overflow, band
69.0% used with 151 gcells above 90%, row fill 65.4%.

A clean ``make layout OUTLINE=compact`` of commit d5f0702 stopped in the
route stage: the first detailed route call left 79 violations after 17
rounds, and the bank trim's extraction then stopped on ``RCX-0577`` (28
faults). The route stage's hook now calls detailed routing again where
violations are left, and then pads the cells under the remaining markers
(``flow/route_banks.tcl``). Run 46, ``make layout OUTLINE=compact`` of
commit ba41735 on a fresh clone with that hook:

.. code-block:: text

   [WARNING DRT-9910] 79 violations are left after 17 rounds; this call does not close the route.
   ROUTE: 79 violations left, detailed route call 2
   ROUTE: 6 violations left, detailed route call 3
   ROUTE: 4 violations left, 53 cells under their markers padded, 39 cells moved, 120 nets routed again
   ROUTE: 2 violations left, 20 cells under their markers padded, 8 cells moved, 33 nets routed again
   [WARNING DRT-9910] 1 violations are left after 9 rounds; this call does not close the route.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Every marker of the later calls lay on M2 and M4 between x = 57.6 and 58.5
um and y = 126 and 137 um, in the band in front of the third macro column,
where slice flops, OA332 and AO32 gates of the response register stand
closely packed ("pins or wires hemmed in by obstructions or supply wires",
"more nets than tracks"). Seed 2 was no better at global route (band
71.3% with 339 gcells above 90%) and had 26,291 violations left after ten
rounds of its first call, when it was stopped. The compact outline
therefore has no layout of this RTL, and it was not signed off. Release
1.6's compact layout (run 41) stands for the older RTL, whose picks are
fixed priority.

CI
--

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 9a318a8, beside
the 1.0 GHz release sign-off: 10 passed, 0 failed, in 13 min 28 s, the
fairness test at ``WALKS`` 12, 20 and 24 among them.

Not run or not done
-------------------

- The compact outline on this RTL: not closed (above), so neither its
  sign-off nor its own checks, views or path classes were run, and its rows
  of ``runs/signoff.csv`` still hold the figures written from run 37's
  layout, which run 38 rebuilt, not those of run 41, which was signed off
  with the release bars and wrote none.
- The ECO trial (``tests/cases/eco_trial``) was not run on run 45's base.
- The fairness test offers no writes, so it checks the walk bound only
  while no trust clear or sweep holds the banks, as the interface states
  it, and it does not load the poison report pick, whose order shows only
  in when a counter 6 event is counted.
- The base's stage margins were not measured again on two seeds of this
  netlist; run 45's routed slack holds them.
