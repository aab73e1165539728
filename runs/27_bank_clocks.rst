Runs 27a to 27e: SRAM bank clocks, spare flops and scan
=======================================================

Release 1.4's layout flow is the flow of run 27d (commit 7ea3661). Runs 27a
to 27e lay out release 1.2's RTL from run 24's netlist, byte for byte, so
that every change reads against release 1.3's base. They address three
findings: SRAM bank clocks that miss their plan on sign-off's extraction
(RF-17), spare flops of each clock domain within reach of every register
after a change (RF-18), and spare flops on the scan chains (Chatham-ITC
design review, row E-6). Run 27e is run 27d's flow with the spare flops tied
off, for the comparison under E-6.

Timing figures are sign-off's (``signoff run ... --only
parasitics,slack,corners``) at 1.0 GHz unless a grade is named. Bank
figures are ``make bank-arrivals`` on the same extraction.

RF-17: why the trims missed the extraction
------------------------------------------

Run 24's flow trimmed each bank to within 6.1 ps of its plan on the
global-route estimate with the clock layer values. Sign-off's extraction
then read the banks up to 7.2 ps off, each in its own direction.

.. list-table::
   :header-rows: 1

   * - bank, run 24 (ps from plan)
     - last trim, flow's estimate
     - sign-off's extraction
   * - data bank 0
     - -6.1
     - +0.3
   * - data bank 1
     - -0.5
     - +3.8
   * - tag bank 0
     - -0.1
     - -7.2
   * - tag bank 1
     - +0.6
     - -0.5

We timed both on the same cells, stage by stage, and most of the difference
sat on each bank's own net from its driver to its leaf buffers. Tag bank 0's
net ran 116 um on M4 in the global route, and detailed routing drew it on
M6. The estimate read 2.6 kohm and 20.2 fF, the extraction 2.1 kohm and
19.0 fF, and the net and its leaf buffers came out 13 ps faster. Over all
clock trunks the global routes had 5.9 mm on M4 and detailed routing 1.0 mm,
with M6 taking the rest. The clock values average that move over every
clock net, so each bank was off by how much of its own path had moved. The
stage logs showed two more causes:

- The tree stage chose taps and sizes on the signal values, which read the
  long data bank nets 10 to 23 ps slower than global route then did, so both
  data banks reached global route over 20 ps early. The trim there could not
  take that back. Data bank 0 ended 6.1 ps early on its smallest sizes, and
  only the estimate's error put it on plan at sign-off.
- Hold was repaired before the full route after repair and before the last
  trim, and nothing looked at hold after them. Run 24 signed off with
  +2.7 ps into data bank 1, the block's worst hold, which landed 3.8 ps after
  its plan.

Run 27a: trunks on M5 to M7
---------------------------

Run 27a raised ``MIN_CLK_ROUTING_LAYER`` from M4 to M5. The clock range
binds only the trunk nets, and both routers now put them on the same layers.

.. list-table::
   :header-rows: 1

   * - clock trunks (um)
     - M4
     - M5
     - M6
     - M7
   * - run 24, global route
     - 5,933
     - 7,756
     - 4,853
     - 3,031
   * - run 24, detailed route
     - 988
     - 9,091
     - 9,875
     - 1,871
   * - run 27a, global route
     - 547
     - 7,796
     - 10,082
     - 3,320
   * - run 27a, detailed route
     - 339
     - 8,613
     - 10,395
     - 2,538

The clock values were still run 21's, fitted on trunks on M4, and the banks
landed +3.7, +8.7, -4.1 and -1.7 ps off their plans. Hold failed:

.. code-block:: text

   fail hold/func/FF: -0.006358 ns (at least 0), u_datapath.install_node[182]$_DFF_P_/QN to u_lookup.g_data_bank[0].g_data_slice[2].u_data_ram.u_macro/wd_in[54]

The worst hold end had fallen from the 10 ps margin to -8.4 ps between the
hold repair and the end of the global route stage. The clock set was fitted
again on run 27a's routes, with the signal set left as it was (``make
layer-rc RC_RUN="run 27a" RC_SIGNAL_SET=build/rc/layer_rc.tcl``). It reads
the trunks 0.1% low in capacitance and 0.2% high in resistance. Timed again
on run 27a's global routes with it, the banks still read 1.2 to 5.7 ps off
the extraction. The estimate takes each net's length from its own route
model, 18% longer than the routed wire on tag bank 1's net and 18% shorter
on data bank 0's, and no set of layer values removes an error of single
nets. The flow's own extraction of the routed layout, by contrast, read
every bank within 1.1 ps of sign-off's.

