Chatham-ITC flow notes
======================

The layout of Chatham-ITC runs the stock ASAP7 flow of OpenROAD-flow-scripts
on the router, with the block's settings in ``flow/config.mk`` and its hook
scripts in ``flow/``. Synthesis and every layout step take their cell rules
from generated lists in ``flow/setup/``. The make includes in ``mk/`` run the
stages and the own checks, and everything that names a tool stays in
``tools/``. This note says which parts carry over to the next block on the
same kit, and how each is remade and checked. Figures of run 21, the release
run of 1.2, come from its own results and from the analyses of its layout
(``make path-classes``, ``make sram-margin``, ``make hold-cells`` and
``make hold-trace``). The flow changes of release 1.4 were made and measured
in runs 27a to 27e (run record, Runs 27a to 27e), and release 1.4 runs the
flow of run 27d.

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
   * - layer RC sets
     - ``flow/layer_rc.tcl`` and ``flow/clock_layer_rc.tcl``, written by
       ``flow/layer_rc_probe.tcl`` and ``scripts/fit_layer_rc.py``
     - ``make layer-rc``
     - ``make check-layer-rc``
     - the generator and the check, not the set
   * - stage margins
     - the margins in ``flow/outline_base.mk`` and ``flow/outline_compact.mk``
     - by hand, from measured drift
     - ``make check-stage-margins``
     - the check, not the values
   * - SRAM bank arrivals
     - ``SRAM_BANK_OFFSETS`` in ``flow/config.mk``, ``flow/sram_banks.tcl``,
       ``flow/route_finish.tcl``
     - by hand, from the SRAM path classes
     - ``make bank-arrivals``, on sign-off's extraction
     - the trim, not the offsets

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

``make layer-rc`` also fits the clock nets on their own and writes
``flow/clock_layer_rc.tcl``. The signal set read run 21's clock nets 22%
high in capacitance and the trunks 22% high in resistance, since the trunks
keep double spacing and detailed routing put them higher than the global
routes did (run record, Runs 22 to 26). The bank taps and every bank trim
before detailed routing read the clock set, and repair reads the signal set.
The clock set ends with a ``set_wire_rc -clock`` line, its layer values
averaged over the layer shares of the clock nets' global routes, for clock
wires estimated from placement.

The clock set must be fitted on routes that keep the flow's clock layer
range. Run 21's set was fitted on trunks that global routes took down to
M4, and with trunks on M5 to M7 it was fitted again on run 27a. Sending the
signal set into the build folder leaves the committed one as it is:

.. code-block:: text

   make layer-rc RC_RUN="run 27a" RC_SIGNAL_SET=build/rc/layer_rc.tcl

``make check-layer-rc`` judges the signal set on a routed run. It compares
the worst setup slack at each endpoint after global routing with the
extracted slack of the same run, over the 1,000 worst ``mc_clk`` endpoints,
and fails when the 90th percentile of the difference exceeds 30 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - run that the committed set was fitted on
     - run 10, its global routes and sign-off's extraction (run record, Runs
       11a to 11c)
   * - check on run 11a, the first route that read the set
     - 25.3 ps at the 90th percentile, median 14.0 ps, worst 58.2 ps
   * - check on run 21, the release run of 1.2, at 1.1 GHz
     - 19.7 ps at the 90th percentile, median 10.8 ps, worst 41.7 ps, with
       global route reading 10.6 ps worse than the extraction on average
   * - run that the committed clock set was fitted on
     - run 27a, the first with trunks on M5 to M7, which the set reads 0.1%
       low in capacitance and 0.2% high in resistance

The first fit (run 09) weighed every net by its relative error. It met the
bar, but the many short nets set it, and repair with it left the tag write
paths 22 to 65 ps short once routed. The committed set was fitted on each
net's absolute error and met the bar on every run that was checked with it
(11a, 11c, 13, 15 to 17 and 21). With the constraints of release 1.1 the
spread grew from run 13's 21.0 ps at the 90th percentile to 25.5 ps (run 17),
and at 1.1 GHz it came back to 19.7 ps, so the set was not fitted again.
``make layer-rc`` rewrites ``flow/layer_rc.tcl``, and the layout stages list
that file among their inputs, so the next ``make final`` redoes the layout
from placement.

For the next block the set must be fitted on its own first routed run and
then judged both by ``make check-layer-rc`` and by the routed slack of a final
run, since run 09 showed that a set can match the extraction and still leave
paths short.

Stage margins
-------------

