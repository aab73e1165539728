Runs 47a to 47g: the compact derivative's last routing violations
=================================================================

Run 46 left the compact outline one routing violation short of a layout on
the netlist of release 1.7 (record "Runs 44 to 46"). Runs 47a to 47d try
ways to route the last violations; run 47e lays the base out with a third
global placement seed, run 47f rebuilds the base from the new commits, and
run 47g runs the ECO trial on the base of release 1.7.

Every compact run below is ``make layout OUTLINE=compact`` on a fresh clone
with an empty build folder, eight route threads. Their first three detailed
route calls repeat run 46: 79 violations left after the first call (17
rounds), 6 after the second and 4 after the third, all markers on M2 and M4
between x = 57.6 and 58.5 um and y = 120 and 137 um in the band. There the
M5 supply straps stand at x = 57.6 to 57.9 um, with their via stacks from
the M2 rails in every row, and the M7 and M9 straps over them.

Run 47a: markers' nets, padding widened each round
--------------------------------------------------

Commit a576242 (a clean layout; 435846d before it had put the markers' nets
into the bank trim rounds as well, which stopped the base's route stage with
``can't read "named"``, fixed in b599fa2). Each round padded the cells under
the markers, by two sites more each round, and routed again the nets of
moved cells and every net that a marker names:

.. code-block:: text

   ROUTE: 4 violations left, 53 cells under their markers padded by 2 sites, 39 cells moved, 8 of 8 marker nets found, 126 nets routed again
   [WARNING DRT-9910] 25 violations are left after 11 rounds; this call does not close the route.
   ROUTE: 25 violations left, 219 cells under their markers padded by 4 sites, 246 cells moved, 41 of 41 marker nets found, 640 nets routed again
   [WARNING DRT-9910] 244 violations are left after 6 rounds; this call does not close the route.

The route diverged and the extraction stopped the stage (47 faults). The
run saved its database after the third call (``5_2_route_calls.odb``, with
the markers), which runs 47b start from.

Run 47b: rounds in sessions of their own
----------------------------------------

Each trial loaded run 47a's saved database in a new session on eight
threads, with the stage's detailed route arguments, and ran its rounds
(scripts outside the repository, except the last two, which ran
``flow/route_rounds.tcl`` of commits 8f89966 and be1265d):

.. list-table::
   :header-rows: 1

   * - trial
     - rounds
     - violations left
   * - padding, as run 46
     - two sites, the moved cells' nets routed again, four rounds
     - 10, 15, 28, 25
   * - markers' nets
     - the nets that the markers name routed again, no cell moved
     - 6, 0
   * - padding, then markers' nets
     - two padding rounds, then four on the markers' nets
     - 10, 15, then 14, 9, 19, 25
   * - ``flow/route_rounds.tcl`` of 8f89966
     - markers' nets, then the stage's slew repair and bank trim
     - 6, 0; the slew repair's first round (73 pins over their limit, one
       clock leaf over 72 ps; 198 cells changed, 310 nets routed again)
       left 3, and the extraction stopped (6 faults)
   * - ``flow/route_rounds.tcl`` of be1265d
     - as 8f89966, with up to four rounds after every later detailed route
       call
     - 6, 0; the slew repair's first round left 3, then 0 after one round;
       its second round (30 pins over, 50 cells changed, 79 nets routed
       again) left 18, then 9, 2, 2 and 4 after four rounds, and the stage
       stopped

The first padding round left 10 here where the same round in the stage's
own session had left 2 (run 46), so a saved database loaded afresh does not
repeat a session's rounds. The markers' nets trial, run twice, gave the same
counts both times. Commit 8f89966 therefore runs the last rounds in a session
of their own, started by the route stage's hook on the saved database, and
be1265d follows every later call of that session with them. The slew
repair's three violations lay at x = 57.7 to 58.4 um, y = 126 to 137 um, at
the same straps. After be1265d's trial, commit c72ab6c allows eight rounds
after each call, and db1d7c4 widened a round that gains nothing to the nets
of the cells within 0.5 um of the markers, 0.5 um more each time. Run from
the same saved database with db1d7c4's script, the slew repair's second
call went as before to 18, 9, 2 and 2, and the widened rounds then to 16
(22 nets routed again), 2,180 (360 nets), 44,852 (7,467 nets), 53,043 and
53,425: every marker widens the window, so it grows with the knot. Commit
0f29ba8 takes the window back. A layout of c72ab6c (eight rounds on the
markers' nets alone) reached the same 2 violations after the slew
repair's second call, and its later rounds went to 7 by the sixth; it was
stopped there, unfinished.

Runs 47c and 47d: more rounds in the stage's session
----------------------------------------------------

Run 47c, commit 9a82628: run 46's padding rounds, four at most. They
repeated run 46 (2, then 1), and the third round padded 17 cells, moved 3
and routed 11 nets again. Run 47d, a trial on top of 9a82628 that also
routed the markers' own nets (clock nets aside) once two violations or fewer
were left: 2, then 28 after routing four marker nets again. Run 47d was
stopped, and run 47c with it by mistake, since both had been started from
one shell and shared its process group; 47c's third round had not ended.

Run 47e: the base with global placement seed 3
----------------------------------------------

``make layout`` of commit 9a82628 with ``GLOBAL_PLACEMENT_ARGS="-random_seed
3"`` closed detailed routing in its first call. Stage slacks at 1.1 GHz
(flow), against run 45's seed 2:

.. list-table::
   :header-rows: 1

   * - stage
     - seed 2 (run 45)
     - seed 3 (run 47e)
   * - placement
     - +3.0
     - +19.3
   * - tree
     - +19.6
     - -2.4
   * - global route
     - +27.0
     - -15.8
   * - routed
     - +22.2
     - -5.1

Seed 3 lost 24.4 ps from placement to routing, beyond the placement margin
of 10 ps, which came from runs 31d and 31e on the old netlist
(``make check-stage-margins`` fails on run 47e with those margins). Commit
d4e6b5f sets the base's margins from seeds 2 and 3 by the outline's rule:
the largest loss (24.4 ps from placement, 2.7 ps after the tree, 4.8 ps
after global route) plus the routed spread of 27.3 ps, rounded up to 5 ps:
55, 30 and 35 ps. Run 45 and run 47e both hold them.

Run 47f: the base rebuilt
-------------------------

Clean ``make layout`` runs of commits b599fa2, d4e6b5f and 03d81ef gave run 45's DEF
and final netlist byte for byte (the GDS differs only in its header's
date). The route stage's new steps run only where violations are left after
the first call, and the margins are read only by the check.

Run 47g: the ECO trial on the base of release 1.7
-------------------------------------------------

``make eco eco-masks ECO_CHANGE=tests/cases/eco_trial`` on run 45's build,
at commit b65045e (the route stage was redone first and gave run 45's
layout). The mapping took 23 spares (2 aoi21, 1 aoi22, 3 flops, 3 inv1, 3
inv2, 4 nand2, 5 nor2, 2 oai21; 667 left), 110 pin changes on 48 nets. The
ECO route did not close: 211 violations after 14 rounds (102 shorts and 100
minimum-area faults, nearly all on M1 at x = 120 to 150 um, y = 0 to 25 um,
where the trial's spares and branches lie), and the wiring check
found net3077 open on M1 at (137.349, 16.011) um, where its branch starts.
So the trial does not pass on this base; it passes at commit e5ffba0 on
release 1.6's derivative (record "Runs 38 to 43"). Not investigated further.
