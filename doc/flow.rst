Chatham-ITC flow notes
======================

The layout of Chatham-ITC runs the stock ASAP7 flow of OpenROAD-flow-scripts
on the router, with the block's settings in ``flow/config.mk`` and its hook
scripts in ``flow/``. Synthesis and every layout step take their cell rules
from generated lists in ``flow/setup/``. The make includes in ``mk/`` run the
stages and the own checks, and everything that names a tool stays in
``tools/``. This note says which parts carry over to the next block on the
same kit, and how each is remade and checked.

.. list-table::
   :header-rows: 1

   * - item
     - files
     - remade by
     - checked by
     - carries over
   * - cell lists
     - ``flow/setup/generate_cells.tcl`` and the six lists it writes
     - ``make setup``
     - ``make setup-check``
     - as they are
   * - layer RC set
     - ``flow/layer_rc.tcl``, written by ``flow/layer_rc_probe.tcl`` and
       ``scripts/fit_layer_rc.py``
     - ``make layer-rc``
     - ``make check-layer-rc``
     - the generator and the check, not the set
   * - stage margins
     - the margins in ``flow/config.mk``
     - by hand, from measured drift
     - ``make check-stage-margins``
     - the check, not the values

Technology set-up
-----------------

``flow/setup/generate_cells.tcl`` reads the kit's slow-corner Liberty of the
five cell families (AO, INVBUF, OA, SEQ, SIMPLE) at the three thresholds and
sorts every cell by its pins, function and name. It holds nothing of this
block. The lists are generated files and are committed with it.

.. list-table::
   :header-rows: 1

   * - list
     - cells
     - read by
   * - ``dont_use.txt``
     - drives below x1 and between x1 and x2, the delay cells, SLVT flops,
       latches and clock gates, clock gates below x2, and every storage cell
       with no scan form (latches, falling-edge flops, flops with set or
       reset)
     - synthesis and every layout step
   * - ``dont_use_synthesis.txt``
     - scan flops, which come in at the scan swap
     - synthesis
   * - ``dont_use_scan.txt``
     - plain flops, barred once they are swapped
     - every layout step
   * - ``hold_cells.txt``
     - delay cells other than SLVT, freed for hold repair alone
     - hold repair
   * - ``clock_buffers.txt``
     - buffers of x2 and up, no SLVT
     - the clock tree builder
   * - ``scan_map.txt``
     - each plain flop and its scan twin of the same drive and threshold
     - the scan swap and the floorplan check

``make setup`` rewrites the lists in ``flow/setup/``. ``make setup-check``
writes them afresh into the build folder and fails when any committed list
differs from what the installed kit gives, or when the generator writes a list
that the check does not know. It is the first step of ``make ci``. The
generator stops with an error when a family file is missing, when a plain flop
has no scan twin or when a list would be empty.

Layer RC set
------------

The flow reads a resistance and capacitance for each routing layer that was
fitted on this block (``LAYER_PARASITICS_FILE``, ``flow/layer_rc.tcl``) for
the estimates made before detailed routing. Detailed placement still reads
the platform's set whatever the configuration names.

``make layer-rc RC_RUN="run N"`` remakes the set from run N, a routed run
with sign-off's slow-corner extraction of its layout. It reads the run's
global-route database, sign-off's final DEF and that extraction.

- ``flow/layer_rc_probe.tcl`` estimates every net from its global route once
  for each metal layer and cut, with that layer alone at unit value.
- ``scripts/fit_layer_rc.py`` fits each layer's resistance and capacitance by
  least squares against the extraction of the same nets, on each net's error
  in fF and ohm, so that the long nets, which decide closure, weigh most. The
  cuts keep sign-off's values and M1, which global routes never use, keeps
  the platform's. The wire values for placement are the layer values
  averaged over the layer shares of signal and clock nets.
- The fit stops when fewer than 99% of the routed nets have both an estimate
  and an extracted value, when the fit is rank deficient or when a fitted
  value is not positive.

