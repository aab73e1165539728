Hold cells of runs 13 and 17
============================

Release 1.1 (run 17) has 4,957 hold delay cells and release 1.0 (run 13) had
4,468. We traced every one of them to the hold path that it holds, and every
end of an input port to its clock arrivals. ``make hold-trace`` times a final
layout at the fast corner on sign-off's extraction (``FF.spef``, which is the
same file as ``SS.spef``) with the constraints, the way ``make sram-margin``
does. Each delay cell goes to the worst hold path through it. Run 17 is the
final layout of release 1.1's sign-off run with the constraints of commit
e8701e6, and run 13 the final layout of release 1.0's sign-off run with its
constraints (commit 7e042d7). ``RUN17`` and ``RUN13`` below stand for the
build folders of those two runs:

.. code-block:: text

   make hold-trace HOLD_LAYOUT=$RUN17 HOLD_DIR=build/hold_trace/run17
   git show 7e042d7:constraints/func.sdc > build/hold_trace/run13/func.sdc
   make hold-trace HOLD_LAYOUT=$RUN13 HOLD_DIR=build/hold_trace/run13 \
       HOLD_SDC=build/hold_trace/run13/func.sdc

Each run took 2.0 to 2.5 minutes at 4 threads on a shared machine (150 s
for run 17, 120 s for run 13). Every figure below comes from these two runs
unless it names a flow log.

Hold cells by path
------------------

A cell counts for the path that it holds, by start and end. The port groups
are the constraints' own port lists. Cells named ``input*`` were port buffers
that hold repair resized into delay cells, and the rest were inserted
(``hold*``).

.. list-table::
   :header-rows: 1

   * - path
     - run 13 cells
     - run 13 area (um2)
     - run 17 cells
     - run 17 area (um2)
     - change
   * - input port to register
     - 926
     - 71.1
     - 1,358
     - 96.0
     - +432
   * - fill
     - 857
     - 66.6
     - 1,241
     - 88.7
     - +384
   * - AHB
     - 39
     - 2.3
     - 74
     - 4.5
     - +35
   * - scan inputs 0 to 14
     - 26
     - 1.9
     - 32
     - 2.2
     - +6
   * - response
     - 0
     - 0
     - 5
     - 0.3
     - +5
   * - miss
     - 2
     - 0.2
     - 4
     - 0.3
     - +2
   * - request
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``fab_rst_n`` and ``scan_in[15]``
     - 2
     - 0.1
     - 2
     - 0.1
     - 0
   * - register to output port (scan outputs)
     - 5
     - 0.3
     - 0
     - 0
     - -5
   * - SRAM inputs, all from registers
     - 280
     - 17.5
     - 253
     - 17.7
     - -27
   * - data write data
     - 186
     - 11.9
     - 230
     - 16.2
     - +44
   * - data address and enable
     - 19
     - 1.2
     - 11
     - 0.8
     - -8
   * - tag address, write data and enable
     - 75
     - 4.5
     - 12
     - 0.8
     - -63
   * - register to register
     - 3,257
     - 191.8
     - 3,346
     - 196.3
     - +89
   * - data input
     - 759
     - 44.2
     - 689
     - 40.2
     - -70
   * - scan input
     - 2,498
     - 147.6
     - 2,657
     - 156.1
     - +159
   * - total
     - 4,468
     - 280.8
     - 4,957
     - 310.0
     - +489
   * - of which resized port buffers
     - 232
     -
     - 548
     -
     - +316

No cell is left without a timed path. ``make hold-cells`` counts 1,332 cells
at port registers in run 17 because it takes every register with a port on
either side as a port register. By path, 1,358 cells hold input paths.

What a port end needs
---------------------

A port end's hold slack is its data arrival less the capture clock's late
arrival, the uncertainty and the hold time. The data starts at the reference
register's early clock arrival, since the minimum input delay is 0 from the
register that ``at_mean_arrival`` picks. An input delay gets no common path
credit. Run 17, ``req_addr[29]`` to ``u_front.skid_line[23]``:

