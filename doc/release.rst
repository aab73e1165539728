Chatham-ITC release 1.0
=======================

Release 1.0 hands Chatham-ITC, the integrity-tree shortcut cache of one DDR5
channel, to chip integration as one flat hardened level, ``chatham_itc``, on
ASAP7 at 1.0 GHz. The release is to be signed off on its own release run, a
clean ``make signoff`` of the release commit, which has not been made yet.
Until it is, this note carries the figures of run 10, the last whole sign-off (a clean
``make signoff`` of commit 4dc504a), and the release run's figures will
replace them.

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
       with their generators, make includes, own checks
   * - sign-off configuration
     - ``signoff/``
     - configuration, locked limits and the pending list
   * - test inputs
     - ``tests/``
     - four-state reset bench, scan shift bench and a planted fault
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

The views are built from the release run's layout and sign-off's extraction
of it. Run 10's views were built by ``make views`` after the run, and
``make check-views`` read every one of them back without a fault. How they are made and what they leave out is given in
Chatham-ITC integration notes, section Hand-off views.

Figures
-------

Limits are the specification's unless marked as sign-off's. Figures that rest
on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 10
   * - setup slack, ``func``, slow corner, extracted
     - at least 0
     - +36.2 ps
   * - setup slack, ``func``, typical and fast corners
     - at least 0
     - +171.2 ps, +227.5 ps
   * - hold slack, ``func``, fast corner
     - at least 0
     - +10.3 ps
   * - setup and hold slack, ``shift``
     - at least 0
     - +529.1 ps (slow), +10.3 ps (fast)
   * - port register skew, ``mc_clk``, slow corner
     - 50 ps, sign-off's
     - 14.9 ps
   * - ``mc_clk`` latest arrival and global skew, slow corner
     - 450 ps, 100 ps
     - 410.0 ps, 76.7 ps
   * - ``fab_clk`` latest arrival and global skew, slow corner
     - 250 ps, 40 ps
     - 174.1 ps, 13.6 ps
   * - slew and capacitance
     - Liberty and SDC limits
     - no pin over
   * - static drop, ``VDD`` and ``VSS``
     - 3% each
     - 1.69%, 1.75% (estimate)
   * - power on the workload, typical corner
     - none
     - 160.4 mW, 145.7 mW in the macros (estimate)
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
     - 62,353, 20,218
   * - SLVT share of the placed cells
     - at most 25%
     - 2.0%
   * - scan
     - full scan, 16 chains
     - 16 chains of 1,053 to 1,278 flops, shift simulation passes
   * - routing
     - no violation, signals on M1 to M7
     - 0 violations, 985.9 mm of wire, none above M7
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
     - 24.7 ps with the platform's set (pending)
   * - routed slack against the stage margins
     - no stage floor broken
     - 24.8 ps routed, floors -12.5, 9.3 and 4.9 ps
   * - own checks
     - all pass
     - 8 of 8 pass

The latest arrivals and global skews come from the clock skew check, the
utilization at the floorplan from the own floorplan check, the cell share from
the own cell census, and the rest from sign-off's report of run 10.

Pending
-------

.. list-table::
   :header-rows: 1

   * - row
     - best figure
     - cause
   * - ``layer_rc``
     - The flow reads the platform's set, which gives 24.7 ps at the 90th
       percentile on run 10. The set fitted on this block gave 16.1 ps on
       run 08's routes and 29.4 ps on a new route of run 08's placement.
     - Repair at global route with the fitted set left the tag write paths
       of bank 1 22 to 65 ps short once routed (runs 09c, 09e and 09f). The fit
       weighs every net by its relative error, so the many short nets set it
       and the long nets that decide closure are underestimated (M2 and M3
       at 21 and 27 ohm/um against the platform's 46 and 36). No set fitted
       on this block holds on a final run yet.

Row R2-5 of Chatham-ITC design review stays open as an integration rule that
the block cannot check (Chatham-ITC integration notes, section MAC engine).

Not run
-------

- The release run itself. Every figure above is run 10's.
- The outline goal (die area at most 39,059 um2) was added to the locked
  limits after run 10, so run 10's sign-off did not check it.
- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``), so run 10 includes neither. The model figures in
  Chatham-ITC specification, section Order decisions, are not run 10's.
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed.
- The design-rule deck ran on 84 of the die's 416 windows. The kit has no LVS
  deck, so no device was extracted, and it has no antenna rules.
- No chip-level timing run has used the views.
