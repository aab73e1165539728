Run 28 and release run 29: the metal-only ECO on five masks
===========================================================

Release 1.3.2 makes release 1.3.1's change, ``CTRL.FLUSH_ON_FAIL`` on 19
spare cells, again on release 1.3's routed base, with an ECO stage that keeps
the base's wires. Run 28 is the stage's development on run 24's base, copied
from run 26's build, whose base equals run 24's byte for byte. Run 29 is the
clean ``make signoff SIGNOFF_LAYOUT=all SIGNOFF_FLAGS=--release`` of release
1.3.2.

Why release 1.3.1 changed 13 masks
----------------------------------

``make eco-wires`` compares each net's wire elements (one segment or one via
each) between the base's and the ECO's final DEF. On run 26's layouts:

.. code-block:: text

   net                                      kind +pin -pin  kept  gone   new  layers
   _019604_                                 base    1    0    11     0    33  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   clknet_leaf_9__021501_                   base    1    0    52   152   250  M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   net545                                   base    1    0    15    28    53  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   spare_g16_tie                            base    0   16    19    83    36  M1 M2 M3 M4 V1 V2 V3
   nets changed: 41
   layers changed: M1(39) M2(41) M3(38) M4(32) M5(27) M6(17) M7(4) V1(39) V2(38) V3(32) V4(27) V5(17) V6(4)

The stage had removed the whole wire of each of the 16 base nets that gained
or lost a pin and of the four tie nets, and the router drew them again on M2
to M7 as global routing chose. A clock leaf lost 152 of its 204 elements.
Two nets that the change did not touch were moved as well, which explains
why all 13 masks changed.

Tries on run 24's base
----------------------

Each try ran the edit step, the routing and the router's checks in under a
minute, so they were judged on the result itself.

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - wires of the touched nets kept, incremental route in the base
     - base nets kept their wires, but the global route took the branches up
       to M6; 13 masks again
   * - the same with the touched nets held to M2 and M3
     - the router redrew the wires that lay above the range (net545 lost 39
       of 43 elements): M4 and M5 changed
   * - scratch design with every other wire held as a special wire, branch
       from the nearest old pin
     - no access point for that pin (DRT-0073): the old via on it blocks the
       new one
   * - branch to a port drawn on the old segment nearest to the new pins
     - the branch stopped 5 nm short of the old segment's vertex, which the
       router's wiring check reports as a joint by overlap alone
   * - prune by metal overlap
     - a segment between two vias whose enclosures touched was cut as
       redundant; the pair then broke the M2 minimum area
   * - the stage as released: branches to a port on the nearest old via,
       pruning at vertices, patches where a via lost its landing segment,
       new segments along an old one trimmed
     - 0 router violations and 0 wiring faults; M1, M2, M3, V1 and V2 only
   * - the same with ``ECO_LAYERS`` at M1 and M2
     - global routing overflowed (GRT-0116): M1 carries the cells' pins and
       rails, so M3 is the lowest top layer that reaches

The stage's last check was shown to fail once: with one via taken out of the
spliced wires of ``eco_flush_load`` it stopped with "26 wiring faults".

What the ECO changed
--------------------

From ``make eco-masks``, ``make eco-wires`` and sign-off's frozen check of run
28; the edit list is ``eco/edits.tcl`` of release 1.3.1, unchanged, so the
change takes the same 19 spares.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1 (run 26)
     - release 1.3.2 (run 28)
   * - masks that differ from the base
     - 13: M1 to M7, V1 to V6
     - 5: M1, M2, M3, V1, V2
   * - nets with changed wires
     - 41, two of them untouched neighbours
     - 39: 19 new, 16 base nets that gained or lost a pin, 4 tie nets
   * - base nets that gained a pin
     - wires removed and routed again
     - every old element kept, a branch of 10 to 44 elements added
   * - nets that lost a pin
     - wires removed and routed again
     - ``_025802_`` and ``_050060_`` lost their whole old wire (5 elements
       each, which led only to the moved register input) and were routed
       afresh from their driver; the tie nets lost 4, 6, 36 and 20 elements
   * - clock leaf nets
     - 22, 23 and 152 elements redrawn
     - 71, 72 and 204 elements kept; branches of 15, 22 and 10 elements
   * - cells added, removed, resized, moved; base layers, ports, pins, pin
       order, outline
     - 0 each
     - 0 each (frozen 5 of 5)

A branch starts at the old via nearest to the new pins, 9.4 to 33.6 um from
them. ``_019604_`` has the farthest, since its old wire has no via on M2 or
M3 nearer to its new pin.

Sign-off checks on run 28's ECO layout, each run alone with ``--only``:
frozen 5 of 5, equiv 6 of 6, lvs 7 of 7, and parasitics, slack, corners and
electrical at 1.0 GHz with setup +84.4 ps and hold +2.7 ps (release 1.3.1:
+83.9 and +2.7 ps).