Repair after the clock tree and at global route aims at the stage's repair
aim above zero (``CTS_SETUP_AIM``, 20 ps, and ``GRT_SETUP_AIM``, 10 ps).
``make check-stage-margins`` reads the stage slack file of the run and fails
when the routed worst ``mc_clk`` setup slack is below any earlier stage's
less that stage's margin. No repair reads the margins, so a change to them
leaves the layout as it is.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - derivation
   * - setup at placement, after the tree and at global route (base)
     - 60, 85 and 85 ps
     - the largest loss from the stage to the routed slack in runs 48b and
       48c, the same flow with global placement seeds 2 and 3 on the netlist
       of release 1.8 (16.8, 40.2 and 43.7 ps, all seed 2), plus 40.1 ps,
       the difference of the two routed slacks, rounded up to 5 ps and at
       least 10 ps
   * - hold, at every repair
     - 10 ps
     - sign-off read hold up to 2 ps below the flow's routed figure and missed
       by 0.6 ps at a margin of 5 ps (run 07)
   * - hold at the SRAM inputs, last repair (``SRAM_HOLD_MARGIN``)
     - 15 ps
     - 5 ps over the hold margin for the bank trim after detailed routing,
       which moves a bank by a few ps

.. list-table::
   :header-rows: 1

   * - 1.1 GHz (ps)
     - placement
     - clock tree
     - global route
     - routed
   * - run 48c (seed 2)
     - -1.2
     - +22.2
     - +25.7
     - -18.0
   * - run 48b (seed 3), and release run 49
     - +21.1
     - +26.9
     - +33.0
     - +22.1
   * - floors with seed 3
     - -38.9
     - -58.1
     - -52.0
     -

The compact outline's margins come from its own two seed runs (run 37),
by the same rule, in ``flow/outline_compact.mk``:

