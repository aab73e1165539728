Run 10: clean sign-off
======================

Run 10 is ``make signoff`` on a fresh clone of commit 4dc504a with an empty
build folder: synthesis, the layout to GDS, the whole sign-off in both modes
with ``--record``, and the own checks. Its layout equals run 09b's, stage by
stage, since the flow repeats at fixed thread counts. The command took 35
minutes, of which the sign-off took about 25.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 382 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  power        4 of 4 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1163 s
   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst items:

.. code-block:: text

   setup/func/SS       0.036223 ns, rsp_ready to u_datapath.rsp_node[39]$_DFFE_PP_/D
   hold/func/FF        0.010255 ns
   port_skew/func/SS/mc_clk  0.014924 ns (at most 0.05)
   drop/VDD            1.6924 % (at most 3), 11.8 mV at u_lookup.g_tag_bank[0].g_tag_way[1].u_tag_ram.u_macro
   drop/VSS            1.7483 % (at most 3), 12.2 mV at u_lookup.g_tag_bank[1].g_tag_way[0].u_tag_ram.u_macro

Own checks, as ``runs/own_checks.txt`` gives them, all passed:

.. code-block:: text

   mc_clk  slow  min 333.2  mean 344.2  max 410.0 (450)  global 76.7 (100)
   fab_clk slow  min 160.5  mean 164.2  max 174.1 (250)  global 13.6 (40)
   check-layer-rc: |global route - extracted| p90 24.7 ps, median 12.9 ps, worst 57.0 ps at rsp_node[482]
   check-stage-margins: routed 24.8 ps; floors place -12.5, cts 9.3, grt 4.9
   SLVT share of 62353 cells: 2.0 %
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 10
   * - setup slack, extracted (ps)
     - +48.8
     - +36.2
   * - hold slack, extracted (ps)
     - +1.4
     - +10.3
   * - static drop VDD, VSS
     - 4.70%, 4.62%
     - 1.69%, 1.75%
   * - mc_clk global skew, latest arrival (ps)
     - 105.8, 439.2
     - 76.7, 410.0
   * - placed cells
     - 62,127
     - 62,353
   * - power (mW)
     - 160.7
     - 160.4

The setup slack fell by 12.6 ps against run 08, on a layout with denser M5
and M7 straps and a new spread of the SRAM clock buffers. Hold rose to
+10.3 ps. We have not traced either change to single paths. The layer RC check passes with the platform's set, which the flow still
reads, so the item stays open until a set fitted on this block holds on a
final run (run 09). The hand-off views were built from this layout by
``make views`` afterwards. Macro power, IR drop and the SRAM paths rest on
typical-only SRAM views and are estimates.
