Runs 31a to 31e: the flow faults of release 1.4, and release run 32
===================================================================

Release 1.4 was signed off at both grades, but its flow had four faults: a
hold repair pass that did nothing, a floorplan plan that placement did not
keep, a placement figure that no longer predicted the routed block, and an
ECO stage not run on the current base. Runs 31a to 31e fix the first three
on the base outline with the RTL of release 1.4. The ECO stage has its own
record ("ECO trial"). Every run here closes against the 1.1 GHz
constraints, and slacks are in ps at 909 ps unless a grade is named.

The SRAM pass of the last hold repair
-------------------------------------

The last hold repair on the final global routes ends with a pass that is
meant to take the SRAM inputs to ``SRAM_HOLD_MARGIN`` (15 ps). It listed the
macro inputs by the database's instance names, whose brackets are escaped
(``u_lookup.g_data_bank\[0\]...``), and compared each register data pin of
the timer with that list. No name matched, so every end, the macro inputs
among them, went under the pass's hold false paths, and the pass repaired
nothing. The pass now takes the macro input pins from the timer by cell,
so both lists carry the timer's names, and it logs the ends below its
margin before and after. In run 31d every SRAM input already met the
margin:

.. code-block:: text

   HOLD: SRAM pass read 1472 macro input ends, 0 below 15 ps
   HOLD: SRAM pass found nothing to repair

To show that the pass repairs what it finds, it was run once more on run
31b's global route with a margin of 40 ps:

.. code-block:: text

   HOLD: SRAM pass read 1472 macro input ends, 319 below 40 ps, worst 17.9 ps
   HOLD: SRAM pass added 273 cells, 0 ends below 40 ps after it

That try used the placement estimate and is not part of any layout. Run
32 logged the same two lines as run 31d. Hold into each bank at the fast
corner on sign-off's extraction (``make bank-arrivals``, SRAM checks as
read, an estimate):