.. list-table::
   :header-rows: 1

   * - 1.1 GHz (ps)
     - placement
     - clock tree
     - global route
     - routed
   * - run 37, 60%, seed 1
     - -203.5
     - +22.5
     - +23.0
     - +14.6
   * - run 37, 60%, seed 2
     - +13.5
     - +27.2
     - +25.2
     - -6.2
   * - largest loss to routed
     - 19.7
     - 33.4
     - 31.4
     -
   * - margin: loss plus 20.8 ps (the seeds' difference), rounded up to 5
     - 45
     - 55
     - 55
     -

On the smaller die the routed slack spreads more between the seeds (20.8
ps against 1.4 ps on the base). With the base's margins of 10, 20 and 15 ps
the check fails on seed 2 at all three stages.

The flow times the layout against the 1.1 GHz constraints, so these are that
grade's figures. Placement times the clocks as ideal, with each SRAM clock
pin at its bank's planned offset (``flow/place_timing.tcl``), and repairs
only slew and load, so the later stages gain on it. In release 1.4 it read
-107.8 ps against +23.7 ps routed (run 30): the response register bits sat
by their pins and their mux gates up to 40 um away, so x1 gates drove long
wires that only the tree stage's repair rebuilt. With the response slices
held in their columns it reads about -2 ps with seed 1. Release 1.4's
margins of 25, 20 and 10 ps came from runs 11, 14 and 19 of an older flow,
and with 10 ps at every stage the check fails on runs 31d and 31e. The
values are this block's. A new block starts from them and derives its own
from the stage slack files of its first few runs.

Hold repair keeps the stage's setup margin (``flow/repair.tcl``). With its
setup margin at the default of zero it spent what setup repair had left
wherever a delay cell shared a path with a late end. In run 17 setup repair
brought the tree stage to +40.8 ps, and the 1,932 delay cells of hold repair
took it to -0.9 ps. The tree stage log now gives the slack after each step,
here from run 21:

.. code-block:: text

   SLACK: mc_clk setup 34.9 ps after setup repair
   SLACK: mc_clk setup 32.6 ps after hold repair
   SLACK: mc_clk setup 32.6 ps after legalization

Hold is repaired after the tree, twice at global route after setup repair
(the second time behind the design rule repair that relieves weak delay
cells), and from release 1.4 once more on the final global routes, after
the full route and the last bank trim of that stage. The last repair was
added because the full route and that trim took the worst hold end from the
10 ps margin to -8.4 ps, and sign-off then read -6.4 ps into data bank 0
(run 27a). Run 27d read +10.9 ps on sign-off's extraction.

The last repair ends with a pass that takes the SRAM inputs to
``SRAM_HOLD_MARGIN``. It takes the macro input pins from the timer, by
cell, puts a hold false path on every other end while it repairs, and
counts the ends below its margin before and after. The bank trim after
detailed routing comes after this repair and can move a bank later by a few
ps, which comes off the hold into that bank. In release 1.4 the pass listed
the macro inputs by the database's instance names, whose brackets are
escaped, and compared them with the timer's names. No macro input matched,
so every end fell under the pass's false paths and it repaired nothing.
The pass now logs what it read and did, here from run 31b, where every SRAM
input already met the margin:

.. code-block:: text

   HOLD: SRAM pass read 1472 macro input ends, 0 below 15 ps
   HOLD: SRAM pass found nothing to repair

Run on run 31b's global route with a margin of 40 ps instead, the pass
found 319 ends below it (the worst at 17.9 ps on the placement estimate),
added 273 cells and left none below 40 ps.

Run 21's final netlist holds 5,101 hold cells, 4,564 of them inserted by hold
repair and the rest buffers that it resized (``make hold-cells``).
``make hold-trace`` puts each on the worst path through it at the fast
corner: 1,425 on paths from input ports, 1,342 of them from the fill port,
578 at SRAM inputs and 3,097 between registers, 2,647 of those at scan
inputs. Of the hold need at the input ports, 3% is clock lateness, and the
rest comes from the zero minimum input delay, counted from a reference
register's early arrival without common-path credit.

Outlines
--------

``OUTLINE`` picks the outline file, ``flow/outline_base.mk`` by default.
The base outline's file holds its frozen die (156.222 x 250.020 um). The
compact outline, the derivative, writes no die: the floorplan hook derives
it from the targets. The settings, from the trials of the run records "Runs
34 to 37" and "Runs 44 to 46":

.. list-table::
   :header-rows: 1

   * - setting
     - base
     - compact
     - why
   * - ``OUTLINE_UTILIZATION``
     - 0.56
     - 0.60
     - 62% passed global route on both seeds, but did not close detailed
       routing with seed 2; 64% overflowed at global route
   * - ``PLACE_DENSITY``
     - 0.55
     - 0.63
     - about four points above what global placement reads as the movable
       cells' share of the free rows (57.8%; the base 51.6%)
   * - ``SPARE_TIE_LAYERS``
     - none
     - M2-M3
     - the spare groups' tie nets keep to M2 and M3 (``set_net_routing`` in
       ``flow/route_capacity.tcl``), so that an ECO that takes a spare
       changes no mask above M3 (RF-23); ``make check-tie-layers`` holds it
   * - ``GLOBAL_PLACEMENT_ARGS``
     - ``-random_seed 3``
     - none (seed 1)
     - on the base, seed 1 did not close detailed routing on release
       1.7's netlist (run 44), and on release 1.8's seed 2 routed at -18.0
       ps against seed 3's +22.1 ps (runs 48b and 48c); on the compact
       outline seed 2 used 71.3% of the band with 339 gcells above 90%,
       against seed 1's 69.0% and 151 (run 44)
   * - ``KEEP_SETUP_HOLD_BUFFERS``
     - none
     - 1
     - hold repair keeps the plain buffers that setup repair put in for
       hold; taking them out cost up to 91.6 ps of setup on the trials
   * - ``ROUTED_SLEW_REPAIR``, ``CLOCK_LEAF_SLEW``
     - 1, 72 ps
     - 1, 72 ps
     - slew is repaired on the routed layout's own extraction
       (``flow/route_slew.tcl``, below); the base's first sign-off on the
       netlist of release 1.7 found 19 pins over 320 ps without it (run 45)
   * - stage margins
     - 60, 85, 85 ps
     - 45, 55, 55 ps
     - the same rule on each outline's own seed runs (section Stage margins)

Two steps of the flow run only where a derivative needs them, so the base
takes neither:

- Pins: a west bus wider than ``WEST_GROUP_BITS`` goes in ordered groups of
  that many bits. Only the 64% trial sets it (64), since rsp_node's 512 pins
  did not fit on one layer of its 45.5 um band.
- Global route: where setup ends below ``GRT_SETUP_AIM`` after the last hold
  repair on the full route, it is repaired again, with hold behind it, for up
  to three rounds. On the smaller dies the full route detours nets that the
  repair had timed short (from +10.7 to -84.6 ps on 62% with seed 2). The
  base reads +21.6 ps there and skips the step.