.. code-block:: text

   177.25  launch: reference register node[109] of node buffer 13, early
   234.63  data arrival, through the port buffer and one AO32
   204.33  capture clock, late (early 177.04, so midway 190.7 against the mean 190.6)
    10.00  clock uncertainty
     0.00  clock reconvergence pessimism
     6.99  library hold time
    13.32  slack

The capture register is clocked 0.1 ps after the mean, and still its late
clock arrives 27 ps after the launch. The launch is 13.4 ps before the mean and the
capture 13.6 ps after its own midpoint. We split the delay that repair had
to add for its 10 ps (the need) into these terms, with the inserted cells
taken out of the path and the resized port buffers left in:

.. code-block:: text

   need = lateness + spread + check - path + 10
   lateness  capture clock midway between early and late, less the mean
   spread    capture late less its midpoint, plus the mean less the launch
   check     uncertainty and library hold time

Run 17, means over the ends of each group (ps). Cells counts the inserted
cells on the ends' chains, and resized the ends behind a resized port
buffer:

.. code-block:: text

   group         ends  chained  cells  resized  lateness  spread  check   path   need
   ahb            551      215     74        0       0.2    14.3   10.7   50.4  -15.2
   fill           568      501    698      533      -0.2    27.3   15.7   42.4   10.4
   mc_scan         15       14     23        9       1.9    27.5   18.9   44.2   14.1
   miss           114      114      4        0      -0.2    27.6   17.7   81.6  -26.6
   request         88        0      0        0       0.2    27.0   17.1  107.7  -53.3
   response       646       45     47        0       4.8    27.1   17.5  134.6  -75.3
   ungrouped       40        2      2        0     -11.4    13.4    5.3   59.8  -42.5

Run 17, ends by need (ps):

.. code-block:: text

   need          ends  chained  cells  lateness  spread  check   path  late share   rest
   <= 0          1567      436    175       1.8    22.5   14.5   92.7         0.0    0.0
   0 to 10        114      114    148       0.5    24.3   16.4   45.3         0.8    5.1
   10 to 20       122      122    151      -0.3    27.4   16.3   38.6         0.6   14.2
   20 to 30       151      151    231      -1.0    27.1   16.2   27.3         0.2   24.8
   30 to 40        66       66    139      -1.3    27.3   16.8   20.1         0.2   32.5
   40 to 60         2        2      5       7.3    27.9   19.0   20.8         7.3   36.0

The three candidates, with these figures:

- Clock lateness is not the cause. In run 17, 1,996 of the 2,022 port ends
  are clocked within 10 ps of the mean at the fast corner, the latest
  12.4 ps after it. Of the 8,492 ps that the 455 ends with a need add up to,
  226 ps (3%) is lateness. Run 13: 1,751 ends within 10 ps, latest 12.1 ps,
  292 of 10,989 ps (3%).
- The zero minimum delay is the cause. For a register clocked at the mean it
  costs the spread and the check, 27 and 16 ps at ``mc_clk`` ends (14 and
  11 ps at ``fab_clk`` ends), so 53 ps with the repair margin, against
  every path that is shorter.
- Placement and logic decide which ends fall short. The fill group's hold
  registers (``u_datapath.fill_held_node``, 512 bits, and
  ``u_walks.fill_held_addr``, 46 bits) take their ports through the port
  buffer alone. The fill group holds 411 of the 455 ends with a need in
  run 17. Need falls with the distance from the pin:

.. code-block:: text

   run 17 distance   ends  chained  cells   path   need
   <= 10 um            64       54    103   32.6   17.2
   10 to 20 um        189      135    137   43.5   -1.3
   20 to 40 um        535      320    209   55.2  -13.2
   40 to 80 um        504      262    274   71.6  -21.4
   > 80 um            730      120    142  116.1  -59.3

``build/hold_trace/run17/port_registers.txt`` lists every port end with its
clock arrivals, the mean, the slack with and without its inserted chain, the
chain's delay, the terms above, the distance and the worst hold slack that
the register launches.

The extra cells of run 17
-------------------------

