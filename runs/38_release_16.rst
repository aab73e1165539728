Runs 38 to 43: the release runs of the compact derivative
=========================================================

Run 38: the first release run, failed on slew
---------------------------------------------

Run 38 is a clean ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--release``
of commit b18b926, titled "Release 1.6 of Chatham-ITC", on a fresh clone
with an empty build folder. A first start of the same run on the commit
before it was stopped in detailed routing, when the own cell census failed
on run 37's layout (it counted setup repair's 189 kept hold buffers as hold
repair's); the census was changed and the release commit made again.

Its DEF and final netlist equal those of run 37 with seed 1 byte for byte.

``signoff/chatham_itc_compact.toml`` (1.0 GHz): ``SIGNOFF FAIL``, 28
passed, failed ``clocks`` and ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 454 s
         fail slew/func/SS: 42 pins over; worst u_datapath.g_queue_entry[1].node[329]$_DFF_P_/SE 0.3519 ns (at most 0.32), ...
   FAIL  clocks       14 of 16 items passed, 1739 s
         fail slew/func/TT: 70.686 ps (at most 60), u_walks.g_node_buffer[4].node[55]$_DFF_P_/CLK; 11 of 20307 pins over
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s

Every other check passed at 1.0 GHz (setup +82.8 ps, hold +9.7 ps).
``signoff/chatham_itc_compact_1100.toml`` failed the same two checks. Its
gatesim and mutants checks stopped with ``prlimit did not start: No such
file or directory: /work/rel16``: the run's checkout folder was renamed
while that sign-off ran, and they were not run again.

The pins over the slew limit were data pins and scan enables in and east
of the middle band: the walk table's node buffers (D pins up to 337.5 ps at
sign-off), the response queue's and response register's scan enables (one
net, ``net14665``, driven by ``load_slew14998``), and the inputs of repair
buffers there. The flow's own routed extraction read 27 pins over 320 ps,
the node buffer D pins at up to 358.8 ps, which its global route estimate
had read at 270.6 ps: the detailed routes in the band run longer than the
global routes, and no step repaired slew after detailed routing. The scan
enables did not show in the flow at all: with ``scan_en`` held constant the
timer gave ``load_slew14998/Y`` no slew (0 ps; sign-off 334.5 ps), and the
flow's repairs pass constant nets by. The base shows the same with room to
spare: its worst slew pin at sign-off is also a scan enable,
``rsp_node[81]`` at 294.6 ps (run 32). The clock slew missed at 11 register
clock pins of one walk table leaf, ``clknet_leaf_11__021514_``, which the
flow's extraction read at 90.0 ps at the slow corner against sign-off's
70.7 ps at the typical one.

The fix: slew on the routed layout
----------------------------------

``flow/route_slew.tcl``, which the route stage runs before its bank trim
where the outline sets ``ROUTED_SLEW_REPAIR`` (the compact outline does,
the base does not): on the routed layout's own extraction, a clock leaf
whose register clock pins read over ``CLOCK_LEAF_SLEW`` (72 ps at the slow
corner, about 57 ps typical) takes the next larger clock buffer of its Vt,
and the design rules are repaired with ``scan_en`` free, for up to four
rounds, each routing the nets of changed and moved cells again. A try of
three rounds on run 37's seed 1 route after its bank trim, outside any
layout, went from 84 pins and 8 clock leaves over to 12 and 4, 1 and 2,
and 0 and 1.

Run 41: the second release run
------------------------------

Run 41 is a clean ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--release``
of commit ae2e1b0, titled "Release 1.6 of Chatham-ITC, second release
run", on a fresh clone with an empty build folder. Its route stage logged:

.. code-block:: text

   ROUTE SLEW: round 1, 84 pins over their slew limit, 7 clock leaves over 72 ps
   ROUTE SLEW: round 2, 3 pins over their slew limit, 4 clock leaves over 72 ps
   ROUTE SLEW: round 3, 1 pins over their slew limit, 3 clock leaves over 72 ps
   ROUTE SLEW: round 4, 0 pins over their slew limit, 0 clock leaves over 72 ps
   ROUTE: tag_bank_0 left more than 1.5 ps off the plan

