Run 02: trial placement on the designed floorplan
=================================================

The WALKS 16 netlist of run 01 (44,401 cells) was placed on the first
floorplan: a 152.1 x 243.3 um die at 56.0% starting utilization, bank 1 north
and bank 0 south in face-to-face pairs, tags on each bank's inner edge, the
request front end, lookup and response register in the middle band, and the
walk table in the east third. The run took 41 s to detailed placement with
four threads.

Placed slack at the slow corner, with scan flops, clock gates, 5% OCV and the
uncertainties, ideal clocks:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - worst path
   * - mc_clk
     - -7.5
     - ``rsp_ready`` (400 ps input budget) to the 512 load enables of the
       response register
   * - fab_clk
     - +514.9
     - ``ahb_haddr`` to ``ahb_hrdata``
   * - bounded crossings
     - -298.2
     - ``fab_rst_n`` to the mc_clk synchronizer of the fabric reset

Other paths, as asked by the design review (SRAM-path figures are estimates
that rest on the typical-only SRAM views with the 10% derate):

- Tag to data address (DR-12): +201.6 ps; about +135 ps if the kit's 1.4
  ratio of SS to TT is applied to the macro instead.
- Data to response register: +139.8 ps.
- Worst port paths (DR-05): response outputs +171.9 ps, miss and fill outputs
  +166.3 ps, miss and fill inputs +128.8 ps.
- Global route at placement used 30.5% of resources. 52 gcell edges were one
  track over their adjusted capacity, all with free tracks left.

Diagnosis and fix
-----------------

The crossing miss came from the constraints and the RTL together. The fabric
reset is synchronous to ``fab_clk`` and carries the whole 1,250 ps AHB input
budget, and the pin went straight into the mc_clk synchronizer, so the
1,000 ps crossing bound could never hold. A ``fab_clk`` register now samples
the pin, and the synchronizer takes that register (commit 3095709). The
crossing then starts at a register and is met in every later run.

The response path missed by 7.5 ps against an estimate; we left the RTL as it
is and judged it again after the clock tree, where it was met (run 03).