Where the outline sets ``ROUTED_SLEW_REPAIR`` (both do), slew is repaired
after detailed routing on the routed layout's own extraction, before the
bank trim, for up to four rounds: a clock leaf buffer whose register clock
pins read over ``CLOCK_LEAF_SLEW`` at the slow corner takes the next larger
clock buffer of its Vt, and the design rules are repaired with ``scan_en``
free, as at global route. Every net on a changed or moved cell is routed
again. The input port nets, which are otherwise kept from repair, are open
to it, so that a port whose buffer global placement left far from its pin
can be buffered (``fill_node[374]``, 172 um on the compact outline in run
48b). The compact outline's first release run (run 38) failed sign-off's
slew checks without it: 42 pins over 320 ps, and 11 register clock pins
over 60 ps at the typical corner, where the detailed routes in the band ran
longer than the global routes. The scan enables count only with ``scan_en``
free: held constant, the timer gives their drivers no slew
(``load_slew14998/Y`` read 0 ps in the flow and 334.5 ps at sign-off). On
run 37's seed 1 route the step went from 84 pins and 8 clock leaves over to
12 and 4, 1 and 2, and 0 and 1 in three rounds (72 ps at the slow corner is
about 57 ps at the typical one). On the base it took 35 pins and 1 leaf to
none in one round (run 45).

Before that, the route stage's hook finishes detailed routing. Where a call
stops with violations left, up to two further calls go on from its wires.
Where violations are still left, the hook saves the database and the
router's markers (``5_2_route_calls.odb`` and ``5_2_route_calls_drc.rpt`` in
the results folder) and starts ``flow/route_rounds.tcl`` in a session of
its own, with the stage's detailed route arguments and threads. Each round
there takes the nets that the markers name off their wires and routes them
again; no cell moves. The saved markers start the rounds, and every later
detailed route call of that session, the slew repair's and the bank trim's
included, is followed by them while violations are left, eight rounds at
most each time; violations left after eight rounds stop the stage. With the
route closed, that session repairs slew and trims the banks
(``flow/route_finish.tcl``, which the hook sources itself where its calls
close), checks antennas and writes the stage's database, and the hook's
session ends with its status. A layout whose first call closes, such as the
base, takes none of these steps.

The rounds were written for release 1.7's netlist, whose compact layout
left violations in one cluster of the band that the slew repair's reroutes
brought back (record "Runs 47a to 47g"). On release 1.8's netlist, with the
scan enable tree grouped by place at global route, the first call closes on
both outlines and the slew repair's reroutes close in the same session
(run 49), so neither takes the rounds.

The spare flops are dont_touch. Two steps move their SI pins on the smaller
dies, where on the base they did not: the scan order step and the hold
repair's removal of setup repair's buffers. Both lift the flop's dont_touch
for the one pin (``reconnect_pin`` in ``flow/repair.tcl``).

Response slices and read bus buffers
------------------------------------

The specification's First floorplan puts the bank mux and response slice
``j`` between the two banks' slice ``j`` macros in the middle band. After
global placement, ``flow/response_slices.tcl`` finds the members of each
slice: the response register bits and skid queue bits of the slice, and
every gate that lies both in the forward cone of the slice's two read buses
and in the backward cone of those flops. The select lines and other gates
that several slices share lie in no read bus's forward cone, so they stay
free. Each column of macros holds slices ``j`` and ``j + 4``, and its box
spans the macros' width out to the middle of their pin channel
(``RESPONSE_CHANNEL_REACH``, 5.4 um), over the height of the middle band.
The members of a column keep their order from global placement in x and in
y, are spread evenly over the box by rank, and are held while an
incremental global placement places every other cell again around them.
They are free again for detailed placement and repair.

Two other ways were tried first (run 31a):

- A placement region for each column. Global placement keeps every other
  cell out of a region, so the front end and the lookup left the middle
  band, and placement wire length rose from 683,000 um to 1,021,000 um.
- Moving each member outside its box to the nearest place inside. The
  members piled up at the box edges, and the placement's congestion report
  read 5,572 tracks of overflow, against 34 in run 30.

Spread by rank, run 31b's placement read 774,657 um of wire, and the global
route had no overflow.

``flow/sram_outputs.tcl`` then gives every read bus bit one buffer
(``SRAM_OUTPUT_BUFFER``, BUFx4f) in its pin channel,
``SRAM_OUTPUT_OFFSET`` (2.5 um) from the pin, so that the macro output
drives a stub and the buffer drives the wire into the middle band. Repair
may not remove or resize these buffers, since setup repair at placement took
out over 900 of them where no failing path needed them (run 31a). Buffers
at the mouth of the pin channel made the mouth the most congested place of
run 31a's placement, and a rule that left bits unbuffered when all their
loads lay within 50 um let four through, one of which was routed over
147.9 um (run 31b).

``make read-buses`` reads sign-off's extraction of the final layout and
gives the longest net from a macro output and from a read bus buffer
(routed length, load and wire delay at the slow corner) and the response
register bit farthest from its macro pins.

