Run 30: release 1.4
===================

Release 1.4 puts ``CTRL.FLUSH_ON_FAIL`` into the RTL with the open-walk gap
closed (design review E-1), scans the new registers and the spare flops
(E-6), and lays the block out with the flow of run 27d (record "Runs 27a to
27e"). Run 30 is ``make signoff`` of commit ea6cb1f on a fresh clone with an
empty build folder.

Before the release run
----------------------

The RTL and the testbench were checked on their own branch first:

- ``make bench``: twelve runs, all passing, and release 1.2's checks with
  the bit clear.
- The testbench's changed E-1 check fails on release 1.3.1's patched RTL,
  in the pass with the bit set:

  .. code-block:: text

     test=registers +also=flush FAIL: walks open across a flush: line 000000000b81f2de hit at level 0 on a leaf that a poisoned walk installed trusted

- ``make flush-mutants``: 13 of 13 mutants of the flush logic killed.
- ``signoff run --only lock,design,bench,coverage,mutants`` on the merged
  release branch: all five passed.

A layout of the merged branch, with sign-off's checks run alone on it,
failed the crossings check on the new transfer register:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.transfer_flush (fab_clk) to u_regs.incoming_flush (mc_clk)

The bit crosses as the other bits of the configuration transfer do, loaded
before the request rises and held until the acknowledge falls, so it joined
their ``[[crossing]]`` entry, and the check then passed. Structure, equiv,
lvs and timing at 1.0 GHz passed on the same layout.

The release run
---------------

Run 30 is ``make signoff`` of commit ea6cb1f on a fresh clone with an empty
build folder.

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - ``signoff/chatham_itc.toml`` (1.0 GHz, the locked limits)
     - ``SIGNOFF PASS``, 29 passed
   * - ``signoff/chatham_itc_1100.toml`` (1.1 GHz)
     - 28 passed; the routing check stopped on its 30-minute time-out (ERROR), so the run is not a sign-off. Run alone on the same layout afterwards, ``signoff run signoff/chatham_itc_1100.toml --only routing`` passed 6 of 6

The routing check's rule item runs the router's rule check over tiles, with
a time-out that the tool sets. With an SRAM margin analysis beside the run,
the load reached 36 on 15 cores, and the item stopped. The check reads only
the layout, which both grades share; it passed in the 1.0 GHz run and, run
alone on the same build, at 1.1 GHz (``--only routing``, 6 of 6):

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2960 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)

Figures of run 30 beside release 1.3's run 24 (sign-off's, at 1.0 GHz unless
a grade is named; bank figures from ``make bank-arrivals`` on sign-off's
extraction, estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 30
   * - setup at 1.0 GHz, 1.1 GHz
     - +83.8 ps, +17.4 ps
     - +71.2 ps, +30.2 ps
   * - hold
     - +2.7 ps
     - +9.8 ps
   * - SRAM banks against plan: data 0, data 1, tag 0, tag 1
     - +0.3, +3.8, -7.2, -0.5 ps
     - +2.6, +0.8, +4.0, +1.9 ps
   * - hold into data banks 0 and 1, tag banks 0 and 1
     - +14.5, +2.7, +45.6, +34.5 ps
     - +24.9, +32.5, +17.7, +36.3 ps
   * - logic cells, registers
     - 49,526, 20,218
     - 49,634, 20,224
   * - placed cells, cell area
     - 62,335, 11,668.1 um2
     - 62,329, 11,716.2 um2
   * - spare cells and ties, spare flops
     - 634 and 133, 59
     - 662 and 178, 90 (78 ``mc_clk``, 12 ``fab_clk``)
   * - hold delay cells
     - 4,885
     - 3,870
   * - wire length
     - 955,566 um
     - 997,139 um
   * - power on the workload at 1.0 GHz, 1.1 GHz
     - 160.6 mW, 176.3 mW
     - 160.4 mW, 176.1 mW
   * - IR drop on VSS at 1.0 GHz, 1.1 GHz
     - 1.75%, 1.92%
     - 1.75%, 1.92% on VSS (13.4 mV)
   * - coverage, mutants
     - 100% lines, 98.9% branches; 100%, 95%
     - the same

Every bank lands within 4.0 ps of its plan, and the hold into every bank is
17.7 ps or more, against run 24's 7.2 ps off and 2.7 ps (RF-17). The setup
slack at 1.0 GHz is 12.6 ps lower than run 24's; it is above the 25, 20 and
10 ps stage margins' floors (own check below).

The spare map (``make views``) passes per clock domain as placed and after
release 1.3.1's change, with every register within 18.6 um of a free spare
flop of its own domain (RF-18):

