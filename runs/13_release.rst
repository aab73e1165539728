Runs 12 and 13: release sign-off with the fitted wire parasitics
================================================================

Run 13 is ``make signoff`` on a fresh clone of commit be0d5b7 with an empty
build folder: synthesis, the layout to GDS with the layer RC set fitted on
this block, the whole sign-off in both modes with ``--record``, and the own
checks. Its layout equals run 11c's stage by stage. The command took
32.5 minutes, of which the sign-off took about 25.

Run 12, the same command on commit 30d6649, built the same layout and passed
every check but one:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 73 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL chatham_itc (not signed off): 28 passed; failed: design

The testbench run added for the case of requests while the block is disabled
(design review R2-6) made thirteen runs, one more than sign-off takes. Its
checks now run as the second part of ``test=writes``, unchanged, and run 13
was started from that commit.

Sign-off
--------

.. code-block:: text

   PASS  design       14 of 14 items passed, 66 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  routing      6 of 6 items passed, 878 s
   PASS  drc          3 of 3 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  clocks       16 of 16 items passed, 1480 s
   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst items:

.. code-block:: text

   setup/func/SS             0.042806 ns, u_lookup.s1_set[0][1]$_DFF_P_/QN to tag way 1 of bank 0, ce_in
   hold/func/FF              0.01153 ns, fill_node[408] to u_datapath.fill_held_node[408]$_DFF_P_/D
   setup/shift/SS            0.56291 ns
   port_skew/func/SS/mc_clk  0.045274 ns (at most 0.05), u_datapath.rsp_node[379]$_DFFE_PP_/CLK at 0.3635, mean 0.3182
   slew/func/SS              0 pins over; worst hold9807/A 0.2646 ns (at most 0.32)
   drop/VSS                  1.7487 % (at most 3), 12.2 mV at u_lookup.g_tag_bank[0].g_tag_way[0].u_tag_ram.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (platform set)
     - run 13 (fitted set)
   * - setup slack, extracted (ps)
     - +36.2
     - +42.8
   * - hold slack, extracted (ps)
     - +10.3
     - +11.5
   * - shift setup slack (ps)
     - +529.1
     - +562.9
   * - port skew, worst of all clocks, modes and corners (ps)
     - 14.9
     - 45.3
   * - static drop, worst rail
     - 1.75% (12.2 mV)
     - 1.75% (12.2 mV)
   * - placed cells
     - 62,353
     - 61,592
   * - hold delay cells
     - 4,634
     - 4,468
   * - power on the workload (mW)
     - 160.4
     - 160.6
   * - mc_clk global skew, latest arrival (ps, own check)
     - 76.7, 410.0
     - 86.5, 418.5

Port skew rose from 14.9 to 45.3 ps, against sign-off's 50 ps. The worst port
register is the response register bit ``rsp_node[379]``, clocked at 363.5 ps
against the mean of 318.2 ps. We have not traced why the tree reaches it this
late. It is listed in the README as the closest margin of the run. Run 12
gave every figure of this table exactly.

Layer RC and stage margins on this run
--------------------------------------

The flow read the set fitted on run 10's routes (``flow/layer_rc.tcl``), and
both flow results hold on this run:

.. code-block:: text

   check-layer-rc: |global route - extracted| p90 21.0 ps, median 10.3 ps, worst 45.4 ps at u_datapath.rsp_node[335]$_DFFE_PP_/D
   check-layer-rc: global route reads -8.8 ps against extraction on average
   check-stage-margins: mc_clk worst setup slack routed 24.2 ps
   place         4.1     10.0     -5.9     24.2    +20.1  pass
   cts          18.8     20.0     -1.2     24.2     +5.4  pass
   grt          29.9     10.0     19.9     24.2     -5.7  pass

No violation was left after routing, so no ECO stage was needed.

SRAM paths at 1.4 times typical
-------------------------------

The specification plans the SRAMs at 1.4 times their typical view, while
sign-off adds 10%. ``make sram-margin`` times this layout at the slow corner
with every SRAM arc (clock to output, output transition, setup and hold)
scaled, and 5% OCV on the SRAMs like every other cell. The figures are
estimates:

.. code-block:: text

   class                              x1.0     x1.1     x1.4  sign-off  endpoints
   tag to data address, enable      +143.7   +115.3    +30.3    +132.8         48
   data to response, any end        +111.1    +87.4    +16.5    +100.2       3680
   tag write, not from tags          +49.1    +44.1    +29.1     +49.1        280
   data write data, enable          +256.9   +251.9   +236.9    +256.9       1040
   data to response register        +146.3   +123.1    +53.3    +135.4        512
   tag to any tag input              +92.9    +64.4    -20.9     +82.0        232