Runs 27b to 27d: trim on the routed extraction
----------------------------------------------

Run 27b added the other fixes and the spare flop changes below.

- The tree stage chooses taps and sizes on the clock values.
- Hold is repaired once more on the final global routes, with a larger
  margin at the SRAM inputs (``SRAM_HOLD_MARGIN``, 15 ps).
- After detailed routing, ``flow/route_banks.tcl`` extracts the layout as
  the final report does and sizes again every bank more than 1.5 ps off its
  plan, and the router redraws the nets of the changed and moved cells.

Run 27b ended the global route stage at +11.7 ps of hold and read +9.8 ps
on sign-off's extraction. The trim after routing took two more runs to settle:

.. list-table::
   :header-rows: 1

   * - run
     - trim after routing
     - what it left
   * - 27b
     - driver sizes, then leaf sizes, for all banks at once
     - data bank 0 4.2 ps early on its smallest sizes
   * - 27c
     - leaf buffers down to BUFx4 (79 ps slew at the macro clock pins at
       the slow corner, 50 ps at the typical one)
     - data bank 1 2.5 ps late, where the two passes found no better pair
   * - 27d
     - each bank in turn over every pair of sizes, judged by the worst bank,
       since banks share tap nets
     - every bank within 2.2 ps

In run 27d the trim took data bank 1 from -5.2 to -1.1 ps on the flow's
extraction, in two rounds that routed 15 nets again, and left data bank 0 at
-3.0 ps on its smallest sizes. ``make bank-arrivals`` on sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - bank (ps from plan, slow corner; hold at the fast corner)
     - run 24
     - run 27a
     - run 27d
   * - data bank 0, plan +20
     - +0.3, hold +14.5
     - +3.7, hold -6.4
     - -2.1, hold +20.3
   * - data bank 1, plan +20
     - +3.8, hold +2.7
     - +8.7, hold +17.9
     - -2.2, hold +28.3
   * - tag bank 0, plan 0
     - -7.2, hold +45.6
     - -4.1, hold +34.1
     - -0.9, hold +25.4
   * - tag bank 1, plan 0
     - -0.5, hold +34.5
     - -1.7, hold +35.4
     - -0.0, hold +26.4

Runs 27b and 27c landed the banks within 4.2 and 2.5 ps of their plans.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 27a
     - run 27d
   * - setup at 1.0 GHz
     - +83.8 ps
     - +72.5 ps
     - +93.8 ps
   * - setup at 1.1 GHz
     - +17.4 ps
     - not measured
     - +30.4 ps
   * - hold
     - +2.7 ps
     - -6.4 ps
     - +10.9 ps
   * - hold delay cells
     - 4,885
     - 4,642
     - 4,207
   * - clock tree cells
     - 1,250
     - 1,211
     - 1,401

Run 24's worst path at 1.1 GHz, the tag bank 0 write enable at +17.4 ps, was
set by that bank landing 7.2 ps early. In run 27d the worst paths at 1.1 GHz
run into the event counters and the response register, at +30 ps and more.

RF-18: spare flops by clock domain
----------------------------------

Run 24's spare flops sat one in each cover group and sixteen in four groups
at unit medians. By domain, an ``mc_clk`` register beside the AHB registers
lay 34.7 um from the nearest ``mc_clk`` spare flop, and run 26's ECO layout
left one 47.5 um from a free one. From run 27b every cover group's flop
takes the domain of most registers around it. Flop groups of one ``SDFHx1``
then fill the cover until every register has two flops of its domain within
19 um, and three within 19 um of a ``fab_clk`` register, where release
1.3.1 took two ``fab_clk`` flops and one ``mc_clk`` flop.