``signoff/chatham_itc_compact.toml`` (1.0 GHz), inside run 41:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 1250 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS chatham_itc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup +79.6 ps, hold +9.7 ps, 161.2 mW (143.9 mW in the macros), IR drop
1.76% (12.3 mV), port skew 19.9 ps, clock skew 41.6 ps, latency 330.8 ps,
clock slew 55.5 ps at TT, 65,218 placed cells, 11,943.3 um2, 1,090,339 um
of wire, 0 router and 0 drc violations.

``signoff/chatham_itc_compact_1100.toml`` (1.1 GHz): inside run 41 its drc
check stopped on ``RuntimeError: Write error on file ... window6.gds
(errno=28)``, a full disk, and the run ended with exit 1 for that grade.
Old build folders were removed, and the same configuration was run again
alone, with ``--release``, on run 41's build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 316 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS chatham_itc_compact_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup +24.6 ps, hold +9.7 ps, 176.9 mW, IR drop 1.93% (13.5 mV).

Own checks (``runs/own_checks_compact.txt``): 9 of 9 PASS, among them the
layer RC fit (p90 15.5 ps, median 5.9, worst 41.4, global route 4.9 ps low
on average), the stage margins (routed +9.6 ps against floors of -248.5,
-32.5 and -32.0 ps) and ``check-tie-layers`` (83 tie nets on M1 to M3).
``make views check-views OUTLINE=compact`` on run 41's build: 21 views, 0
faults; every register within 23.6 um of a free spare flop of its own
clock domain.

Run 42: the base rebuilt on the release commit
----------------------------------------------

A clean ``make layout`` of the base outline on a fresh clone of ae2e1b0
gave run 32's DEF and final netlist byte for byte (``cmp``: equal), as did
the same on b18b926 and on 523d6e7 before it (runs 39 and 39a). The base
was not signed off again: its layout, and so its sign-off by run 32, stand.

Run 43: seed 2 on the final flow
--------------------------------

Run 37's seed 2 was laid out again with the final flow (``make final
OUTLINE=compact`` with ``GLOBAL_PLACEMENT_ARGS="-random_seed 2"``), to
measure its drift with the slew repair after routing. Placement, tree and
global route read as in run 37 (+13.5, +27.2, +25.2 ps). The slew repair's
first round found 35 pins over the limit and 2 clock leaves over 72 ps and
changed 109 cells; the detailed route of its 166 nets left 200 violations
("this call does not close the route"), and the extraction then stopped on
21 faults of the layout (``RCX-0577``). So the stage margins stand on run
37's two seeds, measured before the slew repair, and on run 41's own check;
seed 2 has no routed layout on the final flow.

Run 40: the ECO trial on the derivative's base
----------------------------------------------

``make eco ECO_CHANGE=tests/cases/eco_trial OUTLINE=compact``. On both run
38's and run 41's builds the mapping took 23 spares, as on the bases of runs
30 and 31d: 3 flops (``spare_f34``, ``spare_f15``, ``spare_g15``, 12.6, 13.1
and 7.3 um from their registers) and 20 gates, with 110 pin changes on 44
nets. The spare tie nets that lose pins are routed afresh on M2 and M3.

With the ECO stage of the release commit it stopped before its layout:
``ECO: 0 wiring faults, 1 routing violations``, a short on M2 at (134.275,
10.134) um between the new branch of ``spare_f34_flop_0_scan`` and the base
net ``_048029_``. The branch started on M2 at the scan net's via at
(134.361, 10.143) um, and ``_048029_`` has a via on the same M2 track 180 nm
to the west. With ``ECO_LAYERS="M2 M3 M4"`` (on run 38's build) the same
short stood. ``flow/eco_route.tcl`` now starts a branch on the via's upper
layer where the ECO may use it (commit e5ffba0, after the release commit).
With that, on run 41's build:

- the ECO layout routed with 0 wiring faults and 0 routing violations;
- 44 nets changed. Every tie net that lost pins stays on M1 to M3; the
  masks that differ are nine (M1 to M5, V1 to V4), because the base net
  ``_050175_``, which loses ``u_regs.sweep_request``'s D pin, loses the 13
  shapes of its wire that led to it, and those ran on M4 and M5;
- sign-off ``--only``, each with its own ``--out``: frozen PASS 5 of 5,
  equiv PASS 6 of 6, rtl PASS 6 of 6 (each with ``-j 2``). The timing, power and electrical checks of the ECO layout were not run.
