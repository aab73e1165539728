Chatham-ITC release 1.2
=======================

Release 1.2 hands Chatham-ITC, the integrity-tree shortcut cache of one DDR5
channel, to chip integration as one flat hardened level, ``chatham_itc``, on
ASAP7, with one layout signed off at two speed grades: the 1.0 GHz product
under the specification's limits and a 1.1 GHz grade (``mc_clk`` at 909 ps)
under limits of its own (Chatham-ITC specification, section Speed grades).
The release is the release commit named in the README. It was built and
signed off by run 21, a clean ``make signoff`` of commit d7ba65d on a fresh
clone with an empty build folder, which gave ``SIGNOFF PASS`` for both
configurations with every own check passing (run record, Runs 20 and 21).
The commits after d7ba65d add documents, run records, the recorded sign-off
figures and report scripts. None of them changes the RTL, the constraints,
the sign-off configurations or the flow that builds the layout.

Release 1.1's layout missed 909 ps at 101 endpoints, worst -37.8 ps, in
every class that it had left less than the 91 ps between the two periods:
the event counters, tag to data, tag to tag, the tag writes and the response
register (run record, Runs 18 and 19a to 19f). The RTL is unchanged. The
changes are in the flow:

- Synthesis and every repair step read the 1.1 GHz constraints. This alone
  closed the layout at 909 ps with +28.9 ps (run 19a). Repair spent SLVT on
  the paths that it closed, and the share rose from 2.1% to 8.4%.
- Hold repair keeps the stage's setup margin. Without it the delay cells had
  taken the tree stage from +40.8 ps after setup repair to -0.9 ps in run 17,
  which is why the tree stage had ended far below its 20 ps target.
- Each SRAM bank is clocked at a planned arrival against the mean register
  arrival, the tag banks at the mean and the data banks 20 ps later, which
  moves slack from data to response onto tag to data. The tap brings a bank
  within reach, and the sizes of its driver and leaf buffers trim it, on the
  placement estimate and again on the global routes.
- Sign-off runs each grade's configuration on the same routed database, and
  ``make signoff`` runs both. The 1.1 GHz grade's workload for power runs at
  909 ps.

The sign-off command's release check (``signoff run --release``) passed for
both configurations on run 21's layout with an empty pending list (run
record, Runs 20 and 21). Releases 1.1 and 1.0 stay buildable from their own
commits, titled "Release 1.1 of Chatham-ITC" and "Release 1.0 of
Chatham-ITC".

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
     - SDC of the ``func`` and ``shift`` modes, and ``func_1100`` for the
       1.1 GHz grade
   * - flow
     - ``flow/``, ``mk/``, ``scripts/``, ``tools/``
     - flow settings and hook scripts, generated cell lists and layer RC set
       with their generators, make includes, own checks, the SRAM margin,
       path class, hold cell and hold trace reports, and the pictures
   * - sign-off configuration
     - ``signoff/``
     - one configuration for each grade, the settings that they share, the
       locked limits, the 1.1 GHz grade's limits and the pending list
   * - test inputs
     - ``tests/``
     - four-state reset bench, scan shift bench, a planted fault and the bad
       inputs of the SRAM margin, path class, hold cell and hold trace
       reports
   * - views
     - ``build/views``, from ``make views``
     - GDS, DEF, the router's database, abstract LEF, the synthesized
       netlist, final netlists with and without supplies, slow and fast
       timing models at each grade, sign-off's SPEF, and the SDC of the
       ``func``, ``func_1100`` and ``shift`` modes as written and resolved
   * - documents
     - ``doc/``, ``runs/``
     - Chatham-ITC specification, interface, integration notes, design
       review and flow notes, this note, the table of runs and the run
       records

The views are built from run 21's layout and sign-off's extraction of it.
``make views`` built them in another build folder after the run, and
``make check-views`` read all 19 back without a fault. How they are
made and what they leave out is given in Chatham-ITC integration notes,
section Hand-off views.

Figures
-------