Speed grades
------------

The one layout is sold at 1.0 and 1.1 GHz (Chatham-ITC specification,
section Speed grades), and the flow closes it against the faster grade.
Synthesis and every repair step read ``constraints/func_1100.sdc``
(``LAYOUT_SDC``), which sets the period and the ``mc_clk`` budgets and then
reads ``constraints/func.sdc``. Each grade is signed off on its own
configuration, ``signoff/chatham_itc.toml`` and
``signoff/chatham_itc_1100.toml``, on the same routed database, and
``make signoff`` runs both.

Run 18 timed release 1.1's layout, which the flow had closed at 1.0 GHz, at
909 ps: 101 endpoints failed, worst -37.8 ps. Synthesis had built the event
counters for 1,000 ps, and repair had stopped at the slower grade's slack on
the tag and response paths. Reading the faster grade's constraints from
synthesis on closed the layout with no change to the RTL or the floorplan
(run record, Runs 18 and 19a to 19f). Run 21 signs off at +76.6 ps at
1.0 GHz and +35.6 ps at 1.1 GHz, on the same path from ``fill_node[89]``.

``make path-classes`` times the final layout on sign-off's extraction with the
constraints that ``CLASS_SDC`` names, ``LAYOUT_SDC`` by default. It sorts the
setup endpoints by the kind of start and end (port by name, register by
module, tag or data SRAM by pin) and gives each class's count, failing ends
and worst path, and then the worst path from each input and to each output. A
whole grade is one command, so a new period can be judged against a finished
layout before any change, as run 18 was. ``CLASS_SLACK_MAX`` bounds the ends
that count (100 ps by default). Run 21's tables at both grades give the port
slack in Chatham-ITC integration notes, section Pins and budgets.

Spare cells and metal-only ECOs
-------------------------------

``flow/spares.tcl`` runs as the hook before detailed placement and places
the spare groups that Chatham-ITC specification, section Spare cells,
describes. ``SPARE_SHARE`` (0.01) and ``SPARE_REACH`` (25 um) in
``flow/config.mk`` set the count and the cover.

From release 1.4 the spare flops are placed by clock domain. A register's
domain is the clock port that its clock pin traces back to. The flop of
each cover group takes the domain of most registers around it. Flop groups
of one ``SDFHx1`` and its tie cell then go where registers still have fewer
than two spare flops of their own domain within the cover, or fewer than
three within the cover of a ``fab_clk`` register, where the two domains
meet. Run 27d placed 83 spare flops, where run 24 had 59.

Every spare flop is clocked and scanned like the other flops:

- its clock pin goes on its domain's clock port, and the tree builder hangs
  it on a leaf;
- its scan enable joins the nearest leaf of the scan enable tree that has
  28 pins or fewer, to stay under the floorplan check's 32 loads;
- it enters the chain of its domain just ahead of the nearest chain flop;
- only its D is tied low.

The tree stage makes the spare flops do-not-touch once the chains are
reordered. ``make check-floorplan`` holds them to their clocks, chains and
the scan enable tree like every other flop, and fails when a spare flop's D
is not on a tie cell. ``make views`` writes the spare map. Besides the
distances to any spare, ``flow/spare_map.py`` gives for each domain the
largest distance from a register to the nearest free spare flop of that
domain. On a base layout it then plays release 1.3.1's change again, each of
its three registers taking the free flop of its domain nearest the
registers that it joined, and measures once more. It fails when either
distance exceeds ``SPARE_REACH``. Run 24's base fails at 34.7 um
(``mc_clk``), and run 27b's passes at 18.7 um, 18.8 um after the change.

A metal-only change is made in four steps, all from make:

#. The change is a folder, ``eco/`` unless ``ECO_CHANGE`` names another.
   It holds patches against the frozen sources (``rtl.patch``, ``tb.patch``
   and ``design.patch``) and ``change.toml``, the change in spare cells.
   ``make eco-sources`` applies the patches to a copy in ``build/eco/src``,
   and ``make eco-synth`` synthesizes the copy for sign-off's equivalence
   check. The patch should keep the new logic small and its next-state
   functions in terms of signals that the base already has. Every ECO
   target of one build takes the same ``ECO_CHANGE``.
