Runs 18 and 19a to 19f: the 1.1 GHz speed grade
================================================

Release 1.2 adds a 1.1 GHz grade of the same layout: ``mc_clk`` at 909 ps,
the ``mc_clk`` port budgets at the same shares of the period (364, 409 and
500 ps), everything else as at 1.0 GHz (specification, section Speed
grades). Run 18 times release 1.1's layout at 909 ps. Runs 19a to 19f close
the layout against the 1.1 GHz constraints, each from synthesis to GDS.
Figures come from ``make path-classes`` and ``make sram-margin`` on
sign-off's extraction where the run had one, and otherwise on the flow's own
extraction, which read run 19a's worst slack 8.1 ps below sign-off. Every
SRAM figure is an estimate.

Release 1.1's layout at 909 ps (run 18)
---------------------------------------

Run 17's layout, timed with ``constraints/func_1100.sdc`` on its sign-off
extraction, fails setup at 101 endpoints, worst -37.8 ps, total -1,172.8 ps.
By class (``make path-classes``):

.. code-block:: text

   start                  end                      ends  worst (ps)
   register u_regs        register u_regs             8    -37.8   event counter, bit 0 to bit 31
   tag_sram rd_out        data_sram ce_in             6    -34.6   tag to data
   register u_walks       register u_datapath        16    -33.8   node select to the response register
   tag_sram rd_out        tag_sram wd_in              4    -31.8   tag to tag (install)
   register u_lookup      tag_sram ce_in              3    -31.5   tag write
   register u_lookup      register u_lookup           1    -23.0
   port rsp_ready         register u_datapath        35    -21.0   response register enable
   register u_walks       register u_walks           11    -19.2
   register u_lookup      tag_sram addr_in           12    -14.2   tag write
   register u_lookup      tag_sram wd_in              3    -10.2   tag write
   register u_clear       register u_walks            1     -4.3
   register u_lookup      tag_sram we_in              1     -0.6   tag write

The SRAM classes of ``make sram-margin`` on the same layout, sign-off
column: tag to data -34.6 ps, tag to tag -31.8 ps, tag write -14.2 ps, data
to response +43.7 ps (+105.4 ps to the response register), data write
+127.0 ps. Hold into the macros at the fast corner with the checks at 1.4:
+30.6 ps (tags), +24.6 ps (data).

Every failing class had lost the 91 ps of the period against slack that the
flow had left at 1.0 GHz. Synthesis had built the event counters' increment
for 1,000 ps, and repair had sized and set the threshold voltages of the tag
and response paths for 1,000 ps, with 2.1% SLVT cells in all. The first
attempt was therefore to close the whole flow against the 1.1 GHz
constraints, from synthesis on, before any change to the RTL or to the
floorplan.

Closing against 909 ps (run 19a)
--------------------------------

Synthesis and every repair step read ``constraints/func_1100.sdc``. The
layout closes, and ``signoff run signoff/chatham_itc_1100.toml --only
timing`` on it passes every timing check: setup +28.9 ps, hold +10.4 ps.
The same classes on sign-off's extraction (``make path-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - run 18 (ps)
     - run 19a (ps)
   * - event counter
     - -37.8
     - +65.2
   * - tag to data enable
     - -34.6
     - +61.6
   * - node select to the response register
     - -33.8
     - over +100
   * - tag to tag (install), worst of the tag inputs
     - -31.8
     - +66.0
   * - register to tag enable, address, write data
     - -31.5
     - +44.5 (address, from ``u_front``)
   * - ``rsp_ready`` to the response register
     - -21.0
     - +53.0
   * - ``fill_node`` to the fill register
     - over 0
     - +28.9, the worst path
   * - synthesized logic cells
     - 49,266
     - 49,526
   * - SLVT share of the placed cells
     - 2.1%
     - 7.4% (2.4% after synthesis)
   * - hold cells (``make hold-cells``)
     - 4,957
     - 4,765

The new worst class is the fill input: ``fill_node[134]`` enters at 500 ps
and its register's data input carries hold delay cells, because the register
is clocked after the mean arrival that the zero minimum budget counts from.
Repair spent SLVT on the paths that it closed: 4,552 of the 61,325 cells,
against the specification's 25%.

The tree stage's repair (run 19b)
---------------------------------

Run 17's tree stage ended at -0.9 ps against a 20 ps margin, and run 19a's
at +8.8 ps. The step log shows where the slack went. Setup repair itself
reached its margin in both runs (+40.8 ps in run 17, +31.7 ps in run 19a).
Hold repair then added 1,932 and 1,707 delay cells with its setup margin at
the default of zero, so it took setup slack down to about 0 wherever a delay
cell shared a path with a late end. Legalization cost nothing measurable.
Hold repair now keeps the stage's setup margin (``flow/repair.tcl``):

.. code-block:: text

   run 19a  SLACK: mc_clk setup 31.7 ps after setup repair      (log line added in 19b)
            tree stage                                  +8.8
   run 19b  SLACK: mc_clk setup 31.7 ps after setup repair
            SLACK: mc_clk setup 20.0 ps after hold repair
            SLACK: mc_clk setup 20.0 ps after legalization
            tree stage                                  +20.1

Hold still closed at the stage: hold repair's final row read +10.1 ps with
1,709 cells, and the routed hold of run 19b is +10.7 ps. The routed setup
slack rose from +22.3 ps to +37.3 ps on the flow's extraction. Global route
repair gets the same setting.

Planned SRAM bank arrivals (runs 19c to 19f)
--------------------------------------------

