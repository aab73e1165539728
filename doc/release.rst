Chatham-ITC release 1.1
=======================

Release 1.1 hands Chatham-ITC, the integrity-tree shortcut cache of one DDR5
channel, to chip integration as one flat hardened level, ``chatham_itc``, on
ASAP7 at 1.0 GHz. The release is the release commit named in the README. It
was built and signed off by run 17, a clean ``make signoff`` of commit
b1981a5 on a fresh clone with an empty build folder, which gave
``SIGNOFF PASS`` with every own check passing (run record, Runs 15 to 17).
The commits after b1981a5 add documents, run records and the recorded
sign-off figures. None of them changes the RTL, the constraints or the flow
that builds the layout.

Release 1.1 signs the SRAM paths off at the kit's SS to TT ratio of 1.4 in
both modes. Release 1.0 added 10% to the SRAM clock to output, and with the
SRAMs at 1.4 its install path, from a tag macro's read data to the tag
macros of the same bank, missed by 18.6 ps. The cause was in the clock tree
and in hold repair, not in the RTL, which is unchanged (run record, Runs 14a
to 14e):

- The constraints of both modes carry 1.47 on the SRAM late arcs, 1.40 on
  their setup and hold checks and 0.90 on their early arcs, and the flow's
  repair reads them (Chatham-ITC specification, section Budgets).
- Each SRAM bank is clocked from one driver, tapped beside a tree buffer at
  the register level. The tag macros of a bank are clocked together, the
  SRAMs no longer 26 to 75 ps after the registers, and no tree buffer drives
  far-off SRAM buffers, which had made port skew 45.3 ps.
- The clock gates' test enables have leaves of their own in the scan enable
  tree.
- The placement setup margin is 25 ps, from the drift of the 1.1 runs.

The sign-off command's release check (``signoff run --release``) passed on
run 17's layout with an empty pending list: 30 checks passed, and 22 of 22
recorded figures within bounds (run record, Runs 15 to 17). Release 1.0
stays buildable from its own commit, titled "Release 1.0 of Chatham-ITC".

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
     - content
   * - RTL
     - ``rtl/``
     - eleven modules, one a file, ``WALKS`` 20, unchanged since the RTL
       freeze at commit 6d6ede7
   * - testbench
     - ``tb/``, ``sim/``
     - self-checking testbench with its reference model and the twelve runs
       listed in ``design.json``, behavioural models of the two SRAM macros
       and the clock gate
   * - protocol models
     - ``model/``
     - message and pipeline models (``make model``)
   * - constraints
     - ``constraints/``
     - SDC of the ``func`` and ``shift`` modes
   * - flow
     - ``flow/``, ``mk/``, ``scripts/``, ``tools/``
     - flow settings and hook scripts, generated cell lists and layer RC set
       with their generators, make includes, own checks, the SRAM margin and
       hold cell reports
   * - sign-off configuration
     - ``signoff/``
     - configuration, locked limits and the pending list
   * - test inputs
     - ``tests/``
     - four-state reset bench, scan shift bench, a planted fault and the bad
       inputs of the SRAM margin and hold cell reports
   * - views
     - ``build/views``, from ``make views``
     - GDS, DEF, the router's database, abstract LEF, the synthesized
       netlist, final netlists with and without supplies, slow and fast
       timing models, sign-off's SPEF, and the SDC of both modes as written
       and resolved
   * - documents
     - ``doc/``, ``runs/``
     - Chatham-ITC specification, interface, integration notes, design
       review and flow notes, this note, the table of runs and the run
       records

The views are built from run 17's layout and sign-off's extraction of it.
``make views`` built them in run 17's build folder after the run, and
``make check-views`` read all 15 back without a fault. How they
are made and what they leave out is given in Chatham-ITC integration notes,
section Hand-off views.

Figures
-------

