Chatham-ITC release 1.6
=======================

Release 1.6 hands chip integration a compact derivative of Chatham-ITC, the
integrity-tree shortcut cache of one DDR5 channel: the same RTL, testbench,
level name (``chatham_itc``), macro block, pin sides and targets as release
1.5, on a smaller outline. The block repeats twelve times on the processor,
so its die is paid twelve times. The base outline of release 1.5 stays the
default and the released base; this release lays out the compact outline
and signs it off at the 1.0 GHz product grade under the specification's
limits plus a die-area goal of its own, and at the 1.1 GHz grade on the same
layout.

Release 1.6 is its release commit named in the README (ae2e1b0, "Release
1.6 of Chatham-ITC, second release run"), built and signed off by run 41, a
clean ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--release`` of that
commit on a fresh clone with an empty build folder. It gave ``SIGNOFF
PASS`` with the release bars for ``signoff/chatham_itc_compact.toml`` (30
passed, the record check 28 of 28, the die-area goal met) and for ``signoff/chatham_itc_compact_1100.toml`` (30 passed, record 28 of
28). The 1.1 GHz sign-off inside run 41 stopped when the disk filled
(``errno=28`` in its drc check); it was run again alone, with the release
bars, on run 41's build, and passed. All nine own checks passed on run 41, the layer RC fit (p90 15.5 ps) and the stage margins (routed +9.6 ps against floors of -248.5, -32.5 and -32.0 ps) among them.
``make views check-views OUTLINE=compact`` on run 41's build read 21 views back without a fault (Chatham-ITC integration notes, section Hand-off views).

The first release commit, b18b926, failed in run 38: sign-off's electrical
and clocks checks found 42 pins over the 320 ps slew limit and 11 register
clock pins over the 60 ps clock slew, in and east of the middle band, where
the detailed routes ran longer than the global routes. The second release
commit adds the slew repair after routing (below).

On the release commit, a clean ``make layout`` of the base outline on a
fresh clone (run 42) gave run 32's DEF and final netlist byte for byte, so
release 1.5's layout and sign-off stand for the base; it was not signed
off again.

The outline
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.5)
     - compact (release 1.6)
   * - starting utilization
     - 56%
     - 60%
   * - die
     - 156.222 x 250.020 um, 39,058.6 um2
     - 151.038 x 241.650 um, 36,498.3 um2 (-6.6%)
   * - core
     - 151.902 x 245.700 um
     - 146.718 x 237.330 um
   * - middle band
     - 61.38 um
     - 53.01 um
   * - row fill, final
     - 57.4%
     - 65.2%
   * - die over twelve blocks
     - 468,703 um2
     - 437,980 um2

The floorplan hook derives the compact die from the synthesized area, the
utilization, a height of 1.6 times the width on the die and the 2.16 um
margin (Chatham-ITC specification, section Compact derivative outline).
No outline file of the derivative or its trials writes a die. The plan was
62%. The trials, each taken to global route with global placement seeds 1
and 2 and judged on the worse seed (run record "Runs 34 to 37"):

- 64% overflowed at global route on both seeds, in the band (45.5 um), after
  its 512 response pins had to be split into pin groups to fit the band;
- 62% closed global route on both seeds, but detailed routing left 17,016
  violations in the band (49.2 um) with seed 2, and seed 1 lost 51 ps of
  setup from global route to the routed layout;
- 60% closed global route and detailed routing on both seeds.

What changed in the flow
------------------------

Each outline has a file of its own, ``flow/outline_base.mk`` and
``flow/outline_compact.mk``, with its targets, placement density and stage
margins; ``OUTLINE`` picks it. The base's file keeps its frozen die and its
settings, and the base rebuilds byte for byte. The derivative's file sets:

- placement density 0.63, about four points above what global placement
  reads as the movable cells' share of the free rows (57.8%; the base
  51.6% at 0.55);
- the spare tie nets on M2 and M3 (RF-23), held by ``make
  check-tie-layers``;
- hold repair keeping setup repair's hold buffers (``KEEP_SETUP_HOLD_BUFFERS``);
- stage margins of 45, 55 and 55 ps, from the drift of its two seed runs
  (run 37) by the base's rule;
- the slew repair after routing, with clock leaves over 72 ps at the slow
  corner sized up.

The trials and run 38 found five faults of the flow that the base never
met, each fixed where it arose without changing the base's layout:

- The scan order step and the hold repair's removal of setup repair's
  buffers stopped on ``ODB-0370`` at a spare flop, which is dont_touch,
  when they moved its SI pin. Both lift the dont_touch for the one pin.
- The full global route after repair detoured critical nets on the smaller
  die (setup from +10.7 to -84.6 ps at 62%), and nothing repaired setup
  after it. Setup is now repaired again on the final routes, with hold
  behind it, for up to three rounds, where it ends below ``GRT_SETUP_AIM``;
  the base ends above it and skips the step.
