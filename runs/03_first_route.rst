Run 03: first route to GDS and the first whole sign-off
=======================================================

The WALKS 20 netlist (49,213 cells, synthesized from commit 3095709) went
through the whole layout flow: clock tree, repair, global and detailed
routing, fill and the GDS merge, in about 3.5 minutes of wall time. It was then
signed off once, whole, in both modes (54 minutes).

Clock tree
----------

The 24 SRAM clock pins are taken off mc_clk before the tree is built, and
each SRAM then gets its own BUFx12 fed from the level above the nearest leaf
buffer, so that it is clocked with the registers. Clock buffers come from the
generated clock buffer list (no SLVT, no x1). The tree is built with a skew
bound of 30 ps and a slew bound of 60 ps, its wires are estimated at M5's
resistance, and trunk nets route at twice the spacing.

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - latency (ps)
     - skew (ps)
   * - mc_clk
     - 1,374 and 24 SRAM buffers
     - 310 to 320
     - 9.9
   * - fab_clk
     - 106
     - 165 to 171
     - 6.0

Worst slack by stage
--------------------

Setup at the slow corner and hold at the fast corner, in ps, from the flow's
own timing at each stage. The sign-off row is the extracted timing of the
whole run.

.. list-table::
   :header-rows: 1

   * - stage
     - mc_clk setup
     - mc_clk hold
     - fab_clk setup
     - fab_clk hold
   * - placement
     - 14.4
     - 3.7
     - 484.7
     - 8.7
   * - clock tree
     - 7.0
     - 7.7
     - 479.1
     - 8.1
   * - global route
     - 20.9
     - 7.4
     - 471.0
     - 11.7
   * - detailed route
     - 28.9
     - 7.6
     - 472.1
     - 10.8
   * - sign-off, extracted
     - 32.7
     - 8.9
     -
     -

Global routing ended with no overflow, detailed routing with no violation.
The final layout holds 48,464 logic cells, 1,504 clock tree cells, 920
scan-enable buffers, 6,818 repair buffers, 4,202 hold delay cells, 6,147 taps
and 91,578 fill cells. SLVT cells are 1.6% of the placed cells. Hold repair
needed the 4,202 delay cells because 5% OCV acts on about 300 ps of clock
latency and the fill port's inputs have a minimum delay of 0 ps.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  structure    fail unread_input: 15 unread inputs not listed
   FAIL  crossings    fail unlisted/func: 736 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VDD: 4.7081 % (at most 3), 33 mV at
                      u_lookup.g_tag_bank[0].g_tag_way[1].u_tag_ram.u_macro
   FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  gatesim      fill_ready high between the write's handshake and the end of its trust clear
   FAIL  rtl          fail registers: 1 of 20218 registers' next states differ from the RTL: u_walks.fill_ready
   SIGNOFF FAIL chatham_itc (not signed off): 23 passed; failed: gatesim, rtl,
   structure, crossings, ir, sdc, record

Diagnosis and fixes
-------------------

- gatesim and rtl: the layout came from a netlist synthesized before the
  fill_ready fix of commit 6d6ede7, so the netlist was older than the RTL.
  The next run starts from a fresh synthesis.
- structure and crossings: the unread AHB qualifiers and the byte offset of
  ``req_addr`` are listed with their reasons, and every crossing is listed
  with its scheme (commit 0dc0f4f). Both checks pass on this netlist with the
  entries.
- sdc: the scan ports got functional budgets in the configuration.
- ir: the drop sits at the macros' supply terminals (tag macros 33 mV, data
  macros up to 19 mV, cells beside them 4 to 10 mV), so the macro connection
  is the bottleneck, not the top straps. A macro grid of its own is tried in
  the next run.
- record: no sign-off figures were on record yet.
