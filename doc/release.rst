Chatham-ITC release 1.0
=======================

Release 1.0 hands Chatham-ITC, the integrity-tree shortcut cache of one DDR5
channel, to chip integration as one flat hardened level, ``chatham_itc``, on
ASAP7 at 1.0 GHz. The release is the release commit named in the README. It
was built and signed off by run 13, a clean ``make signoff`` of commit
be0d5b7 on a fresh clone with an empty build folder, which gave
``SIGNOFF PASS`` with every own check passing (run record, Runs 12 and 13).
The commits after be0d5b7 add the scripts of the hand-off views and renew
documents, run records and the pending list. None of them changes the RTL,
the constraints or the flow that builds the layout.

The sign-off command's release check (``signoff run --release``) passed on
run 13's layout, with the recorded figures and an empty pending list (30
checks passed, run record, Runs 12 and 13).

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

The views are built from run 13's layout and sign-off's extraction of it.
``make views`` built them from run 13's build folder after the run, with the
view scripts of commit 8d1a952, which the release carries, and
``make check-views`` read all 15 back without a fault. How they are made and
what they leave out is given in Chatham-ITC integration notes, section
Hand-off views.

Figures
-------

Limits are the specification's unless marked as sign-off's. Figures that rest
on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 13
   * - setup slack, ``func``, slow corner, extracted
     - at least 0
     - +42.8 ps
   * - setup slack, ``func``, typical and fast corners
     - at least 0
     - +168.7 ps, +225.7 ps
   * - hold slack, ``func``, fast corner
     - at least 0
     - +11.5 ps
   * - setup and hold slack, ``shift``
     - at least 0
     - +562.9 ps (slow), +11.5 ps (fast)
   * - port register skew, ``mc_clk``, slow corner
     - 50 ps, sign-off's
     - 45.3 ps
   * - ``mc_clk`` latest arrival and global skew, slow corner
     - 450 ps, 100 ps
     - 418.5 ps, 86.5 ps
   * - ``fab_clk`` latest arrival and global skew, slow corner
     - 250 ps, 40 ps
     - 184.7 ps, 5.7 ps
   * - slew and capacitance
     - Liberty and SDC limits
     - no pin over
   * - static drop, ``VDD`` and ``VSS``
     - 3% each
     - 1.69%, 1.75% (estimate)
   * - power on the workload, typical corner
     - none
     - 160.6 mW, 145.6 mW in the macros (estimate)
   * - die
     - at most 39,059 um2
     - 156.222 x 250.020 um, 39,058.6 um2
   * - utilization
     - 56% at the start
     - 56.1% at the floorplan, 63.5% at the end
   * - synthesized logic cells, buffers, ties and macros aside
     - about 49,000, ``WALKS`` 12 to 24
     - 49,734 at ``WALKS`` 20
   * - placed cells, registers
     - none
     - 61,592, 20,218
   * - SLVT share of the placed cells
     - at most 25%
     - 1.4%
   * - scan
     - full scan, 16 chains
     - 16 chains of 1,053 to 1,278 flops, shift simulation passes
   * - routing
     - no violation, signals on M1 to M7
     - 0 violations, 955.8 mm of wire, none above M7
   * - DRC and LVS
     - no violation
     - pass
   * - equivalence with the RTL and with the synthesized netlist
     - equal
     - 670 outputs and 20,218 registers proved equal, with ``scan_en`` low
   * - line and branch coverage
     - 90% each
     - 100%, 98.9%
   * - mutants caught, all and control
     - 85% and 70%, sign-off's
     - 100% (30 of 30), 95% (19 of 20)
   * - level-0 hits per 1,000 cycles, hit latency
     - at least 1,000, at most 6 cycles
     - 1,000, 4 cycles
   * - workload with 15% misses
     - none
     - 779 requests and 670 hits per 1,000 cycles
   * - global-route slack against extracted slack, 90th percentile
     - 30 ps, with a set fitted on this block
     - 21.0 ps with the set fitted on run 10's routes
   * - routed slack against the stage margins
     - no stage floor broken
     - +24.2 ps routed, floors -5.9, -1.2 and +19.9 ps
   * - own checks
     - all pass
     - 8 of 8 pass

The latest arrivals and global skews come from the clock skew check, the
utilization at the floorplan from the own floorplan check, the cell share from
the own cell census, the last three rows from the own checks, and the rest
from sign-off's report of run 13.

Pending
-------

The sign-off pending list holds no row. The layer RC row, the last one, was
removed once run 13 passed with the set fitted on this block.

Known weaknesses
----------------

- Port register skew of ``mc_clk`` at the slow corner is 45.3 ps against
  sign-off's 50 ps, the closest timing margin of run 13 (14.9 ps in run
  10). We have not traced it to single registers.
- With every SRAM arc at 1.4 times its typical view, as the specification
  plans the SRAMs, the install path from a tag macro's read data to the chip
  enable of another way of the same bank misses setup by 20.9 ps at the slow
  corner (``make sram-margin`` on run 13's layout, estimate). Sign-off, which
  adds 10% to the SRAM clock to output, passes it at +82.0 ps. At 1.4 the tag
  to data path keeps +30.3 ps and data to response +16.5 ps (estimates).
- The SRAM clock pins are clocked up to about 70 ps after the registers round
  them. Only 209 of the 4,468 hold delay cells of run 13 end at SRAM inputs
  (``make hold-cells``).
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
  (``make model``), so run 13 includes neither. The model figures in
  Chatham-ITC specification, section Order decisions, are not run 13's.
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed. The SRAM margins at
  1.1 and 1.4 times typical come from scaled typical views.
- The design-rule deck ran on 84 of the die's 416 windows. The kit has no LVS
  deck, so no device was extracted, and it has no antenna rules.
- No chip-level timing run has used the views.