Limits are the specification's unless marked as sign-off's, and the 1.1 GHz
grade's limits differ only as the specification's section Speed grades
gives. Figures that rest on the typical-only SRAM views are estimates.
Release 1.1's column is run 17 at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1, run 17, 1.0 GHz
     - release 1.2, run 21, 1.0 GHz
     - release 1.2, run 21, 1.1 GHz
   * - setup slack, ``func``, slow corner, extracted
     - at least 0
     - +34.0 ps
     - +76.6 ps
     - +35.6 ps (``fill_node`` to its fill register)
   * - setup slack, ``func``, typical and fast corners
     - at least 0
     - +165.3 ps, +225.5 ps
     - +179.5 ps, +226.7 ps
     - +138.5 ps, +185.7 ps
   * - hold slack, ``func``, fast corner
     - at least 0
     - +10.3 ps
     - +10.5 ps
     - +10.5 ps
   * - setup and hold slack, ``shift``
     - at least 0
     - +483.6 ps, +10.3 ps
     - +541.5 ps, +10.5 ps
     - the same mode
   * - port register skew, ``mc_clk``, worst corner
     - 5% of the period, sign-off's: 50 ps, 45.5 ps
     - 20.8 ps
     - 12.1 ps (FF)
     - 12.1 ps (FF)
   * - ``mc_clk`` latest arrival and global skew, slow corner
     - 450 ps, 100 ps
     - 372.2 ps, 60.5 ps
     - 359.1 ps, 27.2 ps
     - the same tree
   * - ``fab_clk`` latest arrival and global skew, slow corner
     - 250 ps, 40 ps
     - 172.0 ps, 9.2 ps
     - 175.4 ps, 6.9 ps
     - the same tree
   * - slew and capacitance
     - Liberty and SDC limits
     - no pin over
     - no pin over
     - no pin over
   * - static drop, worse rail
     - 3%
     - 1.75% (estimate)
     - 1.75%, 12.2 mV (estimate)
     - 1.92%, 13.4 mV, at 4.4 and 1.65 mW per macro (estimate)
   * - power on the workload, typical corner
     - none
     - 160.3 mW, 145.6 mW in the macros (estimate)
     - 160.8 mW, 145.7 mW in the macros (estimate)
     - 176.5 mW, 159.9 mW in the macros (estimate)
   * - die
     - at most 39,059 um2
     - 156.222 x 250.020 um, 39,058.6 um2
     - the same
     - the same
   * - utilization at the end
     - 56% at the start
     - 63.5%
     - 63.7%
     - the same layout
   * - synthesized logic cells, buffers, ties and macros aside
     - about 49,000, ``WALKS`` 12 to 24
     - 49,266 at ``WALKS`` 20
     - 49,526 at ``WALKS`` 20, synthesized against 909 ps
     - the same netlist
   * - placed cells, cell area
     - none
     - 61,218, 11,572.3 um2
     - 62,220, 11,651.5 um2
     - the same layout
   * - hold delay cells, at SRAM inputs, at port registers
     - none
     - 4,957, 176, 1,332
     - 5,101, 464, 1,342
     - the same layout
   * - SLVT share of the placed cells
     - at most 25%
     - 2.1%
     - 8.4%
     - the same layout
   * - scan
     - full scan, 16 chains
     - 16 chains of 1,053 to 1,278 flops, shift simulation passes
     - the same
     - the same
   * - routing
     - no violation, signals on M1 to M7
     - 0 violations, 1,004.2 mm of wire
     - 0 violations, 956.6 mm of wire, none above M7
     - the same layout
   * - DRC and LVS
     - no violation
     - pass
     - pass
     - pass
   * - equivalence with the RTL and with the synthesized netlist
     - equal
     - proved, with ``scan_en`` low
     - proved, with ``scan_en`` low
     - proved again in the grade's run
   * - line and branch coverage
     - 90% each
     - 100%, 98.9%
     - 100%, 98.9%
     - the same
   * - mutants caught, all and control
     - 85% and 70%, sign-off's
     - 100%, 95%
     - 100% (30 of 30), 95% (19 of 20)
     - the same
   * - level-0 hits per 1,000 cycles, hit latency
     - at least 1,000, at most 6 cycles
     - 1,000, 4 cycles
     - 1,000, 4 cycles
     - the same in cycles
   * - global-route slack against extracted slack, 90th percentile
     - 30 ps, with a set fitted on this block
     - 25.5 ps
     - the flow's grade
     - 19.7 ps with the set fitted on run 10's routes
   * - routed slack against the stage margins
     - no stage floor broken
     - +22.9 ps, floors +19.1, -20.9 and +13.3 ps
     - the flow's grade
     - +29.0 ps, floors -23.5, +12.6 and +3.7 ps (margins 25, 20, 10)
   * - own checks
     - all pass
     - 8 of 8 pass
     - 8 of 8 pass, clock skew at both grades
     - the same run

