Runs 34 to 37: outline trials of the compact derivative
=======================================================

The derivative keeps release 1.5's RTL, testbench, macro block, pin sides
and targets, and changes only the outline (architecture plan, section
Compact derivative outline). Three outlines, each from a file of its own
with no written die, went to global route with global placement seeds 1 and
2 (``GLOBAL_PLACEMENT_ARGS="-random_seed 2"``; seed 1 is the default):

- ``flow/outline_trial60.mk``, 60%, placement density 0.63;
- ``flow/outline_compact.mk``, 62%, placement density 0.66;
- ``flow/outline_trial64.mk``, 64%, placement density 0.70.

Each density is about four points above what global placement reads as the
movable cells' share of the free rows (57.8%, 61.6% and 65.7% at its
first step; the base reads 51.6% at 0.55). Each trial ran ``make
global-route`` in a fresh clone with release 1.5's synthesized netlist,
and ``make trial-report`` drew its congestion map and read its figures
(``scripts/trial_report.py``). A trial passes on its worse seed with no
global route overflow, no gcell over capacity in the band or the pin
channels, and global-route setup slack at or above zero at 1.1 GHz. Row
fill is the cell area at global route over the core less the macro block
(89.56 x 184.32 um); it and the band height are reported, not gates. Slacks
are mc_clk's at the slow corner at 909 ps, in ps.

Run 34: the first round
-----------------------

- At 64% the pin placer stopped: ``PPL-0093 Pin group of size 512 does not
  fit in the constrained region 94.32-139.75 at LEFT edge on a single metal
  layer``. The band of 45.5 um holds fewer than rsp_node's 512 pins on one
  layer. ``flow/pins.tcl`` now takes ``WEST_GROUP_BITS`` from the outline,
  and the 64% file sets 64: the response bus goes in eight ordered groups,
  one for each slice, which may take both layers. The base and 62% files
  set none, and the 62% band (49.2 um) holds the bus on one layer.
- At 62% and 60% with seed 1 the tree stage and the global route stage
  stopped on ``ODB-0370 Attempt to disconnect term SI of dont_touch
  instance spare_f29_flop_0`` (and ``spare_g37_flop_0``). The scan order
  step moves SI pins to reorder chains by clock leaf, and the hold repair
  takes out the plain buffers that setup repair put in for hold and joins
  their loads to the buffer's input. On these dies both met a spare flop,
  which is dont_touch; on the base neither did. Both now lift the spare
  flop's dont_touch for the one pin and set it again (``reconnect_pin`` in
  ``flow/repair.tcl``).
- The trials that reached global route all failed on slack: 60% seed 2
  -56.6, 62% seed 2 -84.6, 64% seeds 1 and 2 -125.4 and -149.6.

In the 62% run with seed 2 the global route stage logged (``SLACK:``
lines of ``5_1_grt.log``):

.. code-block:: text

   SLACK: mc_clk setup 28.2 ps after setup repair
   SLACK: mc_clk setup 17.9 ps after hold repair
   SLACK: mc_clk setup 10.7 ps after legalization
   [INFO GRT-9011] ... 124% of what detailed routing can fill; 25.3% of the die is above 100%.
   SLACK: mc_clk setup -84.6 ps after hold repair on the full route

The full route after repair reroutes every net. On the base 11.7% of the die
is above what detailed routing can fill (run 32), here 25.3%, and the
detours took the walk table's response selects into the response register
(``respond_node_select[4]`` to ``rsp_node[295]``: three wires of 48.8 to
52.9 ps on weak buffers) and read data into the walk counters
(``walk_counter[*][3]``, 33.8 fF on an OR2x2) below zero. Nothing repaired
setup after that route. The tightest areas lay at x = 85 to 90 um, over the
east column of data macros and at the band's east mouth, where every wire
between the band and the east region passes.

Run 35: setup repair on the full route
--------------------------------------