The report ran on run 12's layout, which equals run 13's. The sign-off column
reads the views unscaled with the constraints' 10%. The install path from a
tag macro's read data, through the compare and the victim choice, to the
tag write data and enable of the same bank misses by 20.9 ps at 1.4 (tag way
0 to the enable of way 1 in bank 0). It is in the README's weaknesses. The
tag to data path that the specification names keeps +30.3 ps, and data to
response +16.5 ps (to a walk-table counter) and +53.3 ps to the response
register.

Hold cells by where they end
----------------------------

``make hold-cells`` follows each hold delay cell through buffers and other
hold cells to the pins that it reaches (run 12's netlist, equal to run 13's):

.. code-block:: text

   end                               cells
   SRAM inputs                         209
     tag address, write data, enable   17, 14, 9
     data address, write data, enable  18, 150, 1
   port registers                      932
   others                             3327
     registers, data input             783
     registers, scan input            2439
   total                              4468

Only 5% of the hold cells end at SRAM inputs, so a tree that clocks the SRAM
pins nearer their registers would save few of them, and we have not tried
one. Most end at the scan inputs of the chains.

Surviving mutant
----------------

Sign-off's mutants check leaves one survivor, number 99 in the control draw:
bit 0 of the pseudo-LRU reset value inverted (``plru[bank][set] <= 3'd0``
becomes ``3'd1`` in the lookup unit). No test shows it, and we hold that
none can, for these reasons:

- Bit 0 is the root of each set's tree. Victim choice reads it only when
  every way of the set is valid, no way matches, and both halves have an
  unpinned way. With an invalid way the first invalid way is chosen, and a
  match rewrites the matching way.
- The reset value is written on ``mc_rst_n`` and at the start of every tag
  sweep (after reset and on ``CTRL.INVALIDATE``), both at once for all 64 sets
  of both banks, and the sweep then writes every way of every set invalid.
  No install runs during the sweep.
- A way becomes valid only through an install's tag write: the sweep writes
  zero, and a trust clear writes back only a matching, and so valid, way with
  its valid bit as read.
- Every install touches its set, and the touch always writes bit 0 (with the
  way's half). The touch lands at the edge after the install's tag write, and
  a later read of that set sees the written way only after that edge, so no
  read sees a new valid way without the install's touch.

Hence all four ways of a set are valid only after at least four installs
into it since the last reset or sweep, each of which wrote bit 0, and every
victim choice that reads bit 0 reads a value written by a touch. The reset
value of bit 0 never reaches a port. The survivor stays listed in the README.

Release check and hand-off views
--------------------------------

``signoff run signoff/chatham_itc.toml --release`` on run 13's layout, from a
checkout of commit 28ff3bd (run 13's files with the recorded figures and an
empty pending list), took 26.5 minutes and passed. The record check compared
run 13's figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chatham_itc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` built the hand-off views from run 13's layout, netlists and
sign-off extraction (given by the ``VIEWS_*`` variables), and
``make check-views`` read all 15 back:

.. code-block:: text

   chatham_itc.gds: top cell chatham_itc, 156.222 x 250.020 um as the DEF die, 281 cells (2 empty: fakeram7_64x28 fakeram_256x64), 45 layers
   chatham_itc.odb: block chatham_itc, 156.222 x 250.02 um, 158878 instances, 63559 nets (63539 routed), 1392 ports
   chatham_itc.lef: BLOCK chatham_itc 156.222 x 250.02 um, 1392 pins (signals on M4 M5 M6), obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   chatham_itc_pg.v: final netlist with supplies and physical cells, 158878 instances (97262 physical), 1392 ports with VDD and VSS
   chatham_itc_slow.spef: slow corner on the final netlist, 63557 nets, 19 drivers without parasitics and 0 with them in part, 0 of these with a load
   chatham_itc_func_resolved.sdc: func mode, fab_clk 2.5 ns, mc_clk 1 ns, loads on the final netlist at the slow and fast corners, 2770 port delays from a reference pin
   check-views: 15 views, 0 faults, PASS

Not checked
-----------

- The SRAM margin and hold cell reports ran on run 12's layout and netlist,
  which equal run 13's byte for byte (DEF and netlist).
- The routed database was read back by the router only, since openroad
  cannot read it.
- The GDS has empty cells for the SRAM macros, whose layout the kit does not
  give, so DRC and LVS take them as their LEF pins.
- Hold with the SRAM views scaled to 1.4 was not reported.
- Static IR drop, macro power and every SRAM path figure rest on typical-only
  SRAM views and are estimates.