- Taking out setup repair's hold buffers before hold repair cost up to 91.6
  ps of setup on the trials, so the derivative keeps them.
- At 64% the 512 ``rsp_node`` pins did not fit on one layer of the band;
  ``WEST_GROUP_BITS`` splits a wide west bus into ordered pin groups. Only
  the 64% trial file sets it.
- Run 38: no step repaired slew after detailed routing, and with
  ``scan_en`` held constant the flow's timer gave the scan enable drivers
  no slew. The route stage now repairs slew on the routed layout's own
  extraction where the outline sets ``ROUTED_SLEW_REPAIR`` (clock leaves
  over 72 ps slow sized up, design rules with ``scan_en`` free, up to four
  rounds); run 41 went from 84 pins and 7 clock leaves over to none.

The layer RC set is shared by both outlines. It met 30 ps at the 90th
percentile on both routed seeds of the derivative (16.4 and 14.9 ps), so it
was not fitted again and the base's sign-off stands.


The ECO stage on the derivative's base
--------------------------------------

The trial change ``CTRL.DROP_SWEEP`` (``tests/cases/eco_trial``) took 23
spares on run 41's base, as on the bases of runs 30 and 31d. With the
release commit's ECO stage it stopped on one short, where a branch started
on M2 beside another net's via. The stage now starts a branch on its
anchor via's upper layer (commit e5ffba0, after the release commit). With
it the ECO layout routed with no violation, and sign-off's frozen (5 of 5),
equiv (6 of 6) and rtl (6 of 6) checks passed on it, each in a run of its
own. It changed 44 nets and nine masks (M1 to M5, V1 to V4): the spare tie
nets kept to M1 to M3 (RF-23), but the base net that loses
``u_regs.sweep_request``'s D pin loses the wire that led to it, which ran
on M4 and M5. The trial is not released (record "Runs 38 to 43", run 40).

Figures
-------

The base (release 1.5, run 32) and the derivative (release 1.6, run 41)
side by side; the README's tables give every figure at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 32), 1.0 / 1.1 GHz
     - compact (run 41), 1.0 / 1.1 GHz
   * - die; over twelve blocks
     - 39,058.6 um2; 468,703 um2
     - 36,498.3 um2; 437,980 um2
   * - starting, final utilization; row fill; band
     - 56.0%, 64.5%; 57.4%; 61.38 um
     - 60.0%, 69.1%; 65.2%; 53.01 um
   * - setup (SS)
     - +75.1 / +20.1 ps
     - +79.6 / +24.6 ps
   * - hold (FF)
     - +5.8 ps
     - +9.7 ps
   * - hold into data banks 0 and 1, tag banks 0 and 1 (FF, estimate)
     - +25.8, +29.9, +38.1, +30.8 ps
     - +15.1, +26.4, +26.2, +37.0 ps
   * - worst SRAM class at 1.1 GHz (estimate)
     - tag to data +53.8 ps
     - data to response, any end +41.0 ps
   * - worst port class at 1.1 GHz
     - ``rsp_ready`` into the response register +20.1 ps
     - ``rsp_ready`` into the response register +24.6 ps
   * - stage slacks at 1.1 GHz: placement, tree, global route, routed
     - -1.7, +27.0, +21.6, +11.7 ps; floors -11.7, +7.0, +6.6 ps
     - -203.5, +22.5, +23.0, +9.6 ps; floors -248.5, -32.5, -32.0 ps
   * - layer RC p90
     - 21.6 ps
     - 15.5 ps
   * - logic, placed, hold delay and spare cells (with ties)
     - 49,634, 64,831, 3,963, 637 (812)
     - 49,634, 65,218, 3,931, 629 (796)
   * - cell area, wire length
     - 11,954.9 um2, 1,064,936 um
     - 11,943.3 um2, 1,090,339 um
   * - power on the workload (estimate)
     - 161.3 / 177.0 mW
     - 161.2 / 176.9 mW
   * - static IR drop (estimate)
     - 1.75% / 1.92%
     - 1.76% / 1.93%
   * - SLVT share
     - 4.4%
     - 5.2%

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

The README lists them. The derivative's flow is near its limit in the
middle band: detailed routing took 24 optimization rounds in run 41 against the
base's 7, seed 2 on the final flow stopped in detailed routing after the
slew repair's first round (run 43), and the stage margins were measured on
two seed runs routed before the slew repair was added. RF-23 stands against
release 1.5's base, whose wires stay as they are.

Not run
-------

- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``).
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed.
- The design-rule deck runs on part of the die's windows, the kit has no
  LVS deck and no antenna rules.
- No chip-level timing run has used the views.
- The stage margins were not measured again on two seeds of the final flow:
  seed 2 did not finish (run 43).
- The ECO trial's timing, power, IR and electrical checks did not run on
  the derivative's base, and its stage is the one after the release commit.