``flow/global_route.tcl`` repairs setup once more on the final routes where
the slack after the last hold repair is below ``GRT_SETUP_AIM``, and hold
behind it. The base reads +21.6 ps there, above the aim of 10 ps, so the
step does not run on the base.

- 60%: +28.9 (seed 1), +25.7 (seed 2), pass.
- 62%: +17.5 (seed 1), -62.5 (seed 2), fail on seed 2.
- 64%: -119.4 (seed 1), -31.4 (seed 2), fail.

On 62% with seed 2 the repair reached +27.5 ps, and the hold repair behind
it took out 13 buffers that setup repair had put in for hold (``HOLD: 13 hold
buffers of setup repair taken out``): setup fell to -55.8 ps, on four
data bank 1 ``ce_in`` pins and an ``addr_in`` pin of data bank 0. The
routes of the repaired nets then took it to -62.5 ps. On 64% with seed 2
the first hold repair took out 126 such buffers, from +20.7 to -70.9 ps.

Run 36: hold buffers of setup repair kept, repeated rounds
----------------------------------------------------------

The derivative outline files set ``KEEP_SETUP_HOLD_BUFFERS = 1``: hold
repair keeps the plain buffers that setup repair put in for hold. The
setup repair on the full route repeats, up to three rounds, while setup is
below the aim. The base sets neither, and does not enter the repeated step.

.. list-table:: Runs 36 at global route (1.1 GHz constraints)
   :header-rows: 1

   * - outline, seed
     - die (um)
     - row fill
     - band (um)
     - displacement, mean / largest (um)
     - overflow
     - band / channel gcell maximum
     - placement
     - global route
     - result
   * - 60%, seed 1
     - 151.0 x 241.7
     - 65.2%
     - 53.0
     - 0.30 / 18.1
     - 0
     - 100.0% / 71.0%
     - -203.5
     - +23.0
     - pass
   * - 60%, seed 2
     - 151.0 x 241.7
     - 65.8%
     - 53.0
     - 0.30 / 18.4
     - 0
     - 97.7% / 67.5%
     - +13.5
     - +25.2
     - pass
   * - 62%, seed 1
     - 148.7 x 237.9
     - 69.9%
     - 49.2
     - 0.30 / 17.4
     - 0
     - 97.5% / 75.0%
     - -139.0
     - +11.5
     - pass
   * - 62%, seed 2
     - 148.7 x 237.9
     - 70.0%
     - 49.2
     - 0.30 / 18.6
     - 0
     - 100.0% / 75.0%
     - -109.3
     - +28.7
     - pass
   * - 64%, seed 1
     - 146.3 x 234.1
     - 75.2% (run 35)
     - 45.5
     - 0.30 / 18.4
     - 1 edge after the last repair
     - n/a
     - -126.5
     - stopped
     - fail
   * - 64%, seed 2
     - 146.3 x 234.1
     - 74.2% (run 35)
     - 45.5
     - 0.30 / 18.3
     - 2 edges after the full route
     - n/a
     - -24.4
     - stopped
     - fail

No gcell of the band or the pin channels is over capacity at 60% or 62%
(``region band`` and ``region channels`` of ``make congestion-picture``).
The band's tracks are 70 to 72% used at both, against 61.4% on the base (run
32), and the channels' 21 to 23% (19.5%). On the die as a whole, 18.7%
(60%, seed 1) to 25.3% (62%, seed 2) of the area asks for more than
detailed routing can fill, against 11.7% on the base. The 64% trials stop
in the global route stage on overflow: seed 1 after the repeated setup
repair, one edge at (53.6, 124.8) um; seed 2 at the full route after
repair, two edges at (64.4, 131.7) and (64.4, 134.5) um. All three lie in
the band, the last two at the mouth of the east pin channel, on horizontal
wires of the response and fill buses among others. With the band at 45.5 um
and the rows 74 to 75% full there is no room for the repair's buffers and
detours, so 64% fails on overflow and was not tried further.