Limits are the specification's unless marked as sign-off's. Figures that rest
on the typical-only SRAM views are estimates. Release 1.0's column is run 13
under its own constraints, which added 10% to the SRAM clock to output.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0, run 13
     - release 1.1, run 17
   * - setup slack, ``func``, slow corner, extracted
     - at least 0
     - +42.8 ps
     - +34.0 ps (``rsp_ready`` to the response register)
   * - setup slack, ``func``, typical and fast corners
     - at least 0
     - +168.7 ps, +225.7 ps
     - +165.3 ps, +225.5 ps
   * - hold slack, ``func``, fast corner
     - at least 0
     - +11.5 ps
     - +10.3 ps, with the SRAM hold checks at 1.4
   * - setup and hold slack, ``shift``
     - at least 0
     - +562.9 ps (slow), +11.5 ps (fast)
     - +483.6 ps (slow), +10.3 ps (fast)
   * - port register skew, ``mc_clk``, slow corner
     - 50 ps, sign-off's
     - 45.3 ps
     - 20.8 ps
   * - ``mc_clk`` latest arrival and global skew, slow corner
     - 450 ps, 100 ps
     - 418.5 ps, 86.5 ps
     - 372.2 ps, 60.5 ps
   * - ``fab_clk`` latest arrival and global skew, slow corner
     - 250 ps, 40 ps
     - 184.7 ps, 5.7 ps
     - 172.0 ps, 9.2 ps
   * - slew and capacitance
     - Liberty and SDC limits
     - no pin over
     - no pin over
   * - static drop, ``VDD`` and ``VSS``
     - 3% each
     - 1.69%, 1.75% (estimate)
     - 1.69%, 1.75% (estimate)
   * - power on the workload, typical corner
     - none
     - 160.6 mW, 145.6 mW in the macros (estimate)
     - 160.3 mW, 145.6 mW in the macros (estimate)
   * - die
     - at most 39,059 um2
     - 156.222 x 250.020 um, 39,058.6 um2
     - the same
   * - utilization at the end
     - 56% at the start
     - 63.5%
     - 63.5%
   * - synthesized logic cells, buffers, ties and macros aside
     - about 49,000, ``WALKS`` 12 to 24
     - 49,734 at ``WALKS`` 20
     - 49,266 at ``WALKS`` 20
   * - placed cells, cell area
     - none
     - 61,592, 11,588.3 um2
     - 61,218, 11,572.3 um2
   * - hold delay cells, of which at SRAM inputs
     - none
     - 4,468, 209
     - 4,957, 176
   * - SLVT share of the placed cells
     - at most 25%
     - 1.4%
     - 2.1%
   * - scan
     - full scan, 16 chains
     - 16 chains of 1,053 to 1,278 flops
     - the same, shift simulation passes
   * - routing
     - no violation, signals on M1 to M7
     - 0 violations, 955.8 mm of wire
     - 0 violations, 1,004.2 mm of wire, none above M7
   * - DRC and LVS
     - no violation
     - pass
     - pass
   * - equivalence with the RTL and with the synthesized netlist
     - equal
     - proved, with ``scan_en`` low
     - 670 outputs and 20,218 registers proved equal, with ``scan_en`` low
   * - line and branch coverage
     - 90% each
     - 100%, 98.9%
     - 100%, 98.9%
   * - mutants caught, all and control
     - 85% and 70%, sign-off's
     - 100%, 95%
     - 100% (30 of 30), 95% (19 of 20)
   * - level-0 hits per 1,000 cycles, hit latency
     - at least 1,000, at most 6 cycles
     - 1,000, 4 cycles
     - 1,000, 4 cycles
   * - workload with 15% misses
     - none
     - 779 requests and 670 hits per 1,000 cycles
     - the same
   * - global-route slack against extracted slack, 90th percentile
     - 30 ps, with a set fitted on this block
     - 21.0 ps
     - 25.5 ps with the set fitted on run 10's routes
   * - routed slack against the stage margins
     - no stage floor broken
     - +24.2 ps routed, floors -5.9, -1.2 and +19.9 ps (margins 10, 20, 10)
     - +22.9 ps routed, floors +19.1, -20.9 and +13.3 ps (margins 25, 20, 10)
   * - own checks
     - all pass
     - 8 of 8 pass
     - 8 of 8 pass

The SRAM path classes at the slow corner, both releases timed with the SRAMs
at 1.4 times typical (sign-off's view of release 1.1's constraints, from
``make sram-margin``, estimates):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0, run 13 (ps)
     - release 1.1, run 17 (ps)
   * - tag to data address and enable
     - +32.1
     - +56.4
   * - data to response, any end
     - +19.5
     - +134.7
   * - data to response register
     - +54.8
     - +196.4
   * - tag write, not from tags
     - +29.1
     - +76.8
   * - data write data and enable
     - +236.9
     - +218.0
   * - tag to any tag input (install path)
     - -18.6
     - +59.2
   * - hold into tag macros, fast corner, checks at 1.4
     - +8.0
     - +30.6
   * - hold into data macros, fast corner, checks at 1.4
     - +2.6
     - +24.6

The latest arrivals and global skews come from the clock skew check, the cell
share and hold cells from the own cell census, the last three rows of the
first table from the own checks, and the rest from sign-off's reports of runs
13 and 17.

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

- The SRAM timing rests on typical-only views scaled by the kit's ratio of
  1.4. The constraints leave the SRAM output transition typical, and
  ``make sram-margin``, which scales it as well, reads each SRAM class up to
  4.0 ps below sign-off (run 17, estimate). The hold checks at 1.4 are
  pessimistic at the fast corner.
- A bank driver taps an existing tree net, and tree arrivals come in steps. In
  run 17 tag bank 0 is clocked 28 to 34 ps before the mean register arrival,
  since the nearest taps gave -32 ps and +46 ps on the placement estimate.
- Release 1.1 has 489 more hold delay cells than release 1.0, 400 of them at
  port registers. Synthesis reads the constraints, so the netlist and the
  placement differ from run 13's from the start. The cause was not traced
  further.
- One mutant survives in sign-off's control draw, bit 0 of the pseudo-LRU
  reset value. The run record, Runs 12 and 13, argues that no port can show
  it.
- After ``mc_rst_n`` the block cannot tell an old fill from a new one and
  relies on the MAC engine's channel being reset with it. Row R2-5 of
  Chatham-ITC design review stays open as an integration rule that the block
  cannot check (Chatham-ITC integration notes, section MAC engine).
- Detailed placement reads the platform's wire parasitics whatever the
  configuration names.
- ``make -n`` cannot show which stages a content stamp will redo.
- The protocol models leave out depths above 2 or 3, pinning and resets.

Not run
-------

- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``), so run 17 includes neither. The model figures in
  Chatham-ITC specification, section Order decisions, are not run 17's.
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed. The SRAM figures at
  1.1 and 1.4 times typical come from scaled typical views.
- The design-rule deck ran on 84 of the die's 416 windows. The kit has no LVS
  deck, so no device was extracted, and it has no antenna rules.
- No chip-level timing run has used the views.