The 489 extra cells are +432 on input paths, -27 at SRAM inputs, +89 between
registers and -5 at output ports. Of the input paths, the fill group takes
+384: its resized port buffers went from 224 to 538 and its inserted cells
from 633 to 703. Of the 508 ``fill_node`` port buffers, 211 are delay cells
in run 13 and 485 in run 17. Hold repair names cells in order, and the
tree stage and global route stage leave separate number ranges, so the
inserted fill cells split 554 at the tree and 79 at global route in run 13,
and 425 and 278 in run 17. The flow logs agree: the global route hold repair
resized 99 instances in run 13 and 405 in run 17.

The clock did not cause them. Over the same 568 fill ends, from run 13 to
run 17:

.. list-table::
   :header-rows: 1

   * - fill ends, means (ps)
     - run 13
     - run 17
   * - lateness
     - -0.5
     - -0.2
   * - spread
     - 27.9
     - 27.3
   * - check
     - 15.5
     - 15.7
   * - need on sign-off's extraction
     - 14.5
     - 10.4
   * - ends with a need
     - 435
     - 411
   * - slack as built
     - 29.7
     - 36.6
   * - ends behind a resized port buffer
     - 224
     - 533

The ends needed less in run 17 and got more. Repair overshoots on this
extraction: the chains of the port ends hold 848 inserted cells in run 17,
of which the ends need 473 (run 13: 722 and 582). Why global route repair
resized four times as many port buffers in run 17 was not traced, since the
tree and global route databases open only in the router.

The SRAM changes did not add cells. SRAM inputs lost 27, with 44 more at
data write data and 63 fewer at the tag macros. The mean register arrival
is 191.1 ps in run 13 and 190.6 ps in run 17, both at the fast corner.

Fix
---

The port registers are clocked at the mean already, so a tree aimed at the
mean saves 13 cells in run 17 (estimate). Clocking the fill hold registers
earlier saves more. The 512 ``fill_held_node`` registers hang below one
clock gate (``u_datapath.u_fill_gate``), whose clock input could take an
earlier tree net through buffers and wire, as the SRAM bank drivers do. The
estimate below lets each end keep its longest chain cells until they cover
its need. A register clocked earlier also launches earlier, so the last
column counts the registers whose worst launched hold slack falls below
10 ps. Run 17, inserted chain cells needed on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - capture clock of the 455 registers with a need
     - cells
     - fewer
     - launches below 10 ps
   * - as built
     - 473
     - 0
     - 0
   * - late registers at the mean
     - 460
     - 13
     - 0
   * - 10 ps early
     - 341
     - 132
     - 63
   * - 20 ps early
     - 219
     - 254
     - 373
   * - each early by its need, launches kept
     - 281
     - 192
     - 0

The fill hold registers launch into the install registers with about 21 ps
of hold slack (median, runs 13 and 17), so a shift beyond 10 ps moves cells
onto those paths unless the install gate moves with them. About 130 to 190
cells can be saved this way. The 375 chain cells above the need in run 17
come from repair and the flow, which this note leaves alone. Budgets counted
from the mean arrival itself, in place of the reference register's early
arrival, would need 306 cells (167 fewer), but that changes how the
constraints read the specification, and we keep it.

Checks that fail
----------------

Each failed once on a bad input:

.. code-block:: text

   $ make hold-trace HOLD_LAYOUT=$RUN17 HOLD_SPEF=build/hold_trace/missing/FF.spef ...
   hold-trace: cannot read build/hold_trace/missing/FF.spef
   $ make hold-trace HOLD_LAYOUT=$RUN17 HOLD_GROUPS="request nosuch" ...
   Error: the constraints have neither nosuch_inputs nor nosuch_outputs
   $ python3 scripts/hold_trace.py --results tests/cases/hold_trace/unparsed_records.txt ...
   hold-trace: tests/cases/hold_trace/unparsed_records.txt: line 8 unparsed: end u_walks.fill_held_addr[3]$_DFFE_PP_/D ...

What was not checked
--------------------

- Setup of the fill inputs at the slow corner and the port skew limit with
  the fill registers clocked earlier. The saving is an estimate on the
  final layout, without a rebuild.
- The delay of the port buffers before repair resized them. The need keeps
  their delay cell delay, so it is a few ps short at the 533 fill ends
  behind one in run 17.
- The hold cells between registers (+89) were counted but not traced.
