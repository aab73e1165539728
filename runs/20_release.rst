Runs 20 and 21: release 1.2 sign-off
====================================

Each run is ``make signoff`` on a fresh clone with an empty build folder:
synthesis and the layout against the 1.1 GHz constraints, the whole sign-off
of ``signoff/chatham_itc.toml`` (1.0 GHz) and of
``signoff/chatham_itc_1100.toml`` (1.1 GHz) on the same layout, each with
``--record``, and the own checks. Run 20 failed at 1.1 GHz and showed the
SRAM banks off their plan once extracted. Run 21 is the release run.

Run 20: commit 5bacceb
----------------------

Run 20 built run 19e's layout again (routed +35.7 ps on the flow's
extraction, as in 19e). The 1.0 GHz configuration passed with 29 checks,
setup +79.8 ps and hold +10.3 ps, and all eight own checks passed. The
1.1 GHz configuration failed two checks:

.. code-block:: text

   error run: the workload's power is not known (period/mc_clk: the workload test=workload runs mc_clk
   at 1 ns, and the mode func signs it off at 0.909 ns; pass the bench that period in power.workload)
   FAIL  power        3 of 4 items passed, 756 s
   SIGNOFF FAIL chatham_itc_1100 (not signed off): 27 passed; failed: power, ir

Power must come from a workload at the signed-off period, and the IR drop
check reads that power. Its setup slack was +38.8 ps. The 1.1 GHz
configuration now runs the workload with ``+period_ns=0.909`` (commit
5792845). ``signoff run signoff/chatham_itc_1100.toml --only power`` then
passed on run 19e's layout.

The banks' extracted arrivals against the register mean were +0.1 and
-1.4 ps for the tag banks (plan 0) and -0.9 and +11.0 ps for the data banks
(plan +20), where the tree stage had read all four within 1.0 ps. Run 19f
trims the banks again after global route (run record, Runs 18 and 19a to
19f).

Run 21: commit d7ba65d, the release run
---------------------------------------

Run 21 built run 19f's layout again (routed +29.0 ps on the flow's
extraction, as in 19f). Both configurations gave ``SIGNOFF PASS`` and every
own check passed. The command took 56.7 minutes.

.. code-block:: text

   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chatham_itc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   check-stage-margins: mc_clk worst setup slack routed 29.0 ps
   stage       slack   margin    floor   routed    drift  result
   place         1.5     25.0    -23.5     29.0    +27.5  pass
   cts          32.6     20.0     12.6     29.0     -3.6  pass
   grt          13.7     10.0      3.7     29.0    +15.3  pass
   check-layer-rc: |global route - extracted| p90 19.7 ps, median 10.8 ps, worst 41.7 ps at u_datapath.fill_held_node[49]$_DFF_P_/D
   check-layer-rc: PASS: p90 19.7 ps is within 30 ps

The stage margins and the layer RC check read the flow's grade, 1.1 GHz.
Sign-off's figures at each grade (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup slack at SS, worst path
     - +76.6 ps
     - +35.6 ps, ``fill_node[89]`` to its fill register
   * - setup slack at TT, FF
     - +179.5 ps, +226.7 ps
     - +138.5 ps, +185.7 ps
   * - hold slack at FF
     - +10.5 ps
     - +10.5 ps
   * - shift setup at SS
     - +541.5 ps
     - +541.5 ps
   * - port skew
     - 12.1 ps
     - 12.1 ps
   * - power on the workload, of which macros (estimate)
     - 160.8 mW, 145.7 mW
     - 176.5 mW, 159.9 mW
   * - static IR drop, worse rail (estimate)
     - 1.75% (12.2 mV)
     - 1.92% (13.4 mV), at 4.4 and 1.65 mW per macro

Own checks: the ``mc_clk`` tree's global skew is 27.2 ps and its latest
arrival 359.1 ps at SS (33.6 ps and 226.4 ps at FF), ``fab_clk`` 6.9 ps and
175.4 ps. The census counts 62,220 placed cells, 5,101 hold delay cells and
an SLVT share of 8.4%. The floorplan and scan check, the clock nets, the
scan shift through all 16 chains and the four-state reset check pass.

Path classes
------------