The placement slacks read far below the base's -1.7 ps, from -203.5 to
+13.5 ps: placement's own repair takes only slew and load, and on the
smaller die the response register's mux gates and the walk table's
selects stand farther from their loads at placement. The tree and global
route stages repair them (above).

Run 37: the passing outlines routed
------------------------------------

The 62% and 60% builds of run 36 went on with ``make final`` (detailed
routing on 8 threads, then the bank trim on the routed layout and its
routes again). Slacks are the flow's, at the route stage, at 1.1 GHz.

.. list-table:: Run 37, detailed routing
   :header-rows: 1

   * - outline, seed
     - detailed routing
     - routed setup
     - worst routed ends
   * - 62%, seed 1
     - closed, 0 violations after 23 optimization rounds (the base, run
       32: 7)
     - -39.5
     - ``rsp_node[385]`` -39.5, ``rsp_node[260]`` -22.2
   * - 62%, seed 2
     - did not close: 17,016 violations left after 8 iterations, and the
       router rested (``DRT-9910``, ``DRT-9976``)
     - none
     - stopped on ``RCX-0577``, 3,608 faults of the layout
   * - 60%, seed 1
     - closed
     - +14.6
     -
   * - 60%, seed 2
     - closed
     - -6.2
     -

The violations of the 62% route with seed 2 lay in the band: of 16,999 in
the router's report, 16,730 lie between y = 90 and 150 um, and the
tightest squares of 10 um at x = 60 to 90 um, on the horizontal layers
most (shorts: M6 2,251, M4 2,030, M2 1,605). At global route the band's
layers were 75 to 82% used (M2, M4, M6) against 61 to 72% on the base,
with no gcell over capacity: the global route counts every track (flow
``flow/route_capacity.tcl``), which the base's band routes and this one
does not. The 62% route with seed 1 closed, but lost 51 ps from global
route to the routed layout on the response register's ends in the band.

The 60% layouts were then measured in this order, each sign-off run with
its own ``--out``:

1. Sign-off's placement, routing, power and slack checks (``--only``) at
   1.1 GHz on seed 2, and at both grades with ``--record`` on seed 1, whose
   layout the release run rebuilds. All passed. Seed 1: setup +82.8 ps at
   1.0 GHz and +27.8 ps at 1.1 GHz, hold +9.7 ps, 161.1 and 176.9 mW, wire
   1,088,340 um, 11,938.4 um2 of cells. Seed 2 at 1.1 GHz: setup +10.9 ps,
   177.2 mW, 12,059 um2.
2. ``make check-layer-rc`` on both seeds with those extractions: p90 16.4
   ps (seed 1; median 6.7, worst 41.2, global route 5.4 ps low on average)
   and 14.9 ps (seed 2; median 5.6, worst 52.3, 0.9 ps high), both within
   30 ps. The shared set was not fitted again, so the base keeps its
   sign-off.
3. The stage margins from the two seeds' stage slack files (flow notes,
   section Stage margins): 45, 55 and 55 ps for placement, tree and global
   route. ``make check-stage-margins`` passes on both seeds, and with the
   base's 10, 20 and 15 ps it fails on seed 2 at all three stages.
4. ``make check-tie-layers``: the 83 spare tie nets of seed 1 and the 78 of
   seed 2 lie on M1 to M3 (``SPARE TIES: 83 tie nets kept to M2-M3`` in the
   global route log). On run 32's base the same check fails: 15 of 91 tie
   nets reach M4 and V3.
5. The figures of the bench, size, constrained and exceptions checks were
   recorded at both grades on seed 1 (``--record --only``), so that the
   release run's record check has every main figure.

The derivative is the 60% outline: the highest that closed global route on
both seeds and also routed on both. The 62% outline stays as
``flow/outline_trial62.mk`` and the 64% one as ``flow/outline_trial64.mk``.
The congestion maps of the worse seeds at global route are
``runs/images/chatham_itc_congestion_compact.png`` (60%, seed 1) and
``runs/images/chatham_itc_congestion_trial62.png`` (62%, seed 1). The 64%
trials wrote no global route database to draw.