#. ``scripts/eco_map.py`` (``make eco-map``) reads ``change.toml``, the
   base's final netlist and DEF and the slow Liberty, and writes
   ``build/eco/edits.tcl``, one line a spare with its function and the nets
   on its pins, and the register inputs that move. The change folder keeps
   its release run's list for review. ``change.toml`` has five parts:

   - ``[inputs]``, the ports and register states that the functions below
     are written in;
   - ``[signals]``, each base signal that the change needs, found by its
     function (a net in the fan-in of the named register pins whose value
     equals the function for every value of its inputs, so the list follows
     whatever names repair gave the buffers) or named as a register pin;
   - ``[[register]]``, each new register, with a base register that it is
     clocked as, the registers it sits beside and its next state;
   - ``[[gate]]``, the gates in spare cells (kind, pins, function), each of
     which takes the free spare of its kind nearest to the cells that it
     joins, or to the registers in its ``near`` list where the path has
     little slack;
   - ``[[rewire]]``, the data inputs of base registers that move to a new
     signal.

   A new register takes the free spare flop of its own clock domain nearest
   to the registers it sits beside, and the mapping refuses one farther
   than the spare reach (25 um). The flop keeps its clock, scan input and
   scan enable, and only D and QN change. Where the base register that it
   is clocked as sits behind a clock gate, the mapping puts the gate's
   enable in front of D as a NAND2 and an OAI21, with the flop's own QN fed
   back (D = enable ? next : state). The edit step refuses a line that
   moves a spare flop's CLK, SE, SI or QN, and ``make eco-refusals`` shows
   the mapping refusing the cases in ``tests/cases/eco_refused``.
#. ``make eco-layout`` keeps every wire of the routed base (``5_route.odb``)
   that still serves and draws only what the change needs:

   - ``flow/eco_edit.tcl`` applies the list to the database, which changes
     connections only, and writes the edited layout as DEF with a list of
     the pins that joined or left a net.
   - ``scripts/eco_wires.py prune`` cuts, from each net that lost a pin, the
     wire that led to that pin alone. A spare group's tie net loses all its
     wire and is routed afresh, since a kept tie strap can shut in a pin
     that left it. An element of the wire goes when its
     neighbours stay joined without it, judged at the wire's own vertices,
     so a via that only dropped to the lost pin goes and the line that it
     hung from stays. A via that keeps working but loses the segment it
     landed on gets a small patch for the minimum area.
   - ``flow/eco_route.tcl`` reads the pruned DEF into a scratch design and
     makes every other net special, with its wires as special wires, so the
     router treats them as fixed. A base net that gained a pin keeps its
     wire the same way, loses its old pins for the moment, and gets a port
     on the via of its old wire nearest to the new pins, so the route is a
     branch that ends on a vertex of the old wire. New nets are routed
     whole. Every routed net keeps to ``ECO_LAYERS`` (M2 and M3, with M1 for
     pin access).
   - ``scripts/eco_wires.py splice`` adds the routed wires to the pruned
     ones, and drops any new segment that runs along an old one on the
     same track. ``flow/eco_apply.tcl`` writes the result into the edited
     database and stops unless the router's check of the whole layout finds
     no violation and no open, dead end or ring.

   The stock finishing steps and the GDS merge then run as the flow variant
   ``eco``, and the results go to ``build/eco/final``. ``make eco-masks``
   lists the masks that changed and ``make eco-wires`` the wires kept, cut
   and drawn on each touched net.
#. ``signoff/chatham_itc_eco.toml`` and ``chatham_itc_eco_1100.toml`` sign
   the ECO layout off at both grades, with ``[frozen]`` against the base
   (base layers, ports, pins, pin order, outline), ``equiv`` against the
   synthesized copy and ``rtl`` against the patched RTL. A new register on a
   spare flop that crosses clocks needs its own ``[[crossing]]`` entry.
   ``make signoff SIGNOFF_LAYOUT=eco`` rebuilds the base, makes the ECO and
   runs both, and ``scripts/mask_diff.py`` lists the masks that changed.

Release 1.3.1's stage removed every wire of a touched net and routed it
again on M2 to M7. The 16 base nets that gained or lost a pin are long (reset
and address fan-outs, three clock leaves), so their new routes and the
neighbours that the router moved reached M7, and the change touched 13 masks.
A narrower layer range did not help, since the router redraws every wire of
a routed net that lies above the range. Release 1.3.2's stage makes the same
edit list on the same base with five masks, M1, M2, M3, V1 and V2 (record
"Run 28 and release run 29").

For the next metal-only change on the fewest masks:

- Keep ``ECO_LAYERS`` at M2 and M3. M2 runs only east to west, so some
  vertical layer is needed, and a try with M1 and M2 overflowed in global
  routing, since M1 carries the cells' pins and rails. A change whose spares
  lie within the spare reach (25 um) routes on M2 and M3 with room to spare.
