Run 04: first rebuild from the current RTL
==========================================

A fresh synthesis of the current RTL (WALKS 20, with the fill_ready fix) went
through the layout flow of run 03 unchanged and was signed off whole, in both
modes, with ``--record`` (26 minutes on this machine).

Worst slack by stage
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - mc_clk setup (ps)
     - mc_clk hold (ps)
     - fab_clk setup (ps)
   * - placement
     - -4.5
     - -6.2
     - 484.8
   * - clock tree
     - 37.2
     - 7.3
     - 399.0
   * - global route
     - 24.7
     - 3.3
     - 349.5
   * - detailed route
     - 36.5
     - 6.3
     - 348.3
   * - sign-off, extracted
     - 46.5
     - 4.4
     -

Routed slack is 41 ps above placement, 0.7 ps below the clock tree stage and
11.8 ps above global route, so the stage margins of the flow configuration
(10 ps after the tree, 10 ps at global route) held on this run. Global routing
ended with no overflow and detailed routing with no violation.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   fail slew/func/SS: 3 pins over; worst hold11198/Y 0.3931 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 4.6974 % (at most 3), 32.9 mV at
                      u_lookup.g_tag_bank[0].g_tag_way[1].u_tag_ram.u_macro
   SIGNOFF FAIL chatham_itc (not signed off): 27 passed; failed: ir, electrical

Main figures: setup +46.5 ps and hold +4.4 ps in func, shift setup
+517.8 ps, clock skew 54 ps, clock latency 319 ps at SS, clock slew 46.7 ps,
port skew 45 ps, 49,734 logic cells, 62,068 placed cells, utilization 63.5%
at the end, wire 976 mm, power 160.7 mW on the workload (145.6 mW in the
macros, an estimate from their stated power). Coverage is 100% of lines and
98.9% of branches; 100% of the drawn mutants and 95% of the control mutants
were caught.

The final layout holds 49,114 logic cells, 1,510 clock tree cells, 920
scan-enable buffers, 6,222 repair buffers, 4,302 hold delay cells, 6,152 taps
and 91,451 fill cells. SLVT cells are 1.4% of the placed cells.

Diagnosis
---------

- electrical: three weak HB1 delay cells from hold repair drive long nets
  (393 ps of slew against 320 ps). The flow now repairs the design rules once
  more after hold repair and then repairs hold again behind the new buffers
  (run 05).
- ir: unchanged from run 03. The drop sits at the tag macros' supply
  terminals. A macro grid of its own (M5 and M6 straps at 1.08 um over each
  macro) raised the flow's own estimate from 25.8 mV to 70.9 mV, so it was
  not kept. The item stays open.
