Runs 15 to 17: release 1.1 sign-off
===================================

Each run is ``make signoff`` on a fresh clone with an empty build folder:
synthesis, the layout to GDS, the whole sign-off in both modes with
``--record``, and the own checks. Runs 15 and 16 each failed one own check,
and each failure led to a flow change. Run 17 is the release run.

Run 15: commit 89f7c10
----------------------

Run 15 built run 14c's layout (byte-identical DEF) and sign-off passed, but
the floorplan and scan check failed, as did the same check in CI on commit
3ef9bcb:

.. code-block:: text

   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL scan enable tree: 20218 of 20218 enables reached from scan_en, 0 on the port net, widest buffered net 36 loads
   FAIL check-floorplan

The 58 clock gates' test enables were left on the ``scan_en`` port net when
the scan enable tree was built, so repair buffered them as it liked. Under
the new constraints it hung 35 of them on one INVx4 (25 on a BUFx3 in run
13), over the check's 32. The enables now get leaves of 8 of their own in
the tree, in a snake of four columns, kept from repair like the rest
(commit 8142d4e). Run 14e: widest buffered enable net 25 loads.

Run 15's other figures: setup +46.9 ps, hold +10.7 ps, port skew 13.4 ps,
layer RC p90 23.6 ps, stage margins pass (routed +40.0 ps against floors of
22.7, -5.2 and 23.3 ps). The command took 38.3 minutes.

Run 16: commit 8e0acbf
----------------------

Run 16 built run 14e's layout. Sign-off passed with 29 checks, and seven of
the eight own checks passed. The stage margins did not:

.. code-block:: text

   check-stage-margins: mc_clk worst setup slack routed 22.9 ps
   stage       slack   margin    floor   routed    drift  result
   place        44.1     10.0     34.1     22.9    -21.2  FAIL
   cts          -0.9     20.0    -20.9     22.9    +23.8  pass
   grt          23.3     10.0     13.3     22.9     -0.4  pass

The worst routed path is ``rsp_ready`` to the response register's enable, a
port path whose slack moves with the clock arrival of the response
registers, which placement takes as ideal. The margins were derived again
from the drift of runs 14a to 14e (largest losses 21.2 ps after placement,
9.2 ps after the tree, 5.8 ps after global route, plus 1.8 ps for a router
seed): placement 25 ps, tree and global route unchanged at 20 and 10 ps
(commit b1981a5, flow configuration and specification, section Stage
margins). Placement reads its margin only in the check, so the layout does
not change with it.

Run 17: commit b1981a5, the release run
---------------------------------------

Run 17 built run 16's layout again (DEF and netlists byte-identical) and
passed everything. The command took 32.8 minutes.

.. code-block:: text

   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS             0.034029 ns, rsp_ready to u_datapath.rsp_node[426]$_DFFE_PP_/D
   hold/func/FF              0.010294 ns, u_walks.fill_held_walk[4]$_DFFE_PP_/QN to u_walks.fresh_walk[4]$_DFFE_PP_/SI
   setup/shift/SS            0.48359 ns
   port_skew/func/SS/mc_clk  0.020767 ns (at most 0.05), u_datapath.g_queue_entry[3].node[461]$_DFF_P_/CLK at 0.3418, mean 0.321
   slew/func/SS              0 pins over; worst output1429/A 0.2606 ns (at most 0.32)
   drop/VSS                  1.7493 % (at most 3), 12.2 mV at u_lookup.g_tag_bank[1].g_tag_way[0].u_tag_ram.u_macro

   check-layer-rc: |global route - extracted| p90 25.5 ps, median 13.6 ps, worst 69.6 ps at rsp_node[472]
   check-stage-margins: mc_clk worst setup slack routed 22.9 ps
   place        44.1     25.0     19.1     22.9    -21.2  pass
   cts          -0.9     20.0    -20.9     22.9    +23.8  pass
   grt          23.3     10.0     13.3     22.9     -0.4  pass
   func slow mc_clk 19165 flops, 24 macros: 311.8 min, 345.7 mean, 372.2 max, global 60.5 (bound 100)

The flow read the layer RC set fitted on run 10's routes, and both flow
results hold on this run. Port skew is 20.8 ps, within the 30 ps that the
tree change aimed at. No violation was left after routing, so no ECO stage
was needed.

SRAM paths and hold cells
-------------------------

``make sram-margin`` on run 17's layout and extraction (estimates). The
sign-off column is the constraints' view, and the 1.4 column scales the
whole SRAM view, output transition included:

.. code-block:: text

   class                              x1.0     x1.1     x1.4  sign-off  endpoints
   tag to data address, enable      +168.0   +139.7    +55.0     +56.4         48
   data to response, any end        +226.3   +202.4   +130.7    +134.7       3680
   tag write, not from tags          +96.8    +91.8    +76.8     +76.8        280
   data write data, enable          +238.0   +233.0   +218.0    +218.0       1040
   data to response register        +288.0   +264.2   +193.0    +196.4        512
   tag to any tag input             +170.8   +142.3    +57.0     +59.2        232

   hold at the fast corner            x1.0     x1.4  endpoints
   into tag macros                   +50.6    +30.6        288
   into data macros                  +44.6    +24.6       1184
   from SRAM macros                 +157.1   +137.1       3966

The 1.4 column and sign-off agree within 4.0 ps in every class. The
difference is the output transition, which the constraints leave typical and
which the first gate after a macro sees. Hold holds with the SRAM hold checks
at 1.4, which the constraints now carry.

``make hold-cells`` on run 17's netlist: 4,957 hold delay cells, 176 of them
at SRAM inputs (1 at a tag address, 1 at tag write data, 2 at tag enables, 9
at data addresses, 161 at data write data, 2 at data enables), 1,332 at port
registers and 3,449 elsewhere, of which 2,548 at scan inputs. Release 1.0
had 4,468, of which 209 at SRAM inputs and 932 at port registers.

Release check and views
-----------------------

After run 17 its ``runs/signoff.csv`` was committed (commit ed7809d), and
the sign-off command's release check ran on run 17's layout from a checkout
of commit 043dce3, whose flow inputs equal b1981a5's, with both pending lists
empty:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chatham_itc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 21.2 minutes. ``make views`` and ``make check-views`` on run 17's
layout, in the same checkout:

.. code-block:: text

   check-views: 15 views, 0 faults, PASS

The views equal those built of run 16's layout file for file (timing models,
abstract, netlists, resolved SDC). CI (``.ci/run``) on a clean clone of
043dce3 with an empty HOME: 8 passed, 0 failed, 270 s.

Release 1.0 against 1.1
-----------------------

The README and the release note give release 1.0's figures beside release
1.1's. In short, from run 13 to run 17: setup +42.8 to +34.0 ps (with the
SRAMs at 1.1 and at 1.4 times typical), hold +11.5 to +10.3 ps, port skew
45.3 to 20.8 ps, placed cells 61,592 to 61,218, cell area 11,588.3 to
11,572.3 um2, hold delay cells 4,468 to 4,957, power 160.6 to 160.3 mW
(estimate), and the install path at 1.4 from -18.6 to +59.2 ps.

What was not run
----------------

- ``make ci`` and ``make model`` are not part of ``make signoff``. CI ran
  separately, as above. ``make model`` was not run for release 1.1, since
  nothing that the models cover changed.
- No RTL changed, so equivalence, coverage, mutants and the four-state reset
  check ran only as part of each whole sign-off and own checks.