- Prefer spares whose pins lie near a via of the nets they join. A branch
  starts at the via of the old wire nearest to the new pins, so its length,
  up to 34 um in release 1.3.2, sets the added load. The branches of clock
  leaf nets add a few femtofarads to a leaf, which sign-off's skew and
  timing checks see.
- Expect the cut wire of every lost pin to change the masks of its layers.
  Tie nets of spare groups run on M1 to M3, so taking spares changes no
  higher mask. A register input that moves to a new net cuts its old wire
  back to the nearest junction, which may lie on a higher layer.
- The cost is a little wire: the branches are longer than a full reroute
  would make them, and the held wires are not improved. Timing moved by
  under 1 ps against release 1.3.1's routes.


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
     - macro halo, pin layers, repair aims, routing layers, and the outline
       file to read (``OUTLINE``, default ``base``)
     - this block's
     - every stage
     - ``make check-floorplan``
   * - ``flow/outline_base.mk``, ``flow/outline_compact.mk``
     - each outline's targets (utilization, a height of 1.6 times the width
       on the die, a 2.16 um margin), placement density and stage margins;
       the base's frozen die and core; the compact outline's derivative
       settings (section Outlines)
     - this block's outlines; the trial files ``flow/outline_trial62.mk``
       and ``flow/outline_trial64.mk`` stand beside them
     - every stage
     - ``make check-floorplan`` and ``make check-stage-margins``, which read
       the targets and margins from the same file
   * - ``flow/floorplan.tcl``
     - outline from the outline file's targets, used until the outline is
       frozen
     - generic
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
   * - ``flow/cts.tcl``, ``flow/cts_repair.tcl``, ``flow/sram_banks.tcl``,
       ``flow/route_finish.tcl``
     - tree arguments, a driver for each SRAM bank, trimmed to the bank's
       planned arrival after the tree, twice at global route and after
       detailed routing, repair after the tree
     - generic for fakeram macros, with this block's clocks and bank names
     - ``make cts``, ``make route``
     - ``make check-clock-skew``, ``make check-clock-nets``
   * - ``flow/response_slices.tcl``, ``flow/sram_outputs.tcl``,
       ``flow/place_timing.tcl``
     - response slices held in the middle band by column, a buffer on every
       read bus bit beside its pin, planned SRAM bank arrivals as ideal
       latency in placement timing
     - generic for fakeram data macros in columns, with this block's
       response register and skid queue names
     - ``make place``
     - ``make read-buses``
   * - ``flow/route_capacity.tcl``
     - global routing counts every track
     - this block's choice
     - ``make route``
     - sign-off's routing check
   * - ``flow/route_banks.tcl``, ``flow/route_rounds.tcl``,
       ``flow/route_finish.tcl``, ``flow/route_slew.tcl``
     - further detailed route calls, rounds on the markers' nets in a
       session of their own, slew repair and bank trim on the routed layout
     - generic, with this block's bank names and slew bounds
     - ``make route``
     - sign-off's routing and electrical checks, ``make bank-arrivals``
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
and ``g_data_bank`` instance names) one bank driver that drives those
buffers. Each bank has a planned arrival against the mean late arrival at the
registers, set by ``SRAM_BANK_OFFSETS`` in ``flow/config.mk``: the tag banks
at the mean and the data banks 20 ps after it, which moves slack from the
data to response paths onto tag to data (Chatham-ITC specification, section
Clocking).

The bank driver is placed beside the driver of the ungated tree net that it
taps, and adds one pin to that net. Tree nets arrive in steps of 30 to 70 ps,
so the tap only brings the bank within reach of its plan. A bank tries up to
twelve taps for one that leaves it between 27 ps early and 2.5 ps late. The
sizes of the bank driver (BUFx24 down to BUFx3, slew at most 110 ps) and of
the bank's leaf buffers (BUFx16f down to BUFx4), all RVT buffers, then trim
the arrival to the plan. The leaf buffers keep the slew at the macro clock
pins under 90 ps at the slow corner, which holds it under sign-off's 60 ps
at the typical corner (79 and 50 ps in run 27c). ``flow/sram_banks.tcl``
holds the trim, and it runs four times:

#. In the tree stage, on the placement estimate, where the taps are chosen
   too.
#. In the global route stage before repair, on the global routes.
#. On the final global routes after the full route, where only the bank
   buffers and their nets change.
#. After detailed routing (``flow/route_finish.tcl``), on the routed layout
   extracted as the final report extracts it.