The SRAM and port path classes at the slow corner, worst setup slack in
sign-off's view (``make sram-margin`` and ``make path-classes`` on each run's
sign-off extraction, SRAM figures estimates):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1, run 17, 1.0 GHz (ps)
     - release 1.2, run 21, 1.0 GHz (ps)
     - release 1.2, run 21, 1.1 GHz (ps)
   * - tag to data address and enable
     - +56.4
     - +134.6
     - +43.6
   * - data to response, any end
     - +134.7
     - +209.7
     - +118.7
   * - data to response register
     - +196.4
     - +238.9
     - +147.9
   * - tag write, not from tags
     - +76.8
     - +150.0
     - +59.0
   * - data write data and enable
     - +218.0
     - +290.0
     - +199.0
   * - tag to any tag input (install path)
     - +59.2
     - +157.6
     - +66.6
   * - request inputs, ``rsp_ready``
     - +64.3, +34.0
     - +113.2, +110.9
     - +58.2, +55.9
   * - response outputs, ``req_ready``
     - +92.8, +209.6
     - +149.3, +263.3
     - +99.3, +213.3
   * - miss outputs, ``miss_ready``
     - +105.1, +70.3
     - +166.1, +137.1
     - +125.1, +96.1
   * - fill inputs, ``fill_ready``
     - +47.5, +153.7
     - +76.6, +220.2
     - +35.6, +179.2
   * - hold into tag and data macros, fast corner, checks at 1.4
     - +30.6, +24.6
     - +22.3, +20.7
     - the same

The latest arrivals and global skews come from the clock skew check, the cell
share and hold cells from the own cell census and ``make hold-cells``, the
last three rows of the first table from the own checks, and the rest from
sign-off's reports of runs 17 and 21.

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

- The SRAM timing rests on typical-only views scaled by the kit's ratio of
  1.4. The constraints leave the SRAM output transition typical, and
  ``make sram-margin``, which scales it as well, reads each SRAM class up to
  2.2 ps below sign-off (run 21, estimate). The hold checks at 1.4 are
  pessimistic at the fast corner.
- The flow reaches each SRAM bank's planned arrival within 2 ps on its
  global-route estimate, but on sign-off's extraction of run 21 the data
  banks land 10.3 and 9.3 ps before their plan of +20 ps. The estimate reads
  their long bank nets slower than the extraction, and no trim is made on
  the extraction.
- The hold cells at input ports come from the zero minimum input delay
  counted from the reference register's early clock arrival, without
  common-path credit. Clocking the fill registers earlier could save about
  130 to 190 cells on run 17's estimate. It was not tried.
- The hold cost of the SLVT share (8.4% against 2.1%) cannot be split from
  the other changes of the grade.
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
  (``make model``), so run 21 includes neither. The model figures in
  Chatham-ITC specification, section Order decisions, are not run 21's.
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed. The SRAM figures at
  1.1 and 1.4 times typical come from scaled typical views.
- The design-rule deck ran on 84 of the die's 416 windows. The kit has no
  LVS deck, so no device was extracted, and it has no antenna rules.
- No chip-level timing run has used the views.