Run 29: the release run
-----------------------

Run 29 is ``make signoff SIGNOFF_LAYOUT=all SIGNOFF_FLAGS=--release`` of
commit 6d92af1 on a fresh clone with an empty build folder. Its base DEF and
netlist equal run 24's byte for byte, and its ECO DEF equals run 28's.

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - ``chatham_itc`` (base, 1.0 GHz)
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22, with the release bars
   * - ``chatham_itc_1100`` (base, 1.1 GHz)
     - 29 passed; the record check failed on one figure, ``bench_cycles:
       3439, recorded as 8184``
   * - ``chatham_itc_eco``, ``chatham_itc_eco_1100``
     - not signed off (below)

The 1.1 GHz grade's workload has been given as plusargs since release
1.3.1, and the release check of that grade had not been run since, so its
recorded bench cycles were still run 24's. ``signoff run --only bench
--record`` on run 29's tree wrote 3439, which is committed. The release
check of ``chatham_itc_1100`` was not run again.

The ECO configurations did not finish. The build machine's disk filled
while run 29's ECO sign-off ran beside other jobs; that sign-off stopped
with no verdict, and the make ended with exit 143 in the 1.1 GHz ECO
sign-off. A second release check
of ``chatham_itc_eco`` alone, run beside two partial sign-offs of release
1.4's development layout, stopped its routing check on the tool's 30-minute
time-out (``openroad had not finished after 30 minutes``) at a load of 42 on
15 cores, and was stopped. What the ECO layout has passed is run 28's
checks above, on the same DEF: frozen, equiv, lvs, drc, routing,
placement, and timing at 1.0 GHz.

Also on run 29: ``make views check-views`` read 21 views back with no fault,
and the own checks of the base all passed (``runs/own_checks_base.txt``).
The own checks of the ECO layout need its sign-off extraction; they ran
after the release checks below.

Release checks after run 29
---------------------------

The three release checks that run 29 left open ran afterwards on run 29's
build and tree (commit 6d92af1 with the bench cycles recorded anew, the
code and record of release 1.3.2), one whole ``signoff run --release`` at a
time, with only the path class reports beside them:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - setup, hold
     - power, IR drop on VSS
   * - ``chatham_itc_1100`` (base, 1.1 GHz)
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22
     - +17.4 ps, +2.7 ps
     - 176.3 mW, 1.92%
   * - ``chatham_itc_eco`` (ECO, 1.0 GHz)
     - ``SIGNOFF PASS``, 31 passed, record 28 of 28, frozen 5 of 5
     - +84.4 ps, +2.7 ps
     - 160.6 mW, 1.75%
   * - ``chatham_itc_eco_1100`` (ECO, 1.1 GHz)
     - ``SIGNOFF PASS``, 31 passed, record 28 of 28, frozen 5 of 5
     - +17.4 ps, +2.7 ps
     - 176.3 mW, 1.92%

With run 29's ``SIGNOFF PASS`` of ``chatham_itc`` with the release bars,
every configuration of release 1.3.2 is signed off with its release check,
each by one whole run. The ECO layout's record check compares it with
release 1.3.1's figures (run 26), which it meets within 2%: wire length
956,110 um against 956,063 um, setup +84.4 ps against +83.9 ps at 1.0 GHz.
Each routing check finished 20 to 26 minutes into its run.

.. code-block:: text

   SIGNOFF PASS chatham_itc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc_eco_1100: 31 passed; not applicable: antenna, rebuilt, levels

``make sram-margin`` and ``make path-classes`` on the ECO layout with its
sign-off extraction, at both grades, give release 1.3.1's classes within
1 ps, the AHB inputs aside (+413.5 against +427.9 ps; README, SRAM and port
path classes). The worst SRAM class at 1.1 GHz is the tag write, +17.4 ps,
and the worst port class the fill inputs, +84.4 ps at 1.0 GHz and +43.4 ps
at 1.1 GHz. Hold into the data macros is +2.7 ps with the SRAM hold checks
at 1.4 times typical, as in run 24.

``make own-checks`` on the ECO layout, with the DEF, netlist and RTL of the
ECO and its sign-off extraction, passed all eight: floorplan and scan
targets, cells (SLVT 7.7% of 62,335), clock nets, clock skew (``mc_clk``
40.5 ps, 360.5 ps latest, slow corner), layer RC (p90 18.8 ps), stage
margins (routed +4.6 ps against floors of -24.0, 0.2 and 2.7 ps), the scan
shift through 16 chains of 1,053 to 1,278 flops, and the four-state reset
check.

``make bank-arrivals`` on the ECO layout and its extraction gives run 24's
figures, since the ECO kept every clock wire and added only three short
branches to clock leaf nets: data banks +0.3 and +3.8 ps and tag banks -7.2
and -0.5 ps against plan, and hold into data banks 0 and 1 and tag banks 0
and 1 of +14.5, +2.7, +45.6 and +34.5 ps.