The first three read the clock layer values. On the signal values the tree
stage read the long data bank nets 10 to 23 ps slower than global route then
did, so both data banks reached global route over 20 ps early, more than its
trim could take back (run 24). The trims before routing still rest on
estimates of single nets. With the clock range from M4, global routes ran
5.9 mm of trunk on M4 that detailed routing drew on M6 (run 24), so each
bank was off by how much of its own path had moved, and sign-off's
extraction read the banks up to 7.2 ps off their plans.
``MIN_CLK_ROUTING_LAYER`` is therefore M5, and both routers put the trunks
on M5 to M7, with 547 um of trunk left on M4 in run 27a's global routes and
339 um after detailed routing. The clock range binds only the trunk nets.
Even so, the estimate took single bank nets up to 18% off their routed
length (run 27a), which no set of layer values removes, while the flow's own
extraction of the routed layout read every bank within 1.1 ps of sign-off's.

The trim after routing sizes a bank again when it is more than
``BANK_TOLERANCE`` (1.5 ps) off its plan. Each such bank tries every pair of
driver and leaf size while the other banks keep theirs, and a pair is judged
by the worst bank, since banks can share a tap net whose load the driver's
size changes. Cells that the new sizes overlap are legalized, every net on a
changed or moved cell loses its wires, and detailed routing redraws them.
The redrawn nets move the banks again, by up to 3 ps in run 27a's layout, so
the trim is repeated on a fresh extraction, three times at most. The route
stage log gives each bank against its plan in every round. In run 27d the
trim took data bank 1 from -5.2 to -1.1 ps in two rounds that routed 15 nets
again, and left data bank 0 at -3.0 ps on its smallest sizes.

``make bank-arrivals`` measures each bank as the trim does, on sign-off's
slow extraction of the final layout, and the worst hold slack into the
input pins of each bank's macros at the fast corner. It fails unless it
finds all four banks in both. Against the mean register arrival at the slow
corner:

.. list-table::
   :header-rows: 1

   * - bank (ps)
     - plan
     - run 24
     - run 27d
     - hold, run 24
     - hold, run 27d
   * - data bank 0
     - +20
     - +0.3
     - -2.1
     - +14.5
     - +20.3
   * - data bank 1
     - +20
     - +3.8
     - -2.2
     - +2.7
     - +28.3
   * - tag bank 0
     - 0
     - -7.2
     - -0.9
     - +45.6
     - +25.4
   * - tag bank 1
     - 0
     - -0.5
     - -0.0
     - +34.5
     - +26.4

Run 24's worst path at 1.1 GHz, the tag bank 0 write enable, was set by
that bank landing 7.2 ps early. Release 1.2 trimmed the banks on the
placement estimate and on the global routes alone, and left both data banks
about 10 ps before their plan (run 21). Release 1.1 tapped each bank onto the
tree net nearest the mean register arrival with no trim, which left tag bank
0 28 to 34 ps early (run 17). Release 1.0 hung each SRAM buffer on a tree
net above the leaves, up to 73 um from its driver, which slowed the
registers behind that driver (port register skew 45.3 ps in run 13).

``flow/scan.tcl`` builds the scan enable tree from leaves of 24 scan enables
in chain order and levels of 12 above them, in BUFx4 cells that repair may
not touch. The 58 clock gates' test enables get leaves of 8 of their own.
Left on the port net, they were buffered by repair, which hung 35 of them on
one inverter in run 15, over the floorplan check's limit of 32 loads. In
run 21 the widest buffered enable net has 25 loads.

The chain order is that of the first placement, and once the slices are
spread and the cells placed again, a leaf's enables can lie far apart: up
to 217 um (x plus y) on release 1.8's netlist, where repair drove them
through BUFx2 cells over 50 to 60 um of the band, and 41 enables read 405
to 440 ps after detailed routing on the compact outline (run 48a). The
global route stage therefore groups each level of the tree again by place,
leaves first. A level's pins are split in halves along the longer side of
their box until there are as many groups as the level has buffers, and each
buffer moves to the middle of its group (widest leaf group 90 to 115 um,
run 48b). The chains keep their order.

The tree stage is redone when the content of one of its own scripts
changes, ``flow/scan_order.tcl`` and ``flow/clock_layer_rc.tcl`` included,
or of a script that the layout stages share (``flow/config.mk``,
``flow/layer_rc.tcl``, ``flow/clock_nets.tcl``, ``flow/sram_banks.tcl``,
``flow/repair.tcl`` and ``flow/stage_slack.tcl``). The route stage is redone
when ``flow/route_capacity.tcl``, ``flow/global_route.tcl``,
``flow/route_banks.tcl``, ``flow/route_rounds.tcl``,
``flow/route_finish.tcl`` or ``flow/route_slew.tcl`` changes.
