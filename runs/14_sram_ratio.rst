Runs 14a to 14e: the SRAMs at 1.4 times typical
================================================

Release 1.0 timed the SRAM macros from their typical views with 10% added to
the clock to output. Both modes' constraints now time them at the kit's SS to
TT ratio of about 1.4 (specification, section Budgets): 1.47 on the late
arcs (1.4 and the 5% OCV of every other cell), 1.40 on the setup checks and,
from run 14c, 1.40 on the hold checks. The flow reads the same constraints,
so repair sees the SRAM paths as sign-off does. Each run below is the layout
to GDS with ``signoff run --only timing`` on it, and ``make sram-margin``
for the SRAM path classes. Every SRAM figure is an estimate.

Release 1.0's layout under the new constraints
----------------------------------------------

Timed with the new constraints, run 13's layout fails setup at two
endpoints, both on the install path from a tag macro's read data to the tag
macros of the same bank (``make sram-margin``, sign-off column):

.. code-block:: text

   class                              x1.4  sign-off  endpoints
   tag to data address, enable       +30.3     +32.1         48
   data to response, any end         +16.5     +19.5       3680
   tag to any tag input              -20.9     -18.6        232

   u_lookup.g_tag_bank[0].g_tag_way[0] rd_out[2] to g_tag_way[1] ce_in
     launch clock at the tag macro            405.6 ps
     tag clock to output (1.47)               320.4
     compare: XOR2, AND5, AND5, AND4          187.1
     hit, victim choice and way enable:
       OR3, INV, OA211, AO221, INV4, INV1,
       AO221, AO21                            287.4
     two hold cells (HB1xp67) at ce_in         98.3
     arrival, with 0.4 ps of wire            1299.2
     capture clock 350.2 + CRPR 30.4, uncertainty 30, setup 70
     slack                                    -18.6

The path has 12 logic levels, sized x1 to x4, and repair had already made
eight of them SLVT. Clock arrivals in this record are late arrivals at SS
with the constraints' derates on sign-off's extraction, and the register
mean is taken over the ``mc_clk`` flops. Three causes were read from the
path:

- The four tag macros of bank 0 hung on different tree nets, so way 0 was
  clocked at 405.6 ps and way 1 at 350.2 ps, 25 ps against the path after
  CRPR.
- Every SRAM was clocked 26 to 75 ps after the mean register arrival (370 to
  419 ps against 343 ps). With the views' 50 ps hold, the short paths from
  registers to the tag enables needed delay, and hold repair put it at the
  macro pin, where the long path from the read data ends too. The two hold
  cells cost 98 ps.
- With 10% on the clock to output, repair saw this path at +82 ps and had no
  reason to size it up or to keep hold cells off it.

The compare and the victim logic of each bank sit between its four tag
macros in the inner rows, and the path's wires are short (the largest load
on it is 10.4 fF), so placement was not the cause.

The late response register
--------------------------

Release 1.0's port skew was 45.3 ps, at ``rsp_node[379]``, clocked at
363.5 ps against the mean of 318.2 ps. Its clock path, at SS with the new
constraints:

.. code-block:: text

   clkbuf_0_mc_clk        BUFx16f_R    40.7
   clkbuf_leaf_0_mc_clk   BUFx12f_L   102.9
   clkbuf_leaf_1_mc_clk   BUFx24_L    159.3
   clkbuf_4_12_0_mc_clk   BUFx5_L     203.7
   clkbuf_5_18_0_mc_clk   BUFx3_R     254.8
   clkbuf_6_58__f_mc_clk  BUFx2_L     323.4   (68.6 ps)
   clkbuf_leaf_204_mc_clk BUFx6f_R    388.1   (64.7 ps)
   rsp_node[379]/CLK                  391.8

``clkbuf_6_58__f_mc_clk`` is a BUFx2 at (20, 133) um that the tree builder
sized for two leaf buffers within 7 um of it. The flow then hung the clock
buffers of data bank 1 slices 0 and 4 on its net, at (21, 163) and
(21, 206) um, which added 12.4 fF of wire. The BUFx2 took 68.6 ps and the
leaf buffer below it 64.7 ps on the slow edge. The three other tree nets
that we read carried SRAM buffers 25 to 68 um from their drivers in the same
way. The cause was the place where the SRAM buffers joined the tree, not the
tree builder.

Fix: SRAM bank drivers
----------------------

``flow/cts_repair.tcl`` now gives each bank (four tag macros or eight data
macros) one BUFx24 driver, which drives the BUFx12 beside each macro's clock
pin. The driver sits beside the driver of the tree net that it taps, and
adds one input pin to that net. The tap is the ungated buffered net whose
arrival plus the bank's measured delay comes nearest the mean register
arrival, with 0.1 ps for each um of distance. The tap is measured and moved
while the bank is more than 10 ps off, four rounds at most, and six from
commit 8e0acbf, which also keeps every tap that a bank tried off its list of
candidates. In run 14c the
last round left data bank 0 27.3 ps early, because the delay moves with the
length of the bank net. From run 14d each bank ends on the best tap that it
had:

.. code-block:: text

   CTS: SRAM clocks aimed at the mean register arrival, 335.1 ps
   CTS: final data_bank_0 on clknet_leaf_7_mc_clk at 324.5 ps, 139.2 ps from the tap, -10.6 ps off
   CTS: final data_bank_1 on clknet_leaf_1_mc_clk at 333.1 ps, 175.3 ps from the tap, -2.0 ps off
   CTS: final tag_bank_0 on clknet_leaf_13_mc_clk at 326.4 ps, 112.2 ps from the tap, -8.7 ps off
   CTS: final tag_bank_1 on clknet_leaf_13_mc_clk at 335.5 ps, 121.3 ps from the tap, +0.4 ps off

Run 14e, with the scan enable change, placed differently. There the taps
that tag bank 0 tried gave -32.1 ps at best and +45.6 ps the nearest late
one, so the bank stays 32.1 ps early on the placement estimate (CTS log of
run 16: data bank 0 +1.1, data bank 1 -0.7, tag bank 0 -32.1, tag bank 1
-11.3 ps off). On sign-off's extraction of run 16 the register mean is
345.8 ps, tag bank 0
sits at 311.8 to 318.0 ps, tag bank 1 at 328.3 to 333.6, data bank 0 at
333.0 to 350.0 and data bank 1 at 320.8 to 335.7 ps. A tag bank clocked
early costs the register to tag paths setup and gives them hold, and the
tag write class still keeps +76.8 ps. The step between taps is a weakness of
the method, listed in the README.

The SRAM clock arrivals move, which the paths above rely on: at SS on
sign-off's extraction the SRAMs went from 370 to 419 ps, 26 to 75 ps after
the register mean, to the register level (run 14b: 334 to 357 ps against a
mean of 353 ps, the tag macros of one bank within 7 ps of each other). The
RTL is unchanged.

Runs
----

- Run 14a: the new constraints alone, on the flow of release 1.0 (commit
  45eaa53).
- Run 14b: with the bank drivers (commit 4054b5d).
- Run 14c: with the hold checks at 1.4 as well (commit 89f7c10). Run 15,
  a clean ``make signoff`` of that commit, built the same layout.
- Run 14d: each bank kept on the best tap that it had (commit 3ef9bcb).
- Run 14e: the clock gates' test enables on leaves of their own in the scan
  enable tree (commit 8142d4e), which run 15 called for. The fix to the list
  of tried taps (commit 8e0acbf) gave the same layout, and run 16 is the
  clean ``make signoff`` of that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (1.0), new constraints
     - 14a
     - 14b
     - 14c
     - 14d
     - 14e
   * - stage slack place, tree, global route, routed (ps)
     - 4.1, 18.8, 29.9, 24.2 (old constraints)
     - -28.5, 2.2, 15.2, 13.9
     - -28.5, 15.7, 23.1, 27.0
     - 32.7, 14.8, 33.3, 40.0
     - 32.7, 45.2, 41.8, 36.0
     - 44.1, -0.9, 23.3, 22.9
   * - sign-off setup, SS (ps)
     - -18.6
     - +22.8
     - +33.2
     - +46.9
     - +54.9
     - +34.0
   * - sign-off hold, FF (ps)
     - not timed
     - +6.1
     - +11.3
     - +10.7
     - +10.0
     - +10.3
   * - port skew (ps)
     - 45.3
     - 27.8
     - 14.7
     - 13.4
     - 11.2
     - 20.8
   * - tag to data, sign-off (ps)
     - +32.1
     - +48.9
     - +66.5
     - +75.0
     - +84.5
     - +56.4
   * - data to response, sign-off (ps)
     - +19.5
     - +61.1
     - +120.0
     - +165.5
     - +146.8
     - +134.7
   * - tag write, not from tags (ps)
     - +29.1
     - +37.2
     - +59.6
     - +58.1
     - +78.6
     - +76.8
   * - data write (ps)
     - +236.9
     - +302.5
     - +264.4
     - +229.3
     - +240.5
     - +218.0
   * - tag to tag, sign-off (ps)
     - -18.6
     - +38.9
     - +70.8
     - +89.8
     - +59.1
     - +59.2
   * - hold into data macros at 1.4, FF (ps)
     - +2.6
     - -11.9
     - -8.4
     - +22.7
     - +20.1
     - +24.6
   * - hold cells, of which at SRAM inputs
     - 4,468, 209
     - 4,350, 327
     - 4,198, 110
     - 3,691, 143
     - 3,739, 134
     - 4,957, 176

The worst setup path of runs 14a to 14e is no longer an SRAM path but
``rsp_ready`` to the response register's enable, a port path. In run 14b
the worst tag to tag path has 10 logic levels and no hold cell, its two
macros are clocked 3 ps apart after CRPR, and it closes at +70.8 ps. Run 14a
shows what repair alone made of the new constraints: it closed setup, but
left hold into the data macros 11.9 ps short at 1.4 and port skew at
27.8 ps.

One attempt was enough. The RTL candidate, a victim choice from register
copies of the valid and pinned bits, was not needed and was not tried.

What was not checked
--------------------

- The layer RC check and the stage margins were checked only on runs 15 to
  17, by ``make signoff``.
- The fast corner still reads the typical SRAM views. The hold check at 1.4
  is pessimistic there, and the clock to output keeps the typical 0.90.
