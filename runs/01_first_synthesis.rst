Run 01: first synthesis and the walk table depth
================================================

The first full-size synthesis of the RTL at WALKS 16 (commit 7e36f26, slow
corner, RVT, LVT and SLVT libraries, registers kept by name) counted the
cells that set the walk table depth. The count is the one that sign-off uses:
logic cells, with buffers, ties and macros aside.

.. list-table::
   :header-rows: 1

   * - WALKS
     - logic cells
     - registers
     - cell area (um2)
   * - 12
     - 38,242
     -
     -
   * - 16
     - 44,360
     - 17,533
     - 7,840
   * - 19
     - 47,754
     -
     -
   * - 20
     - 49,172
     - 20,218
     - 8,916
   * - 24
     - 53,602
     -
     -

One walk entry costs about 1,200 logic cells. WALKS 20 comes nearest to the
49,000 cells of the specification (172 over), against 1,246 under at 19, so
WALKS was set to 20 in the RTL (commit 3095709). Synthesis overrides no
parameter; the count at 20 comes from the rerun on that commit.

Synthesis timing uses ideal clocks and fan-out wires, before any repair:

.. code-block:: text

   worst_slack_mc_clk_ps -280.4415
   worst_slack_fab_clk_ps 114.5078
   Note: [FLOW-040] 49213 cells, 20218 of them registers, area 20525.7; the
   clock of 1000 ps is missed by 46 ps, at mc_clk, by an estimate of the layout

The worst paths at synthesis are the pseudo-LRU update in the lookup and the
32-bit event counters. We judged them at placement, as the estimate of 46 ps
suggested, and left the RTL alone (run 02). SLVT cells are 1.8% of the
netlist.