.. code-block:: text

   PASS as placed: mc_clk registers to the nearest free mc_clk spare flop: 18.6 um at most at (121.1, 141.3), 78 such flops (reach 25 um)
   PASS as placed: fab_clk registers to the nearest free fab_clk spare flop: 16.1 um at most at (147.0, 48.7), 12 such flops (reach 25 um)
   PASS after the change of release 1.3.1: mc_clk registers to the nearest free mc_clk spare flop: 18.6 um at most at (121.1, 141.3), 77 such flops (reach 25 um)
   PASS after the change of release 1.3.1: fab_clk registers to the nearest free fab_clk spare flop: 16.1 um at most at (152.3, 9.0), 10 such flops (reach 25 um)

``make views check-views`` on run 30's build read 21 views back with no
fault.

All eight own checks passed on run 30 (``runs/own_checks.txt``): floorplan
and scan target checks with the spare flops on the chains, cells (SLVT 3.7%
of 62,329 cells), clock nets, clock skew (``mc_clk`` 42.3 ps and 386.4 ps
latest, ``fab_clk`` 15.8 ps and 175.6 ps, slow corner), the layer RC fit
(p90 24.1 ps within 30 ps), the stage margins (routed +23.7 ps at 1.1 GHz
against floors of -132.8, 6.8 and 11.3 ps), the scan shift through 16 chains
of 1,067 to 1,288 flops, and the four-state reset check.

Release checks
--------------

After run 30, sign-off's release check ran on run 30's build, one whole
``signoff run --release`` at a time with nothing else on the machine but the
path class reports below. Both configurations passed, each in one whole run
with the release bars and the record check against run 30's figures in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS chatham_itc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS chatham_itc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``chatham_itc.toml``
     - ``chatham_itc_1100.toml``
   * - record check
     - 28 of 28
     - 28 of 28
   * - setup, hold
     - +71.2 ps, +9.8 ps
     - +30.2 ps, +9.8 ps
   * - routing check
     - 6 of 6, done at 1,301 s
     - 6 of 6, done at 1,429 s
   * - power on the workload, IR drop on VSS
     - 160.4 mW, 1.75%
     - 176.1 mW, 1.92% (13.4 mV)
   * - whole run
     - 39 minutes
     - 37 minutes

The 1.1 GHz routing check that stopped in run 30 passed here in a whole run,
so the 1.1 GHz grade of release 1.4 is signed off by one whole run. The
routing check's rule item took most of the run's time in both, and the
configurations now double every tool time-out (``patience = 2``), which
changes no check.

Path classes
------------

``make sram-margin`` and ``make path-classes`` ran on run 30's layout and
sign-off's 1.0 GHz extraction, with the constraints of each grade. Worst
setup slack at SS in sign-off's view, SRAM figures estimates:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 1.1 GHz
   * - tag to data address and enable
     - +161.7 ps
     - +70.7 ps
   * - data to response register
     - +149.2 ps
     - +58.2 ps
   * - tag write, not from tags
     - +149.6 ps
     - +58.6 ps
   * - data write
     - +214.3 ps
     - +123.3 ps
   * - tag to tag (install path)
     - +147.4 ps
     - +56.4 ps
   * - fill inputs to registers
     - +71.2 ps
     - +30.2 ps
   * - ``rsp_ready`` to registers
     - +95.9 ps
     - +40.9 ps
   * - request inputs to registers
     - +96.8 ps
     - +41.9 ps

The fill inputs set the setup slack at both grades, from ``fill_valid`` to
the walk table's held fill address. In run 24 they ended at the fill clock
gate's enable and at the held node. The tag write class, which set run 24's
1.1 GHz slack (+17.4 ps), gained 41.2 ps. Tag bank 0's clock moved from 7.2
ps early to 4.0 ps late against its plan, which gives 11.2 ps of that to a
path that the bank captures; the rest was not traced. Hold into the SRAMs at
the fast corner is +37.7 ps into the tag macros and +44.9 ps into the data
macros with the typical hold checks, and +17.7 ps and +24.9 ps with them at
1.4 times typical.

The data to response class lost 61.0 ps against run 24 at 1.0 GHz (+149.2
against +210.2 ps). Both runs place the response register of bit 504 in the
north, by bank 1, about 200 um from the bank 0 macro that feeds it.
In run 24 the macro output drove a buffer 40.8 ps away; in run 30 it drives
the 57.4 fF wire itself, and the wire takes 267.7 ps (``report_checks`` on
sign-off's extraction of each run). Repair at 1.1 GHz leaves a path with
58 ps of slack alone, so the class still meets at both grades. The response
register is not held to the middle band that the floorplan plans for it.

.. code-block:: text

   run 30:  rd_out[56] (fakeram_256x64)  57.4 fF  320.5  691.9
            _073156_/A3 (AO32x1)                   267.7  959.6
   run 24:  rd_out[56] (fakeram_256x64)  27.8 fF  320.5  673.1
            rebuffer10854/A (BUFx3)                40.8  713.9

What was not run
----------------

- The ECO stage on release 1.4's base. ``scripts/eco_map.py`` must first
  keep a spare flop's clock, chain and scan enable (Chatham-ITC integration
  notes, section Spare cells).