``make path-classes`` and ``make sram-margin`` on run 21's sign-off
extraction, at each grade (SRAM figures are estimates; the ports are the
worst path from or to each interface's ports):

.. code-block:: text

   class                            1.0 GHz   1.1 GHz
   tag to data address, enable       +134.6     +43.6
   data to response, any end         +209.7    +118.7
   data to response register         +238.9    +147.9
   tag write, not from tags          +150.0     +59.0
   data write                        +290.0    +199.0
   tag to any tag input              +157.6     +66.6
   request inputs                    +113.2     +58.2
   rsp_ready                         +110.9     +55.9
   req_ready out                     +263.3    +213.3
   response outputs                  +149.3     +99.3
   miss outputs                      +166.1    +125.1
   miss_ready                        +137.1     +96.1
   fill inputs                        +76.6     +35.6
   fill_ready out                    +220.2    +179.2

The SRAM classes with the views scaled to 1.4 in place of the constraints'
derates read at most 2.2 ps less. At the fast corner with the SRAM hold
checks at 1.4, hold into the tag macros is +22.3 ps and into the data macros
+20.7 ps (+30.6 and +24.6 ps in run 17). The worst class at 1.1 GHz is the
fill input, whose registers carry hold delay cells (below).

SRAM bank arrivals
------------------

Late arrivals at the macros' clock pins against the mean register arrival,
at SS (ps):

.. list-table::
   :header-rows: 1

   * - bank
     - plan
     - tree stage, placement estimate
     - global route stage, after the trim
     - sign-off's extraction
   * - tag bank 0
     - 0
     - -0.1
     - +1.3
     - -0.5
   * - tag bank 1
     - 0
     - -1.0
     - +2.0
     - +0.9
   * - data bank 0
     - +20
     - +19.5
     - +20.3
     - +9.7
   * - data bank 1
     - +20
     - +19.6
     - +19.0
     - +10.7

The extraction's register mean is 342.3 ps. The tag banks land within
0.9 ps of their plan. The data banks land 10.3 and 9.3 ps early: the
global-route estimate reads their long bank nets (data bank 0's driver is
66 to 166 um from its SRAM buffers) slower than the extraction. We did not
trim on the extraction, which would need an engineering change on the
routed database. Tag to data reads +43.6 ps at 1.1 GHz, against +61.6 ps in
run 19a with every bank at the mean. The two layouts differ from placement
on, so this is not a measure of the plan, and the plan did not make tag to
data the better of the two SRAM classes that it trades.

Hold cells
----------

``make hold-trace`` on run 21's fast extraction, beside run 17's (run record,
Hold cells of runs 13 and 17):

.. code-block:: text

   path                               run 17   run 21
   input port to register               1358     1425
     fill                               1241     1342
     AHB                                  74       54
   SRAM inputs                           253      578
     data write data                     230      461
   register to register, data input      689      450
   register to register, scan input     2657     2647
   total                                4957     5101

- The port ends' need is still the zero minimum delay counted from the
  reference register's early arrival with no common-path credit: 24.9 ps of
  spread on average, and 307 ps (3%) of the 9,291 ps of need is clock
  lateness (run 17: 226 of 8,492 ps).
- With the data banks clocked about 10 ps after the registers, 231 more
  cells sit on the data write inputs.
- The SLVT share rose from 2.1% to 8.4% while the register-to-register
  cells fell by 249. Synthesis, placement and repair all changed with the
  grade, so run 21 cannot split the hold cost of the SLVT cells from the
  rest. The net cost of release 1.2 is 144 hold cells (2.9%), 13.0 um2.

Release checks
--------------

``signoff run signoff/chatham_itc.toml --release`` and the same for
``signoff/chatham_itc_1100.toml``, on a checkout of commit 0fabc1d (flow
inputs equal to d7ba65d's, with run 21's ``runs/signoff.csv``) and run 21's
build folder:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chatham_itc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chatham_itc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each took about 25 minutes, one after the other.

Earlier releases rebuilt
------------------------

``make synth final`` on fresh checkouts of the release commits of 1.1
(e8701e6) and 1.0 (7e042d7), each with an empty build folder, rebuilt their
layouts: the final DEF and netlist equal those of runs 17 and 13 byte for
byte. The GDS files differ only in the date stamps of their library and cell
headers (BGNLIB and BGNSTR records). Sign-off was not run again on them.

Not run
-------

- ``make ci`` and ``make model`` are not part of ``make signoff``. CI ran on
  commits 9fcc861 (8 passed, 0 failed) and on the release commit.
- The views were built from run 21's layout in another build folder after
  the run (Chatham-ITC integration notes, section Hand-off views).