Release 1.1 tapped each bank driver onto the tree net whose arrival came
nearest the mean register arrival. Tree nets arrive in steps of 30 to 70 ps,
so tag bank 0 stayed 28 to 34 ps early (run 17). Each bank now has a planned
arrival, ``SRAM_BANK_OFFSETS`` in the flow configuration, from run 19a's
classes: tag to data had +61.6 ps and data to response over +100 ps, so the
data banks are planned 20 ps after the register mean, and the tag banks at
the mean, where register to tag address (+44.5 ps) and tag to data pull in
opposite directions.

The tap now only brings a bank within reach, and the sizes of the bank
driver (BUFx24 down to BUFx3, slew at most 110 ps) and of the bank's leaf
buffers then trim it. The sizes are RVT buffers, so no delay cell and no
SLVT or x1 cell is on a clock net.

- Run 19c took the tap that left the bank 5 to 25 ps early. Data bank 0
  found no such tap in six rounds and ended 5.9 ps early.
- Run 19d added a second sizing round and twelve tap rounds: no change,
  because a tap that gave -0.5 ps with the largest sizes (round 3) was
  judged outside the window and passed over.
- Run 19e judges a tap by what the sizes can reach (27 ps later to 2.5 ps
  earlier) and aims 12 ps early. Every bank ends within 1.0 ps of its plan
  on the tree stage's estimate:

.. code-block:: text

   CTS: mean mc_clk register arrival 366.5 ps
   CTS: data_bank_0 planned 386.5 ps, reached 386.0 ps, -0.5 ps
   CTS: data_bank_1 planned 386.5 ps, reached 386.1 ps, -0.4 ps
   CTS: tag_bank_0 planned 366.5 ps, reached 366.4 ps, -0.1 ps
   CTS: tag_bank_1 planned 366.5 ps, reached 365.5 ps, -1.0 ps

Clocking the data banks 20 ps later raised the hold cells at SRAM inputs
from 252 (run 19a) to 441 (run 19e), as the data macros' inputs now need
more delay from their registers.

Run 20, a clean ``make signoff`` of run 19e's flow, showed that the tree
stage's estimate does not hold once routed. On sign-off's extraction the
banks sit against the register mean of 340.5 ps as below (late arrivals at
SS, from the clock pins of the macros of each bank):

.. code-block:: text

   bank         plan    run 20 (19e flow)   run 19f, flow's extraction
   tag bank 0     0        +0.1                 +0.3
   tag bank 1     0        -1.4                 +2.3
   data bank 0  +20        -0.9                 +7.5
   data bank 1  +20       +11.0                +12.2

The data banks' nets are long: data bank 0's driver sits beside its tap on
the north side of the middle band, 66 to 166 um (Manhattan) from its SRAM
buffers in the south, and the bank nets keep the trunk rule's double
spacing. The placement estimate read the data banks 9 to 21 ps slower than
the extraction. Run 19f trims the driver and
leaf sizes again after global route, on the routes' parasitics
(``flow/sram_banks.tcl``, shared by both stages). On that estimate every
bank ends within 2.0 ps of its plan:

.. code-block:: text

   GRT before trim: data_bank_0 planned 406.1 ps, reached 397.3 ps, -8.9 ps
   GRT: data_bank_0 planned 406.1 ps, reached 406.4 ps, +0.3 ps
   GRT: data_bank_1 planned 406.1 ps, reached 405.1 ps, -1.0 ps
   GRT: tag_bank_0 planned 386.1 ps, reached 387.4 ps, +1.3 ps
   GRT: tag_bank_1 planned 386.1 ps, reached 388.1 ps, +2.0 ps

The global-route estimate still reads the data bank nets slower than the
extraction, so on the flow's extraction of run 19f the data banks end 12.5
and 7.8 ps before their plan, and the tag banks within 2.3 ps. We did not
trim on the extraction itself, which would need an engineering change on
the routed database.

Stage slacks
------------

Worst ``mc_clk`` setup slack at SS at each stage, from the flow's stage
slack file (ps):

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - routed
     - routed hold (FF)
   * - 17 (1.0 GHz)
     - +44.1
     - -0.9
     - +23.3
     - +22.9
     - +10.2
   * - 19a
     - +1.5
     - +8.8
     - +17.7
     - +22.3
     - +11.1
   * - 19b
     - +1.5
     - +20.1
     - +22.0
     - +37.3
     - +10.7
   * - 19c, 19d
     - +1.5
     - +20.4
     - +6.3
     - +10.9
     - +11.0
   * - 19e
     - +1.5
     - +32.6
     - +21.6
     - +35.7
     - +10.6
   * - 19f
     - +1.5
     - +32.6
     - +13.7
     - +29.0
     - +10.6

Run 19c's global route lost 47 ps before its repair, at the response
register (``rsp_node[443]``), and its repair reached only +13.7 ps.
Run 19e's taps put the banks on other tree nets and its global route lost
33 ps. Run 19f's trim after global route costs 8 ps at the global route
stage and 6.7 ps routed against run 19e, on the flow's extraction. The
largest loss to the routed slack in these runs is 9.5 ps after the tree
(19c), so the margins of 25, 20 and 10 ps stand.

Not done
--------

- Runs 19b to 19f had no sign-off run of their own. Run 20 signed off run
  19e's flow and run 21 signs off run 19f's (run record, Runs 20 and 21).
- The placement stage reads +1.5 ps in every run against its 25 ps margin.
  Placement times ideal clocks, and the stage margin check only compares it
  with the routed slack.
- The fill register's hold cells, the worst class at 909 ps, are traced in
  the run records Hold cells of runs 13 and 17, and Runs 20 and 21.