``make check-layer-rc`` judges the set on a routed run. It compares the worst
setup slack at each endpoint after global routing with the extracted slack of
the same run, over the 1,000 worst ``mc_clk`` endpoints, and fails when the
90th percentile of the difference exceeds 30 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - run that the committed set was fitted on
     - run 10, its global routes and sign-off's extraction (run record, Runs
       11a to 11c)
   * - check on run 11a, the first route that read the set
     - 25.3 ps at the 90th percentile, median 14.0 ps, worst 58.2 ps
   * - check on run 17, the release run of 1.1
     - 25.5 ps at the 90th percentile, median 13.6 ps, worst 69.6 ps, with
       global route reading 14.6 ps worse than the extraction on average

The first fit (run 09) weighed every net by its relative error. It met the
bar, but the many short nets set it, and repair with it left the tag write
paths 22 to 65 ps short once routed. The committed set was fitted on each
net's absolute error and met the bar on every run that was checked with it
(11a, 11c, 13 and 15 to 17). With the constraints of release 1.1 the spread
grew from run 13's (21.0 ps at the 90th percentile, worst 45.4 ps), and the
set was not fitted again. ``make layer-rc`` rewrites ``flow/layer_rc.tcl``,
and the layout stages list that file among their inputs, so the next
``make final`` redoes the layout from placement.

For the next block the set must be fitted on its own first routed run and
then judged both by ``make check-layer-rc`` and by the routed slack of a final
run, since run 09 showed that a set can match the extraction and still leave
paths short.

Stage margins
-------------

Repair after the clock tree and at global route aims at the stage's setup
margin above zero. ``make check-stage-margins`` reads the stage slack file of
the run and fails when the routed worst ``mc_clk`` setup slack is below any
earlier stage's less that stage's margin. No repair reads the placement
margin, which is only checked, so a change to it leaves the layout as it is.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - derivation
   * - setup at placement, after the tree and at global route
     - 25, 20 and 10 ps
     - the largest loss from the stage to the routed slack in runs 11a, 11c
       and 14a to 14e (21.2 ps after placement in run 14e, 14.3 ps after the
       tree in run 11a, 5.8 ps after global route in run 14d), plus 1.8 ps,
       the move of the routed slack with another router seed (run 11b),
       rounded up to 5 ps and at least 10 ps
   * - hold, at every repair
     - 10 ps
     - sign-off read hold up to 2 ps below the flow's routed figure and missed
       by 0.6 ps at a margin of 5 ps (run 07)

.. list-table::
   :header-rows: 1

   * - run 17 (ps)
     - placement
     - clock tree
     - global route
   * - stage slack
     - +44.1
     - -0.9
     - +23.3
   * - floor
     - +19.1
     - -20.9
     - +13.3

The routed slack of run 17 was +22.9 ps, so the check passed. Run 16 built
the same layout and failed the check at the former placement margin of
10 ps (floor +34.1 ps), and the margin was then derived again as above. The
worst routed paths of both runs end at the response register, whose clock
arrival placement takes as ideal. The derivation is also given in
Chatham-ITC specification, section Stage margins. The values are this
block's, measured with the fitted layer RC set. A new block starts from them
and derives its own from the stage slack files of its first few runs.

