Runs 07 and 08: clean rebuilds and the release candidate
========================================================

Run 07 rebuilt the flow of run 05 from an empty build folder, so that the
grid was the committed one. The extra design-rule repair after hold repair
cleared every slew miss, but hold came out 0.6 ps short at two SRAM address
pins at the fast corner:

.. code-block:: text

   FAIL  slack        fail hold/func/FF: -0.000589 ns (at least 0),
                      u_lookup.s2_set[0][2]$_DFF_P_/QN to
                      u_lookup.g_data_bank[0].g_data_slice[4].u_data_ram.u_macro/addr_in[2];
                      2 of 41486 endpoints miss, by 0.000661 ns in all
   OPEN  ir           fail drop/VDD: 4.6974 % (at most 3), 32.9 mV
   SIGNOFF FAIL chatham_itc (not signed off): 26 passed; failed: slack, electrical; open: ir

The electrical failure of run 07 was only the pending row of the slew miss,
which no longer failed. Sign-off reads hold up to 2 ps below the flow's
routed figure, so run 08 raised the hold repair margin from 5 to 10 ps and
changed nothing else.

.. list-table::
   :header-rows: 1

   * - stage
     - run 07 setup (ps)
     - run 07 hold (ps)
     - run 08 setup (ps)
     - run 08 hold (ps)
   * - placement
     - -4.5
     - -6.2
     - -4.5
     - -6.2
   * - clock tree
     - 37.2
     - 7.3
     - 37.2
     - 7.3
   * - global route
     - 25.1
     - -7.0
     - 24.6
     - -7.6
   * - detailed route
     - 34.2
     - -2.0
     - 39.7
     - 3.3
   * - sign-off, extracted
     - 45.0
     - -0.6
     - 48.8
     - 1.4

Stage figures are the flow's own, with estimated parasitics before detailed
routing.

Run 08 sign-off
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  macros       11 of 11 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  crossings    7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 171 s
   FAIL  electrical   13 of 14 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  slack        36 of 36 items passed, 312 s
   PASS  corners      11 of 11 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 663 s
   PASS  rtl          6 of 6 items passed, 717 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  routing      6 of 6 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 814 s
   OPEN  ir           0 of 2 items passed, 856 s
   PASS  constrained  19 of 19 items passed, 1255 s
   PASS  exceptions   3 of 3 items passed, 1255 s
   PASS  clocks       16 of 16 items passed, 1256 s
   PASS  sdc          23 of 23 items passed, 1256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chatham_itc (not signed off): 27 passed; failed: electrical; open: ir

The electrical failure of run 08 is again only the pending row of the slew
miss, which has been removed since; with today's pending list the same run
reads SIGNOFF OPEN. Main figures: setup +48.8 ps at SS and hold +1.4 ps at FF
in func, shift setup +516.3 ps, clock skew 55 ps, clock latency 319 ps at SS,
clock slew 45.8 ps, port skew 45 ps, 49,734 logic cells, 62,127 placed cells,
63.5% utilization at the end, wire 975 mm, power 160.7 mW on the workload
(145.6 mW in the macros, an estimate), static drop 4.70% on VDD and 4.62% on
VSS. ``runs/signoff.csv`` holds the figures of this run.

Routed setup slack is 44.2 ps above placement, 2.5 ps above the clock tree
stage and 15.1 ps above global route, so the stage margins of 10 ps after the
tree and at global route held.
