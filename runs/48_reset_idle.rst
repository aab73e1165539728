Runs 48a to 49: MC_IDLE through an mc_clk reset, both outlines laid out again
==============================================================================

STATUS.MC_IDLE loads ``core_idle`` in every ``mc_clk`` cycle, and
``core_idle`` was reset to 0. In the first cycle after a release of
``mc_rst_n`` MC_IDLE therefore read 0 for one cycle before ``core_idle``
held a computed value. The status synchronizer caught that cycle whenever a
``fab_clk`` edge fell in it, so a STATUS read returned MC_IDLE 0, and a
geometry write (TREE_BASE_LO, TREE_BASE_HI or DEPTH), which the ``fab_clk``
side refuses on the same synchronized bit, ended with ERROR although
nothing was open. Commit 5af268b resets ``core_idle`` to 1: every term
behind it (front end, lookup stages, walk table, trust clearer) is empty
right after reset, whichever way ``mc_clk`` logic leaves it (``mc_rst_n``
alone, both resets, or ``test_mode`` on the raw pin). The other registered
status terms that cross to ``fab_clk`` (MC_READY, the configuration and
snapshot acknowledges, the configuration request) are reset to the values
that their logic holds with no handshake in progress, and their first
change after reset follows a request.

The reset test
--------------

``tests/resets`` (``make bench-resets``, in CI) is a bench of its own on the
locked testbench's harness. After bring-up with ``CTRL.ENABLE`` clear and
STATUS at 0x3 it resets ``mc_clk`` alone 24 times (10 to 30 ns, at a random
phase against ``fab_clk``) and both domains together 8 times, under 50
``fab_clk`` cycles of back-to-back STATUS reads or DEPTH writes of DEPTH's
own value. Every read must show MC_IDLE, every write must end with OKAY,
DEPTH must read back and STATUS must return to 0x3.

.. list-table::
   :header-rows: 1

   * - seed
     - before 5af268b
     - 5af268b
   * - 1
     - 7 of 886 reads with MC_IDLE 0, 4 of 416 writes with ERROR, 11 of 32
       trials failed
     - pass
   * - 2
     - 6 of 890 reads, 3 of 416 writes, 9 of 32 trials
     - pass

Every failing trial had one bad transfer, sampled 7.2 to 8.6 ns after the
release. The read-back, settle and time-out checks were each shown to fail
on a forced bad input (``+settle_reads=5``, ``+watchdog_ns=3000``, and a
scratch copy that writes 7 where it expects 8). The bench takes each
trial's counts as differences of running totals, because Verilator 5.046
dropped the increments of a variable that a function sets before a loop
whose body calls a function; the locked testbench was not checked for that
pattern.

Run 48a: clean layouts of 5af268b
---------------------------------

Synthesis gave 9,013.0 um2 of cells (9,002.1 before), so the compact
outline's die grew by one site column to 151.254 x 241.920 um (36,591.4
um2), over its old die-area goal of 36,579 um2. Three clean ``make layout``
runs, 8 routing threads each:

.. list-table::
   :header-rows: 1

   * - layout
     - detailed routing
     - slew repair after routing
     - end
   * - base, seed 2
     - first call closed
     - round 1: 35 pins and 3 clock leaves over, 112 cells changed; round
       2: 19 and 2, 24 cells; round 3: 3 and 1, 5 cells and 9 nets
     - round 3's reroute left 630 violations, stage stopped
   * - base, seed 3
     - first call closed
     - round 1: 2 pins, 38 cells; then none
     - closed, -8.0 ps routed at 1.1 GHz
   * - compact
     - 56 left after the first call, the second closed
     - round 1: 63 pins and 2 clock leaves, 148 cells and 235 nets
     - 53 violations left, extraction stopped on 73 faults

Of the compact layout's 63 pins, 41 were scan enables (405 to 440 ps
against 320 ps), 7 scan inputs and 15 data pins. The enables hung on BUFx2
cells that the global route stage's repair had put in, each driving 2 to 7
enables spread 52 to 60 um across the band:

.. code-block:: text

   u_datapath.g_queue_entry[3].node[59]$_DFF_P_/SE  320.0  440.2 -120.2 (VIOLATED)
   net17906 sinks 5 driver load_slew18062 BUFx2_ASAP7_75t_R bbox 60.426 x 14.31

The scan enable tree is grouped in chain order on the first placement. The
slices are then spread and every cell placed again, so a leaf's 24 enables
ended up to 217 um apart (x plus y).

Run 48b: the scan enable tree grouped by place
----------------------------------------------

Commit 72a3344 groups each level of the tree again by place at the start
of the global route stage (leaves first, split in halves along the longer
side until there are as many groups as buffers, each buffer at the middle of
its group). The widest leaf group fell from 197 to 217 um to 90 to 115 um.
From run 48a's tree databases:

.. list-table::
   :header-rows: 1

   * - layout
     - detailed routing
     - slew repair after routing
     - routed at 1.1 GHz (flow)
   * - base, seed 2
     - closed
     - 3 pins and 1 leaf, then 2 pins, then 2 pins that it could not change
       (input2106/A 370.6 ps, input1905/A 365.8 ps)
     - -20.2 ps
   * - base, seed 3
     - first call closed
     - 0 pins and 1 leaf, 3 cells; then none
     - +22.1 ps
   * - compact
     - first call closed
     - 1 pin, 21 cells; then the same pin, which it could not change
     - -10.0 ps

The pins that were left are the inputs of input port buffers that global
placement left far from their pins (``fill_node[374]``'s buffer at x = 18
um, 172 um from its east-edge pin, 433.8 ps at its input), whose port nets
are kept from repair. Sign-off on the compact layout (``--only
electrical,slack,clocks,routing``, own ``--out``) failed electrical on that
pin alone (386.8 ps at SS) and passed slack at 1.0 and 1.1 GHz.

Run 48c: port nets open to the routed slew repair
-------------------------------------------------

Commit e9c99ea lets the routed slew repair buffer input port nets. From run
48b's tree databases, the compact layout went from 1 pin over to none in one
round (28 cells, 47 nets), routed at -10.3 ps at 1.1 GHz, and the base with
seed 2 from 3 pins and 1 leaf to none, at -18.0 ps. The base with seed 3
takes no repair on data pins there, so the change leaves it as in run 48b.

.. list-table:: Stage slacks at 1.1 GHz (ps, the flow's stage slack file)
   :header-rows: 1

   * - layout
     - placement
     - clock tree
     - global route
     - routed
   * - base, seed 2 (48c)
     - -1.2
     - +22.2
     - +25.7
     - -18.0
   * - base, seed 3 (48b)
     - +21.1
     - +26.9
     - +33.0
     - +22.1
   * - compact, seed 1 (48c)
     - -13.2
     - +22.0
     - +28.2
     - -10.3

The base's outline file now draws seed 3 (commit fa45bec), and its stage
margins follow the base's rule on these two seeds: the largest losses to
the routed slack, 16.8, 40.2 and 43.7 ps (all seed 2), plus the seeds'
difference of 40.1 ps, rounded up: 60, 85 and 85 ps. The compact outline
keeps 45, 55 and 55 ps from run 37, which hold on run 48c (floors -58.2,
-33.0 and -26.8 ps against -10.3 ps routed).

Run 49: release layouts and sign-off
------------------------------------

Clean ``make layout`` runs on fresh clones with empty build folders: the
compact outline at commit ee72129, whose DEF and final netlist equal run
48c's byte for byte, and the base at commit fa45bec, whose DEF and final
netlist equal run 48b's seed 3 byte for byte. Both first detailed route
calls closed, and neither layout took the route stage's rounds.

Each configuration then passed one whole ``signoff run --record`` on run
49's builds, one at a time:

.. code-block:: text

   SIGNOFF PASS chatham_itc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chatham_itc_compact_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chatham_itc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Run 49 against the last signed-off layouts (sign-off's figures)
   :header-rows: 1

   * - figure
     - base, run 45
     - base, run 49
     - compact, run 41
     - compact, run 49
   * - setup at 1.0 / 1.1 GHz
     - +94.1 / +39.1 ps
     - +97.6 / +45.4 ps
     - +79.6 / +24.6 ps
     - +85.0 / +24.3 ps
   * - hold (FF)
     - +7.8 ps
     - +11.7 ps
     - +9.7 ps
     - +8.4 ps
   * - cell area, wire
     - 11,941.5 um2, 1,092,106 um
     - 11,903.8 um2, 1,018,745 um
     - 11,943.3 um2, 1,090,339 um
     - 12,091.4 um2, 1,057,662 um
   * - die
     - 39,058.6 um2
     - 39,058.6 um2
     - 36,498.3 um2
     - 36,591.4 um2

Then one whole ``signoff run --release`` of each on the same builds, one
at a time, base first:

.. code-block:: text

   SIGNOFF PASS chatham_itc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc_compact_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check 28 of 28 in each.

Own checks: 8 of 8 on the base and 9 of 9 on the derivative; ``make
check-tie-layers`` fails on the base (12 of 92 tie nets reach M4, RF-23).
``make views check-views``: 21 views, no fault, on each. The base's path
classes and SRAM margin at 1.1 GHz ran on a copy of that grade's
extraction, since the release run that followed had emptied the 1.0 GHz
folder that they read by default.

The ECO trial (``make eco eco-masks ECO_CHANGE=tests/cases/eco_trial``)
on run 49's base took 23 spares for 110 pin changes on 45 nets, and its
ECO route ended with 0 wiring faults and 0 routing violations, on seven
masks (M1 to M4, V1 to V3). ``signoff run
signoff/chatham_itc_eco_trial.toml --only frozen,equiv,rtl`` passed 5, 6
and 6 items. On run 45's base the same trial had left 211 violations (run
47g). Its timing, power and layout checks were not run.

Not run: the base with seed 1 and the compact outline with seed 2 on this
netlist.