``flow/spare_map.py`` now gives, for each domain, the largest distance from
a register to the nearest free spare flop of that domain. On a base layout
it also plays release 1.3.1's change again (``ctrl_flush``,
``transfer_flush`` and ``incoming_flush`` each take the free flop of their
domain nearest the registers that they joined) and measures once more. Both
must be within the 25 um reach.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 27b
   * - spare flops (``mc_clk``, ``fab_clk``)
     - 59 (53, 6)
     - 83 (71, 12)
   * - flop groups
     - 4 of four flops
     - of one flop each
   * - farthest register from a free spare flop of its domain, as placed
     - 34.7 um (``mc_clk``), fail
     - 18.7 um, pass
   * - the same after release 1.3.1's change
     - 34.7 um (``mc_clk``), fail
     - 18.8 um, pass

Runs 27d and 27e place the same 83 spare flops in the same places.

E-6: spare flops on the scan chains
-----------------------------------

From run 27b every spare flop sits on a chain of its domain, just ahead of
the nearest chain flop, takes its scan enable from the nearest leaf of the
scan enable tree and is clocked by its domain. Only D stays tied low.
``make check-floorplan`` now holds spare flops to chains, clocks and the
scan enable tree like every other flop. It fails on run 24's placement:

.. code-block:: text

   FAIL flop clocks: 20218 flops traced to mc_clk or fab_clk, untraced: spare_g11_flop_0 spare_g09_flop_0 spare_g19_flop_0 spare_g01_flop_0
   FAIL scan chains: 16 chains of 1053 to 1278 flops; 59 flops in no chain

It also failed on a copy of run 27b's placement whose
``spare_g00_flop_0/D`` was left open, and named that flop.

Runs 27b to 27d build the tree with the spare flops as sinks. Run 27e is run
27d's flow with the spare flops tied off as in run 24. Power comes from the
power report at the typical corner on the flow's own extraction of each
layout, at 1.0 GHz, with the spare flops' D, SI and QN at rest, and is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27e, tied off
     - run 27d, sinks of the tree
   * - clock tree cells
     - 1,236
     - 1,401
   * - power of the clock tree
     - 3.96 mW
     - 4.60 mW
   * - clock power of the spare flops themselves
     - none
     - 94 uW
   * - ``mc_clk`` insertion, slow corner
     - 346.1 to 383.1 ps
     - 332.7 to 369.7 ps
   * - ``fab_clk`` insertion, slow corner
     - 169.2 to 176.2 ps
     - 189.7 to 195.8 ps
   * - hold delay cells, on spare flops' shift paths
     - 3,468, none
     - 4,207, 35
   * - chains
     - 1,053 to 1,278 flops
     - 1,065 to 1,289 flops

The spare flops' own clock power is 75 uW of internal power from the power
report and 19 uW for their 0.48 fF clock pins, 0.06% of run 24's 160.6 mW on
the workload. As sinks of the tree they cost 165 tree cells and 0.64 mW of
tree power. The hold delay cells vary by several hundred between runs with
the same sinks, and those on the spare flops' own shift paths are a few
tens.

Later runs
----------

Runs 27f to 27i tried two changes that are not in release 1.4. They hung the
spare flops on clock leaves after the tree was built, which saved the 165
tree cells and 0.64 mW of tree power, and they held each bank driver within
0.6 fF of its own input capacitance in the trim after routing. They also
found a fault that release 1.4 carries. The SRAM pass of the last hold
repair compared the database's instance names, whose brackets are escaped,
with the timer's, so no macro input matched and the pass repaired nothing in
runs 27b to 27h. The SRAM inputs of release 1.4 therefore get only the 10 ps
of ``HOLD_MARGIN`` in that repair, and the bank trim after routing can take
some of it. In run 27d the hold into every SRAM bank was 20.3 ps or more on
sign-off's extraction all the same.

Checks and what was not run
---------------------------

- ``make check-floorplan`` was shown to fail on run 24's placement and on
  an open spare flop D (above).
- ``flow/spare_map.py`` failed on run 24's base and passed on run 27b's.
- The own checks of runs 27a to 27e, and the counts of spare cells, tie
  cells and their area in run 27d, are not recorded here.

Not run: a whole sign-off (reserved), the power and IR drop checks on the
workload, the logic checks (equivalence, structure, rtl, crossings) with the
spare flops clocked and on the chains, and the ECO of release 1.3.1 on the
new base. ``scripts/eco_map.py`` still picks the nearest free spare flop of
any domain and moves its clock onto the register's gated clock. On this base
it must keep the flop's clock, chain and scan enable and put any enable in
front of D.