.. list-table::
   :header-rows: 1

   * - bank
     - run 30
     - run 32 (run 31d's layout)
   * - data bank 0
     - +24.9 ps
     - +25.8 ps
   * - data bank 1
     - +32.5 ps
     - +29.9 ps
   * - tag bank 0
     - +17.7 ps
     - +38.1 ps
   * - tag bank 1
     - +36.3 ps
     - +30.8 ps

Every bank landed within 2.6 ps of its planned clock arrival (+0.5, +2.6,
-0.0 and +0.5 ps).

The response register where the floorplan puts it
-------------------------------------------------

The specification's First floorplan puts the bank mux and response slice
``j`` in the middle band between the two banks' slice ``j`` macros. Nothing
held them there. In run 30 the response register bit 327 sat by its west
pin while the mux gates that feed it sat up to 40 um further east, and bit
273 sat 283.7 um from its bank 1 macro pin (``make read-buses`` on run 30's
extraction). Each slice is now found after global placement: the response
register and skid queue bits of the slice, and every gate that lies both
in the forward cone of the slice's two read buses and in the backward cone
of those flops, 4,367 cells in all. They are held in the column of their
macros over the middle band.

.. list-table::
   :header-rows: 1

   * - run
     - how the slices were held
     - placement wire (um)
     - congestion at placement (tracks over)
     - result
   * - 30
     - not held
     - 682,760
     - 34
     - release 1.4
   * - 31a, first try
     - a placement region for each column
     - 1,021,201
     - 64,537
     - global placement kept every other cell out of the regions, and the
       front end and lookup left the band; global routing overflowed
   * - 31a, second try
     - each member moved to the nearest place in its box
     - 868,124 after detailed placement
     - 5,572
     - members piled up at the box edges; stopped at placement
   * - 31a, third try
     - members spread over the box by rank, held while an incremental
       global placement placed the other cells
     - 774,657
     - 2,895
     - routed with no overflow

The third way stayed. The same run put a buffer on every read bus bit with a
load beyond 50 um, at the mouth of its pin channel. The 1,020 buffers piled
up at four mouths, and the gcells there were the most congested of the
placement (287 tracks over in one 10 um square). Run 31b puts each buffer
beside its macro pin instead. A rule that left bits unbuffered when every
load lay within 50 um let four bits through, and one of them was routed
over 147.9 um (31.3 fF, 57.2 ps of wire on run 31b's extraction), so from
run 31d every read bus bit gets its buffer. The buffers are kept from
repair: in run 31a a setup repair at placement took out over 900 of them,
where no failing path needed them.

On sign-off's extraction (``make read-buses``, ``make sram-margin``; run
32's layout is run 31d's byte for byte, and the figures were timed on run
31d's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 32
   * - longest net from a data macro output
     - 259.3 um, 57.3 fF, 231.3 ps of wire
     - 12.1 um, 2.3 fF, 0.6 ps of wire
   * - longest net from a read bus buffer
     - none
     - 149.6 um, 29.8 fF, 61.0 ps of wire
   * - farthest response bit from its macro pin
     - ``rsp_node[273]``, 283.7 um from its bank 1 pin
     - ``rsp_node[329]``, 158.3 um from its bank 1 pin
   * - data to response register, 1.0 / 1.1 GHz
     - +149.2 / +58.2 ps
     - +164.9 / +73.9 ps
   * - data to response, any end, 1.0 / 1.1 GHz
     - +149.2 / +58.2 ps
     - +142.9 / +51.9 ps (into the walk table's counters)

The farthest bit sits in the middle band of its column, and its bank 1
macro is in the outer row, about 110 um north of the band. The class into
the response register gained 15.7 ps; the class into any end now ends at the
walk table's parent counters, which the read buses reach across the band.

Placement timing and the stage margins
--------------------------------------

Run 30's placement read -107.8 ps, where earlier runs read about +1 ps, and
the routed block +23.7 ps. Its worst paths ran from ``rsp_ready`` into the
response register and into the front end's claim registers. The worst one,
from run 30's placement report:

.. code-block:: text

   Startpoint: rsp_ready (input port clocked by mc_clk)
   Endpoint: u_datapath.rsp_node[327]$_DFFE_PP_
   Fanout    Cap   Slew  Delay   Time   Description
        14   14.2   55.9   60.5  602.0 ^ rebuffer5733/Y (BUFx3_ASAP7_75t_SL)
         1    0.7   13.3   38.8  640.8 ^ _070489_/Y (OA22x2_ASAP7_75t_L)
         1   11.2  145.1   91.3  732.2 ^ _070490_/Y (OA331x1_ASAP7_75t_L)
         1   11.6  141.2  119.4  851.6 v _070501_/Y (OAI21x1_ASAP7_75t_R)
         2    2.5   30.5   62.6  914.2 v _070502_/Y (AO21x1_ASAP7_75t_L)
         1    0.6   18.2   40.3  954.5 v _070503_/Y (AO32x1_ASAP7_75t_L)
                                 -107.8   slack (VIOLATED)

The mux chain ran from (24.2, 118.5) um to (65.9, 140.5) um and back to
the register at (9.3, 116.7) um, with x1 gates driving 11 to 12 fF. The
placement stage sizes and buffers only for slew and load, so these stood
until the tree stage's setup repair. With the slices held, every gate of a
bit's mux sits in its column, and placement reads -1.4 to -1.7 ps with seed
1 (runs 31b and 31d). Its worst end is ``u_front.req_ready``, also from
``rsp_ready``. Placement now also times each SRAM macro clock pin at its
bank's planned offset as ideal latency (``flow/place_timing.tcl``), as the
trimmed tree will clock it.

Run 31a also tried a setup repair at the end of placement. It aimed past the
margin and took placement to +70.3 ps, against +18.4 ps routed, so placement
predicted the routed block no better and the repair was dropped.

.. list-table::
   :header-rows: 1

   * - stage slack (ps)
     - 30
     - 31b (seed 1)
     - 31c (seed 2)
     - 31d (seed 1)
     - 31e (seed 2)
   * - placement
     - -107.8
     - -1.4
     - -27.0
     - -1.7
     - -28.7
   * - after the tree stage
     - +26.8
     - +23.4
     - +23.7
     - +27.0
     - +28.4
   * - global route
     - +21.3
     - +11.7
     - +5.1
     - +21.6
     - +8.2
   * - routed (flow's extraction)
     - +23.7
     - +22.5
     - +19.3
     - +11.7
     - +10.3
   * - hold, routed, fast corner
     - +9.7
     - +3.6
     - +10.0
     - +1.6
     - +10.4

Runs 31b and 31c differ from 31d and 31e only in the four read bus bits left
unbuffered. The seed is global placement's (``GLOBAL_PLACEMENT_ARGS`` with
``-random_seed 2``). Over runs 31d and 31e, the flow of this release, the
tree stage lost 15.3 and 18.1 ps to the routed slack and global route 9.9
ps (run 31d), while placement gained 13.4 and 39.0 ps. The two seeds'
routed slacks differ by 1.4 ps. Each margin is the largest loss plus 1.4
ps, rounded up to 5 ps and at least 10 ps: 10, 20 and 15 ps for placement,
the tree and global route. The former margins of 25, 20 and 10 ps fail on
run 31d, where the tree stage's floor is 17.0 ps at a 10 ps margin against
+11.7 ps routed, and ``make check-stage-margins`` fails on both runs with
10 ps for every stage. The repairs of the tree and global route stages
keep aiming at 20 and 10 ps, now under their own names
(``CTS_SETUP_AIM``, ``GRT_SETUP_AIM``).

Routed slack moved by 11 ps between runs 31b and 31d for a change of four
buffers, and by 1.4 to 3.2 ps between seeds. The margins rest on two runs of
this flow.

The outline
-----------

The base outline's targets (56% utilization, a height of 1.6 times the
width, a 2.16 um margin) and its frozen die and core moved into
``flow/outline_base.mk``, which ``flow/config.mk`` includes by the name in
``OUTLINE``. The floorplan hook and ``scripts/check_floorplan.py`` read the
targets from that file, so a second outline is a second file. The check
reads 56.21% against 56.0% on run 31b, and stops with ``FAIL input: the
outline configuration sets no OUTLINE_UTILIZATION`` on a file without it.

The layer RC fit
----------------

``make check-layer-rc`` compares global route and extraction on the 1,000
worst ``mc_clk`` ends. Its p90 was 18.8 ps in run 24 (18.5 ps recorded
then), 24.1 ps in run 30, 18.2 ps in run 31b and 21.6 ps in run 32. What
moved it was the mean offset, not the spread: global route read the worst
ends 7.9 ps pessimistic on average in run 24, 15.6 ps in run 30 and 8.7 ps
in run 32. By the unit of the end, the datapath's 498 ends in run 30 read
18.2 ps pessimistic on average, against 7.8 ps in run 24 and 3.1 ps in run
32. Those ends are fed by the read buses, and in run 30 the buses ran up to
259 um unbuffered, where the per-layer values misjudge a long single net
most. In run 32 the p90 comes from the walk table's 423 ends, 14.7 ps
pessimistic on average (p90 27.1 ps), against 11.7 ps in run 30. The set
itself was not fitted again.

Release run 32
--------------

Run 32 is ``make signoff SIGNOFF_FLAGS=--release`` of commit 26771f4 on a
fresh clone with an empty build folder (79 min 20 s). Its DEF and final
netlist equal run 31d's byte for byte.

.. code-block:: text

   SIGNOFF PASS chatham_itc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed 28 of 28 at both grades against the figures that
``--record`` runs of placement, routing, power and slack wrote on run 31d.
All eight own checks passed (``runs/own_checks.txt``). Setup +75.1 and
+20.1 ps, hold +5.8 ps, power 161.3 and 177.0 mW, IR drop 1.75% and 1.92%
on VSS, at 1.0 and 1.1 GHz.

Not done
--------

- The layer RC set was not fitted again.
- No run with a third seed.