Block geometry and generic scripts
----------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - holds
     - kind
     - rebuilt by
     - checked by
   * - ``flow/config.mk``
     - the frozen outline, macro halo, pin layers, placement density,
       margins, routing layers
     - this block's
     - every stage
     - ``make check-floorplan``
   * - ``flow/floorplan.tcl``
     - outline from 56% utilization, a height of 1.6 times the width and a
       2.16 um margin, used until the outline is frozen
     - generic, with this block's targets
     - ``make floorplan``
     - ``make check-floorplan``
   * - ``flow/macros.tcl``
     - two banks of eight data and four tag macros, 10.8 um pin channels,
       keep-outs
     - this block's geometry
     - ``make floorplan``
     - ``make check-floorplan``
   * - ``flow/pins.tcl``
     - pin edges by interface, the west middle band, bus order
     - this block's geometry
     - ``make place``
     - ``make check-floorplan``
   * - ``flow/pdn.tcl``
     - grid layers, widths, pitches and offsets, set by the tag macros' supply
       bars
     - this block's pitches on a generic grid
     - ``make floorplan``
     - ``make layout-checks``, sign-off's ir check
   * - ``flow/scan.tcl``, ``flow/scan_order.tcl``
     - scan swap, 16 chains by location (15 on ``mc_clk``, one on
       ``fab_clk``), scan enable tree, reorder by clock leaf
     - generic, with this block's chains and clocks
     - ``make place``, ``make cts``
     - ``make check-floorplan``, ``make scan-shift``
   * - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - tree arguments, a driver for each SRAM bank tapped near the mean
       register arrival, repair after the tree
     - generic for fakeram macros, with this block's clocks and bank names
     - ``make cts``
     - ``make check-clock-skew``, ``make check-clock-nets``
   * - ``flow/route_capacity.tcl``
     - global routing counts every track
     - this block's choice
     - ``make route``
     - sign-off's routing check
   * - ``flow/taps.tcl``, ``flow/global_route.tcl``, ``flow/repair.tcl``,
       ``flow/stage_slack.tcl``, ``flow/clock_nets.tcl``,
       ``flow/report_place.tcl``, ``flow/final.tcl``,
       ``flow/final_timing.tcl``
     - taps, repair, hold repair with delay cells, stage slacks, clock cell
       faults, reports, M8 and M9 resistance
     - generic, with this block's clock and scan port names
     - ``make place``, ``make route``, ``make final``
     - ``make check-stage-margins``
   * - ``flow/views_abstract.tcl``, ``flow/views_timing.tcl``,
       ``flow/views_constraints.tcl``
     - abstract, supply netlist, timing models, resolved SDC of each mode
     - generic
     - ``make views``
     - ``make check-views``

The SRAM clock pins are taken off the tree before it is built. Afterwards
``flow/cts_repair.tcl`` places a BUFx12 beside each SRAM clock pin and gives
each bank (four tag macros or eight data macros, found by their ``g_tag_bank``
and ``g_data_bank`` instance names) one BUFx24 that drives those buffers. The
bank driver is placed beside the driver of the ungated tree net that it taps,
and adds one pin to that net. The tap is the net whose arrival plus the bank's
delay comes nearest the mean late arrival at the registers on placement
parasitics, with 0.1 ps added for each um between the tap and the bank. The
delay is measured after each move. A bank more than 10 ps off tries a tap that
it has not had, six rounds at most, and then goes back to the best tap that it
had, because its delay moves with the length of its net to the tap. The tree
stage log gives the target and each bank's final error:

.. code-block:: text

   CTS: SRAM clocks aimed at the mean register arrival, 356.5 ps
   CTS: final data_bank_0 on clknet_leaf_17_mc_clk at 357.6 ps, 139.9 ps from the tap, +1.1 ps off
   CTS: final data_bank_1 on clknet_leaf_3_mc_clk at 355.7 ps, 174.9 ps from the tap, -0.7 ps off
   CTS: final tag_bank_0 on clknet_leaf_17_mc_clk at 324.4 ps, 106.8 ps from the tap, -32.1 ps off
   CTS: final tag_bank_1 on clknet_leaf_17_mc_clk at 345.1 ps, 127.5 ps from the tap, -11.3 ps off

These are run 17's figures. Both tag banks stayed more than 10 ps off after
six rounds. Release 1.0 hung each SRAM buffer on a tree net above the leaves,
up to 73 um from its driver, which slowed the registers behind that driver
(port register skew 45.3 ps in run 13).

``flow/scan.tcl`` builds the scan enable tree from leaves of 24 scan enables
in chain order and levels of 12 above them, in BUFx4 cells that repair may
not touch. The 58 clock gates' test enables get leaves of 8 of their own.
Left on the port net, they were buffered by repair, which hung 35 of them on
one inverter in run 15, over the floorplan check's limit of 32 loads. In
run 17 the widest buffered enable net has 25 loads.

The tree stage is redone when one of its own scripts changes, but its content
stamp does not list ``flow/scan_order.tcl``, which ``flow/cts_repair.tcl``
sources. After a change to the scan order alone, the tree stage must be
cleared by hand.
