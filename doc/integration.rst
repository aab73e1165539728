Chatham-ITC integration notes
=============================

Chatham-ITC is placed once for each DDR5 channel, twelve times on the die. It
sits between the protection pipeline on its west edge, the MAC engine on its
east edge and the fabric on its south edge. Port behaviour is given in
Chatham-ITC interface. This note gives what the neighbours, the chip's clock
tree and grid, the tester and software must do for the block to work, and what
the hand-off views hold.

Figures in columns headed "run 21" come from run 21, the release run of 1.2,
a clean ``make signoff`` of commit d7ba65d, and from the own checks of that
run (run record, Runs 20 and 21). Run 21 closed the layout against the
1.1 GHz constraints and signed it off at both speed grades. Where a figure
depends on the period, the column names the grade. The port slack comes from
``make path-classes`` on sign-off's extraction of run 21. The view figures
and the timing of the resolved SDC were read from the views that
``make views`` built of run 21's layout in a build folder of their own.
Figures that rest on the typical-only SRAM views are marked as estimates.

Pins and budgets
----------------

Budgets hold in the ``func`` mode at 1.0 GHz and in the ``func_1100`` mode
at 1.1 GHz. The ``mc_clk`` budgets keep their share of the period at both
grades (Chatham-ITC specification, section Speed grades). The outside share
is what the neighbour may use of the cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - pins
     - input budget, 1.0 and 1.1 GHz
     - output budget, 1.0 and 1.1 GHz
     - load
   * - request
     - west
     - ``mc_clk``
     - 55
     - 400 ps, 364 ps
     - 450 ps, 409 ps (``req_ready``)
     - 10 fF
   * - response
     - west
     - ``mc_clk``
     - 523
     - 400 ps, 364 ps (``rsp_ready``)
     - 450 ps, 409 ps
     - 10 fF
   * - miss
     - east
     - ``mc_clk``
     - 113
     - 550 ps, 500 ps (``miss_ready``)
     - 550 ps, 500 ps
     - 20 fF
   * - fill, with ``fill_rewriting``
     - east
     - ``mc_clk``
     - 567
     - 550 ps, 500 ps
     - 550 ps, 500 ps (``fill_ready``)
     - 20 fF
   * - AHB-Lite and ``fab_rst_n``
     - south
     - ``fab_clk``
     - 95
     - 1.25 ns at both
     - 1.25 ns at both
     - 10 fF
   * - ``mc_rst_n``
     - south
     - none
     - 1
     - at most one ``mc_clk`` period (1,000 ps, 909 ps) to either
       synchronizer, no hold relation
     - 
     - 
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - south
     - ``mc_clk``
     - 30
     - 400 ps, 364 ps
     - 450 ps, 409 ps
     - 10 fF
   * - ``scan_in``, ``scan_out`` of chain 15
     - south
     - ``fab_clk``
     - 2
     - 1.25 ns at both
     - 1.25 ns at both
     - 10 fF

The clocks, and ``scan_en`` and ``test_mode``, which are held low in these
modes, are on the south edge too.

Budgets count from the mean clock arrival at the block's registers, given
under Clocks, so the block's insertion delay is not charged to them. The
spread of the port registers about that mean is charged to them. Every input,
the clocks included, is assumed to be driven by a ``BUFx4_ASAP7_75t_R``. In
the ``shift`` mode both clocks run at 10 ns and every port has 2.5 ns on the
clock of the logic behind it.

The block's own share of each budget leaves the setup slack below at the slow
corner on sign-off's extraction. Each figure is the worst path from any input
or to any output of the interface, with the port that sets it. The slack is
the block's margin and does not add to the neighbour's budget. ``mc_rst_n``
is timed against its maximum delay.

.. list-table::
   :header-rows: 1

   * - setup slack, run 21 (ps)
     - inputs, 1.0 GHz
     - inputs, 1.1 GHz
     - outputs, 1.0 GHz
     - outputs, 1.1 GHz
   * - request
     - +113.2 (``req_addr``)
     - +58.2
     - +263.3 (``req_ready``)
     - +213.3
   * - response
     - +110.9 (``rsp_ready``)
     - +55.9
     - +149.3 (``rsp_node``)
     - +99.3
   * - miss
     - +137.1 (``miss_ready``)
     - +96.1
     - +166.1 (``miss_addr``)
     - +125.1
   * - fill, with ``fill_rewriting``
     - +76.6 (``fill_node``)
     - +35.6
     - +220.2 (``fill_ready``)
     - +179.2
   * - AHB-Lite and ``fab_rst_n``
     - +408.6 (``ahb_haddr``)
     - +408.6
     - +946.3 (``ahb_hrdata``)
     - +946.3
   * - ``mc_rst_n``
     - +880.7
     - +789.7
     -
     -
   * - scan chains 0 to 14
     - +271.9 (``scan_in[12]``)
     - +216.9
     - +254.4 (``scan_out[3]``)
     - +204.4
   * - scan chain 15
     - +1,008.4
     - +1,008.4
     - +1,001.5
     - +1,001.5

The worst path of the block at both grades runs from ``fill_node[89]`` to its
fill register, at +76.6 ps at 1.0 GHz, as in sign-off, and +35.6 ps at
1.1 GHz. At 1.1 GHz each ``mc_clk`` port loses the 91 ps that the period
shrinks, less what its budget gives up, so 41 to 55 ps. The ``fab_clk`` ports
are the same at both grades.

The pins are placed by the flow in every run, within fixed regions, so their
exact positions come from the release views. The rules are these:

- Request and response pins stay on the west edge between the two banks'
  macros, so that no port wire crosses a bank.
- Miss and fill pins may use the whole east edge. AHB-Lite, clock, reset and
  test pins use the south edge.
- Each bus lies in bit order along its edge.
- Pins on the west and east edges are on M4 and M6, pins on the south edge on
  M5. Signals stay on M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - pins
     - run 21
   * - west, from the south edge
     - 578 pins within 94.32 to 155.69 um, 558 on M4 and 20 on M6
   * - east, from the south edge
     - 680 pins from 48.0 to 173.3 um, 619 on M4 and 61 on M6
   * - south, from the west edge
     - 132 pins from 0.8 to 154.4 um, all on M5
   * - ``mc_clk``, ``fab_clk``
     - 125.100 um, 132.492 um
   * - ``mc_rst_n``, ``fab_rst_n``
     - 151.500 um, 128.076 um
   * - ``scan_en``, ``test_mode``
     - 99.948 um, 152.364 um

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup and hold uncertainty
   * - ``mc_clk``
     - memory controller clock, shared with the protection pipeline and the
       MAC engine
     - 1.0 ns, 909 ps at 1.1 GHz, 10 ns in shift mode
     - 30 ps, 10 ps
   * - ``fab_clk``
     - fabric clock, asynchronous to ``mc_clk``
     - 2.5 ns, 10 ns in shift mode
     - 75 ps, 10 ps

Each clock has its own tree in the block, built for the slow corner, with no
generated clock and no clock mux. The specification bounds the latest arrival
at 450 ps for ``mc_clk`` and 250 ps for ``fab_clk``, and the global skew at
100 ps and 40 ps (Chatham-ITC specification, section Clocking).

.. list-table::
   :header-rows: 1

   * - run 21 (ps)
     - mean arrival
     - earliest and latest arrival
     - global skew
     - port register skew
   * - ``mc_clk``, slow
     - 317.6
     - 331.9, 359.1
     - 27.2
     - 8.2
   * - ``mc_clk``, typical
     - 237.3
     - not measured
     - not measured
     - 9.6
   * - ``mc_clk``, fast
     - 192.3
     - 192.8, 226.4
     - 33.6
     - 12.1
   * - ``fab_clk``, slow
     - 158.8
     - 168.5, 175.4
     - 6.9
     - 3.3
   * - ``fab_clk``, typical
     - 114.4
     - not measured
     - not measured
     - 3.6
   * - ``fab_clk``, fast
     - 89.9
     - 91.6, 100.8
     - 9.2
     - 4.9

- The mean arrival and the port register skew are sign-off's. The mean is
  taken midway between the early and the late arrival over the clock's
  registers, with the SRAMs and clock gates left out. The port register skew
  is the largest distance of a port register from that mean, against
  sign-off's limit of 5% of the period: 50 ps for ``mc_clk``, 45.5 ps at
  1.1 GHz, and 125 ps for ``fab_clk``.
- The mean arrival is the reference of every port budget. An input budget
  ``B`` allows the input to change until the mean arrival plus ``B`` after
  the clock edge at the block's pin. The chip's tree should therefore treat
  each clock pin as a sink with the mean arrival as its latency.
- The earliest and latest arrivals and the global skew come from the clock
  skew check (``make check-clock-skew``). They are late arrivals with the
  SDC's 5% derate over the flops and SRAMs on sign-off's extraction, with the
  clock gates left out, so they read above sign-off's midway figures. In
  run 21 the check's mean arrival lies 7.4% to 8.7% above sign-off's.
- The 1.1 GHz grade and the shift mode give the same tree figures.
- The SRAMs of each bank are clocked from one bank driver, which the flow
  trims to the bank's planned arrival: the tag banks at the mean register
  arrival and the data banks 20 ps after it (Chatham-ITC specification,
  section Clocking). The earliest ``mc_clk`` sinks are registers, and the
  latest are data macros. The table below gives the SRAM arrivals in the
  clock skew check's measure, against the registers' mean of 342.4 ps at the
  slow corner and 206.6 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins, run 21 (ps)
     - slow
     - fast
   * - tag macros, bank 0
     - 338.6 to 345.0
     - 194.8 to 201.8
   * - tag macros, bank 1
     - 340.7 to 345.6
     - 200.3 to 205.4
   * - data macros, bank 0
     - 344.1 to 359.1
     - 213.8 to 226.4
   * - data macros, bank 1
     - 347.1 to 358.5
     - 205.9 to 217.1

At the slow corner the tag banks sit within 1 ps of the register mean on
average, and the data banks about 10 ps after it, half their plan. Run 21's
flow trimmed the banks on the global-route estimate, which read the long
data bank nets about 10 ps slower than the extraction. From release 1.4 the
flow trims them once more on the routed layout's own extraction, and run 27d
landed every bank within 2.2 ps of its plan on sign-off's extraction
(Chatham-ITC flow notes, section Block geometry and generic scripts). Release
1.1 tapped each bank onto the tree with no trim, which left the tag macros of
bank 0 28 to 34 ps early (run 17). Release 1.0 hung each SRAM on a tree net
above the leaves. In run 13 this clocked the SRAMs 26 to 75 ps after the
register mean at the slow corner, and the tree buffers that they loaded
clocked the response register late, which set the port register skew at
45.3 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - kind
     - minimum low time
   * - ``mc_rst_n``
     - memory controller reset
     - active low, asynchronous at the pin
     - 10 ns
   * - ``fab_rst_n``
     - fabric AHB reset
     - active low, asserted and released synchronously to ``fab_clk``
     - 10 ns (four ``fab_clk`` cycles)

The minimum lengths hold for each reset alone and for both together, in any
overlap and any order of release. Their derivation is in Chatham-ITC
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``mc_rst_n`` alone
     - Clears the walk table, the pipeline, the miss and fill registers, the
       pseudo-LRU state and the event counters. ``req_ready``, ``rsp_valid``,
       ``miss_valid`` and ``fill_ready`` go low. Requests already accepted get
       no response. On the fabric side ``MC_READY`` clears, counter reads end
       with ERROR and register writes are kept. After release the block sweeps
       its tags and takes one configuration transfer, so ``req_ready`` can
       rise about 90 ``mc_clk`` cycles after release, and only with
       ``CTRL.ENABLE`` set (estimate).
   * - ``fab_rst_n`` alone
     - Returns the registers to their reset values, which disables the block
       at once. Open walks finish on the old ``TREE_BASE`` and ``DEPTH``.
       Event counters are kept. ``ahb_hreadyout`` stays high and
       ``ahb_hresp`` OKAY during the reset.
   * - both together
     - As ``mc_rst_n`` alone, with the reset values of the registers. The
       order of release is free.

In the two or three ``mc_clk`` edges after ``mc_rst_n`` falls, the ports act as
before, and a transfer taken then is lost with the rest of the state. The
neighbours on ``mc_clk`` must therefore be reset with ``mc_rst_n`` as well.

Protection pipeline
-------------------

The protection pipeline drives the request port and takes the response port.

- A write request is sent only after the MAC engine has written the new nodes
  of the line's path to memory (notify after update).
- No read of the same line is sent between a write request and its
  ``WRITE_DONE``. Reads of other lines, also lines that share nodes with it,
  may be sent at any time.
- A read answered ``RETRY`` is sent again. ``INTEGRITY_FAIL`` is a real
  verification failure.
- Responses may come back in any order. ``rsp_id`` carries the request's
  ``req_id``.
- Requests accepted before ``mc_rst_n`` get no response. The pipeline's own
  record of them must be cleared by the same reset.

MAC engine
----------

The MAC engine takes the miss port and drives the fill port. The block relies
on two rules that it cannot check:

- The MAC engine sends exactly one fill for each miss. A second copy could
  match a later miss of the same walk entry at the same address and install
  an old node as trusted (Chatham-ITC design review, row M-1).
- Its miss and fill channel is reset with ``mc_rst_n``, and it drops the fills
  of misses sent before that reset. The block cannot tell such a fill from one
  for a new walk at the same entry and address. This rule is open in
  Chatham-ITC design review, row R2-5.

Otherwise it works as follows:

- For each miss it reads the node at ``miss_addr``, verifies its MAC with
  ``miss_counter``, or with its own root counter for the top-level node when
  ``miss_root`` is set, and returns the node with ``fill_addr`` equal to
  ``miss_addr`` and ``fill_walk`` equal to ``miss_walk`` (0 to ``WALKS``-1, 19 at ``WALKS`` 20). Fills may
  return in any order and with any latency.
- ``fill_ready`` is low from a write request's handshake until its
  ``WRITE_DONE`` is in the response register, at least
  ``2 x ceil(D/2) + 1`` cycles (9 at ``DEPTH`` 8), and while the block's fill
  register is full. Fills wait in the MAC engine meanwhile.
- It keeps 32 root counters, one for each node of the top cached level.
- It raises ``fill_rewriting`` on a failed fill whose node lies on a path that
  it is rewriting, from the first memory update of that path until the
  response of the write request for it. The block then answers ``RETRY`` in
  place of ``INTEGRITY_FAIL``. The MAC engine therefore needs to know when
  that response leaves.

Software
--------

The registers are on the AHB-Lite port and are listed in Chatham-ITC
interface, section Registers. After both resets the block is disabled, with
``DEPTH`` 8 and ``TREE_BASE`` 0. Software brings it up as follows:

#. Wait until ``STATUS.MC_READY`` reads 1.
#. With ``CTRL.ENABLE`` clear, write ``DEPTH``, ``TREE_BASE_LO`` and
   ``TREE_BASE_HI``.
#. Write ``PIN_BASE(n)`` and ``PIN_LIMIT(n)`` of each pinned range, then its
   ``PIN_CTRL(n)``.
#. Write ``CTRL.ENABLE``. If ``DEPTH`` or ``TREE_BASE`` changed, the block
   sweeps its tags first (64 ``mc_clk`` cycles); then it accepts requests.

To change ``DEPTH`` or ``TREE_BASE`` later:

#. Clear ``CTRL.ENABLE``. The block stops accepting requests at once and
   open walks finish.
#. Wait until ``STATUS.MC_IDLE`` reads 1 and ``STATUS.CONFIG_PENDING`` reads 0.
#. Write the new values. An ERROR response means that a walk was still open,
   so go back to the previous step.
#. Write both halves of ``TREE_BASE`` before the enable, wait until
   ``CONFIG_PENDING`` reads 0, then set ``CTRL.ENABLE``.

Notes for software:

- A counter read ends with ERROR while ``MC_READY`` is clear. Otherwise it
  holds the bus for a few ``fab_clk`` cycles while the counters are copied.
- Pinned bits are set when a node is installed, so a change of the pinned
  ranges applies to nodes fetched after it. Writing ``CTRL.INVALIDATE``
  applies it to the whole cache, at the cost of refetching every node.
- Register writes made while ``mc_clk`` is in reset are kept and sent when
  the block asks for its configuration.

Power
-----

The block has one supply pair and is fed only over its M9 straps, which are
its supply pins. They run the full height of the block. The abstract blocks
M1 to M9 over the whole outline, so the chip's grid must connect to the block
at these straps.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - pitch
     - first strap centre, run 21
   * - ``VDD``
     - M9
     - 14
     - 1.6 um
     - 10.8 um
     - 7.352 um from the west edge
   * - ``VSS``
     - M9
     - 14
     - 1.6 um
     - 10.8 um
     - 4.152 um from the west edge

Inside the block the grid runs from the M1 and M2 rails over M5 at 3.6 um, M6
at 5.4 um, and M7, M8 and M9 at 10.8 um, with M7 under M9 (Chatham-ITC
specification, section Power grid).

The static drop within the block must stay within 3% on each rail, the
specification's limit for this level. The drops of the levels add, so the
chip's grid above the block must keep to its own share. Sign-off charges each
data macro its own Liberty power plus 4 mW and each tag macro its own plus
1.5 mW, the specification's figures, which scale with the clock to 4.4 mW and
1.65 mW at 1.1 GHz. It runs the workload at the grade's period and solves the
grid with ideal supplies at the M9 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21, 1.0 GHz (estimate)
     - run 21, 1.1 GHz (estimate)
   * - static drop on ``VDD``, at tag macro way 1 of bank 0
     - 1.69% (11.9 mV)
     - 1.86% (13.0 mV)
   * - static drop on ``VSS``, at tag macro way 0 of bank 0
     - 1.75% (12.2 mV)
     - 1.92% (13.4 mV)
   * - power on the workload at the typical corner
     - 160.8 mW, of which 145.7 mW in the macros
     - 176.5 mW, of which 159.9 mW in the macros

These figures are estimates because the macro power rests on the typical-only
SRAM views.

Scan and test
-------------

- There are 16 scan chains, inserted after synthesis. Chains 0 to 14 run on
  ``mc_clk`` and chain 15 on ``fab_clk``, and no chain mixes clocks. From
  release 1.4 the spare flops are on the chains of their domain too.
- ``scan_in[k]`` and ``scan_out[k]`` belong to chain ``k``. In the RTL the
  outputs are tied low.
- In shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` and
  ``test_mode`` high and both resets held inactive. ``scan_en`` also opens
  every clock gate.
- ``test_mode`` makes the ``mc_clk`` logic take ``mc_rst_n`` directly,
  without its synchronizer, and each side take the other side's reset pin
  directly. A reset in test mode must then span one ``mc_clk`` rising edge
  with setup and hold.
- ``scan_en`` and ``test_mode`` are held low in functional mode.
- The scan flops have only an inverted output, so every flop inverts the
  shifted data and a chain of odd length inverts it end to end.

.. list-table::
   :header-rows: 1

   * - chains
     - run 21
   * - 0 to 14
     - 1,277 or 1,278 flops, chains 0, 3, 6, 9 and 12 inverting
   * - 15
     - 1,053 flops, inverting
   * - shift slack
     - setup +541.5 ps (slow), hold +10.5 ps (fast)

With the spare flops on them, run 27d's chains hold 1,065 to 1,289 flops,
against 1,053 to 1,278 in run 27e, the same layout with the spare flops
tied off. A chain of odd length inverts, so the inverting chains of a
release 1.4 layout are read from its chain order.

The chain order is written by the flow to ``scan_chains.txt`` in the layout's
results folder. It is not among the hand-off views.

Spare cells
-----------

From release 1.3 the block carries spare cells in groups (Chatham-ITC
specification, section Spare cells), 634 spare cells and 133 tie cells in
47 groups in run 24. They are placed, routed to their own tie cells and
powered like the logic, and they are in the GDS, the DEF, the final
netlists and the SPEF, but not in the synthesized netlist. The spare gates
have every input tied low and every output open, so they lie on no timed
path.

From release 1.4 the spare flops are placed by clock domain, so that every
register keeps a free spare flop of its own domain within the 25 um reach,
also after a change like release 1.3.1's has taken some. Run 27d places 83
spare flops. Each is clocked by its domain's tree, sits on a chain of its
domain and takes ``scan_en`` from the scan enable tree, and only its D is
tied low. The spare flops therefore shift in test, are timed in the shift
mode and load the clock trees. In run 27d they cost 165 tree cells and
0.64 mW of tree power at the typical corner (estimate) against the same
layout with the spare flops tied off (run record, Runs 27a to 27e).

A metal-only ECO that takes a spare flop keeps its clock, its place on the
chain and its scan enable, and changes only D and QN. D leaves the tie net
for the new logic, and QN keeps driving the next flop's scan input and
gains the loads of the new logic. The spare flop stays on an ungated leaf,
so a register behind a clock gate takes its enable in front of D. The chains
keep their lengths and order, and the new register is scanned like the
others. ``scripts/eco_map.py`` maps a change so, and the trial change in
``tests/cases/eco_trial`` qualifies the stage on a release 1.4 base (run
record "ECO trial").

``make views`` writes ``spare_map.txt`` and ``spare_map.png``: the count by
cell type, each group with its place, unit region and clock domain, the
distance from every register and SRAM input logic cell to the nearest
spare, and for each domain the distance from its registers to the nearest
free spare flop of that domain. A chip team that needs a change in the block
after tape-out of the base layers follows Chatham-ITC flow notes, section
Spare cells and metal-only ECOs.

Two outlines
------------

The block comes on two outlines from the same RTL: the base (156.222 x
250.020 um) and the compact derivative (151.254 x 241.920 um, 6.3% less
area). The level name, the ports, their
edges and their order are the same on both, and so are the budgets, the
clocks and the supply pins on M9. What changes for the top:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - compact
   * - die (width x height)
     - 156.222 x 250.020 um
     - 151.254 x 241.920 um
   * - west pins (request, response): the middle band, from y
     - 94.32 to 155.69 um
     - 94.32 to 147.58 um
   * - east and south pins
     - along the whole edge
     - along the whole edge
   * - sign-off configurations
     - ``signoff/chatham_itc.toml``, ``chatham_itc_1100.toml``
     - ``signoff/chatham_itc_compact.toml``, ``chatham_itc_compact_1100.toml``
   * - views
     - ``make views check-views``
     - ``make views check-views OUTLINE=compact``

The west pins of the compact outline lie closer together, since the band is
8.1 um shorter; the protection pipeline's wires to them must fan in over a
shorter edge. The compact outline's SPEF views are sign-off's extractions in
``build/signoff/chatham_itc_compact/parasitics``. The figures of both are in
the README and the release note (run 49).

Hand-off views
--------------

``make views`` builds the hand-off views from the final layout into
``build/views``, and builds the layout first when it is out of date.
``VIEWS_LAYOUT`` points it at the layout folder of another routed run, which
is then read and never written, and ``VIEWS_SYNTH`` at that run's synthesized
netlist. ``make views`` stops when the synthesized netlist is not the one that
the layout was built from.

The one layout serves two speed grades, 1.0 GHz in the ``func`` mode and
1.1 GHz in the ``func_1100`` mode. The 1.1 GHz constraints,
``constraints/func_1100.sdc``, set ``mc_clk`` to 909 ps and the ``mc_clk``
port budgets to the same shares of the period (364, 409 and 500 ps), and then
read ``func.sdc``. The views cover both grades where they differ, which is in
the SDC and the timing models.

The SPEF views are sign-off's slow and fast extractions of the final layout,
``SS.spef`` and ``FF.spef`` in ``build/signoff/chatham_itc/parasitics``, which
``make signoff`` or the sign-off command's parasitics check leaves there. The
timing models and the sign-off figures therefore rest on the same parasitics.
Without these files ``make views`` stops and names the missing one.
``VIEWS_SLOW_SPEF`` and ``VIEWS_FAST_SPEF`` can name other extractions. On
ASAP7 both extractions use one RC rule set, with the via resistances that
sign-off sets, so the two files are the same.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back by ``make check-views``
   * - ``chatham_itc.gds``
     - merged layout of the standard cells, with the SRAM macros as empty
       cells because the kit has no layout of them
     - KLayout: one top cell ``chatham_itc`` with the DEF's die as its
       outline, and no empty cell besides the two SRAMs
   * - ``chatham_itc.def``
     - routed layout, for tools other than the router
     - parsed: design, die, pins and their use, components and nets
   * - ``chatham_itc.odb``
     - routed database in the router's own format, which only the router
       reads, copied from the layout and never committed
     - the router: block ``chatham_itc`` with the DEF's die and its counts of
       instances, nets and ports, and routed nets
   * - ``chatham_itc.lef``
     - abstract with every pin, the M9 supply pins and blockages on M1 to M9
     - OpenROAD with the technology LEF: the DEF's outline and pins, ``VDD``
       and ``VSS`` as power and ground pins on M9, obstructions on M1 to M9
   * - ``chatham_itc_synth.v``
     - synthesized netlist that the layout starts from, before the scan flops
       come in
     - OpenROAD with the platform's LEFs, linked as ``chatham_itc``: ports
       equal to the DEF's signal pins
   * - ``chatham_itc.v``
     - routed netlist with scan, without physical cells
     - as above, and no physical cell
   * - ``chatham_itc_pg.v``
     - the same netlist with supply connections and the fill, tap and decap
       cells
     - as above, with the ports ``VDD`` and ``VSS`` and more instances than
       ``chatham_itc.v``
   * - ``chatham_itc_slow.lib``, ``chatham_itc_fast.lib``
     - timing models of the ports in the ``func`` mode (1.0 GHz), one for
       each corner
     - OpenSTA: the cell, its clock pins, the LEF's signal pins, the arcs of
       ``rsp_valid`` and ``req_valid`` at ``mc_clk`` and the minimum period
       of ``mc_clk``
   * - ``chatham_itc_1100_slow.lib``, ``chatham_itc_1100_fast.lib``
     - the same in the ``func_1100`` mode (1.1 GHz)
     - as above
   * - ``chatham_itc_slow.spef``, ``chatham_itc_fast.spef``
     - sign-off's extraction of the routed block at each corner
     - OpenSTA on ``chatham_itc.v`` with that corner's libraries: every net
       with a driver and a load annotated, and no warning
   * - ``chatham_itc_func.sdc``, ``chatham_itc_func_1100.sdc``,
       ``chatham_itc_shift.sdc``
     - constraints of the three modes, as in ``constraints/``, with the text
       of ``func.sdc`` in place of the line of ``func_1100.sdc`` that sources
       it
     - OpenSTA on ``chatham_itc.v`` at the slow corner, read from the
       hand-off folder: the clocks ``mc_clk`` and ``fab_clk`` with the mode's
       periods, and no file sourced but the sign-off command's ``sdc.tcl``
   * - ``chatham_itc_func_resolved.sdc``,
       ``chatham_itc_func_1100_resolved.sdc``,
       ``chatham_itc_shift_resolved.sdc``
     - the same constraints as the timer writes them out on the routed tree,
       with each port budget tied to a reference pin
     - as above at both corners, with no ``source`` line and the port delays
       on a reference pin

The abstract blocks every layer that the layout uses over the whole outline,
so the pins are its only openings.

Each timing model is written in a session of its own, with only that corner's
Liberty loaded and the routed clock tree propagated. With both corners in one
session the fast model can take the slow corner's clock-to-output, which
hides hold misses at the top. The models read the constraints of their grade
without the ``set_driving_cell`` line, since the port driver must not be
counted into the block's arcs. The models of run 10 on the flow's own
extraction came out the same with and without that line.

- Every arc counts from the edge at the block's clock pin, so the block's
  insertion delay lies inside each setup, hold and clock-to-output arc. Each
  clock pin also carries it alone as a min and max clock tree arc.
- The port budgets of the SDC do not appear in the models. The arcs are the
  block's own share, and the top times them against its own neighbours.
- The setup and hold arcs carry the OCV derates of the SDC. The
  clock-to-output and clock tree arcs carry none, so the top must apply its
  own.
- Path exceptions that name a clock with ``-to`` are left out of the models,
  so arcs across the two clock domains can be tighter than the block needs.
  ``mc_rst_n`` has setup arcs to both clocks and no hold arc. It is
  asynchronous, and the top should bound it as the block's SDC does.
- ``scan_en``, ``test_mode`` and the unread inputs (``ahb_hburst``,
  ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``, ``req_addr[5:0]``)
  have no arcs. There is no model of the shift mode.
- No port arc passes through an SRAM. In run 21's netlist no path runs from
  an input to an SRAM input pin or from an SRAM to an output
  (``make path-classes``), so the SDC's
  SRAM derates (1.47 on late arcs, 0.90 on early arcs and 1.40 on the setup
  and hold checks, Chatham-ITC specification, section Budgets) reach no port
  arc. The SRAMs enter the models through the ``mc_clk`` tree arcs, whose
  earliest sinks are SRAM clock pins, and through the minimum period arc of
  ``mc_clk``. These rest on the typical-only SRAM views and are estimates.

The SDC copies source the sign-off command's ``sdc.tcl`` for the mean clock
arrival of their port budgets, so they read only where that command is
installed. ``func_1100.sdc`` sources ``func.sdc`` from its own folder, which
the hand-off folder does not have. Its copy is therefore built with the text
of ``func.sdc`` in place of that line, after the grade's figures, and
``make views`` stops when a copy sources any other file. The resolved SDC of
each mode is written from that copy in a session of its own, which reads the
routed database, the libraries and SPEF of both corners, and the mode's SDC
with the clocks propagated. Each budget then counts from the register clock
pin whose arrival lies nearest the mean at both corners, and the file needs
nothing but the final netlist and the kit's Liberty. The timer names the
slow library of the driving cell in each ``set_driving_cell``. That name is
taken out, so that the file also loads at the fast corner alone.
Times are in ps and capacitances in fF, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - reference pin, run 21, both grades
     - ports
   * - ``u_datapath.fill_held_node[180]$_DFF_P_/CLK``
     - every port on ``mc_clk``
   * - ``u_regs.g_pin[5].base_value[9]$_SDFF_PP0_/CLK``
     - AHB-Lite, ``fab_rst_n`` (``func`` only), ``scan_in[15]`` and
       ``scan_out[15]``

We timed run 21's layout in the router's timer at the slow corner on
sign-off's extraction, with each file of both grades in turn, each in a
session of its own. The worst setup path is the same with every file, from
``fill_node[89]`` to ``u_datapath.fill_held_node[89]``. The worst hold slack
is +31.4 ps with every file, as in sign-off at the slow corner.

.. list-table::
   :header-rows: 1

   * - worst setup slack, run 21 (ps)
     - 1.0 GHz
     - 1.1 GHz
   * - source file
     - +76.8
     - +35.8
   * - resolved file
     - +77.4
     - +36.4
   * - sign-off and ``make path-classes``
     - +76.6
     - +35.6

A session at one corner ties the budgets of the source file to other
reference pins (``u_walks.g_node_buffer[19].node[183]$_DFF_P_/CLK`` for
``mc_clk`` and ``u_regs.g_pin[6].limit_value[2]$_SDFF_PP0_/CLK`` for
``fab_clk``), which moves the figures by a fraction of a picosecond. The
resolved file reads 0.6 ps above the source file at both grades.

The models below were built by ``make views`` on sign-off's extraction of the
layout. The models of the two grades carry the same figures.

.. list-table::
   :header-rows: 1

   * - model figure, run 21, 1.0 and 1.1 GHz (ps)
     - slow
     - fast
   * - ``mc_clk`` clock tree arcs, min and max, rising, no input slew
     - 283.6, 328.4
     - 168.6, 209.6
   * - ``fab_clk`` clock tree arcs, min and max, rising, no input slew
     - 127.6, 143.6
     - 73.6, 86.5
   * - ``mc_clk`` minimum period (estimate)
     - 865.5
     - 667.4
   * - clock-to-output of ``rsp_valid``, early and late
     - 516.9, 535.5
     - 292.3, 301.7
   * - setup and hold of ``req_valid``
     - 38.0, 211.1
     - 8.8, 130.9

The clock tree arcs differ from the clock skew check's figures above, which
carry the 5% derate and the port driver. We have not reconciled the two arc
by arc.

``make views`` on run 21's layout wrote 1.1 GHz models that differ from the
1.0 GHz ones only in the library name and in the last digits of the fast
``mc_clk`` minimum period (667.40063 against 667.40070 ps). The arcs are
delays from the block's clock pins and carry neither the period nor the port
budgets. The ``mc_rst_n`` arcs came out the same as well, although its
``set_max_delay`` follows the period. Both sets are handed off so that each
grade has models named for it. Run 21's layout was closed at 1.1 GHz, and its
slow ``mc_clk`` minimum period of 865.5 ps (estimate) lies below the 909 ps
of that grade. ``make check-views`` prints this figure beside the grade's
period and leaves its judgement to sign-off.

``make check-views`` reads every view back as the table gives and prints one
line for each with its key figures. A missing or empty view, a view that its
tool cannot read, a missing tool, a session that runs past 300 s and output
that the check cannot parse all fail it. It also fails when the fast model's
clock-to-output of ``rsp_valid`` or its setup of ``req_valid`` is not below
the slow model's at the same grade. On run 21's views it passed with 19 views
and no fault, and printed the last three rows of the model table for both
grades. ``make views`` took 70 s and ``make check-views`` 145 s, with the
sign-off runs of run 21 sharing the machine. At
either corner 19 drivers have no parasitics in the SPEF, and none of them
drives a load. They are the buffers of the 15 unread inputs, the carry
outputs of three full adders and a tie cell.

Not checked
-----------

- Timing through the SRAMs, the macro power and the IR drop rest on the
  typical-only SRAM views. The constraints time the SRAMs at 1.4 times
  those views and leave their output transition typical.
- The drop is static, with ideal supplies at the M9 pins. Dynamic drop and
  electromigration were not analysed.
- Sign-off extracts both corners with one RC rule set, so the slow and fast
  SPEF are the same file and only the cells differ between the corners.
- ``make check-views`` loads the resolved SDC but does not compare its timing
  with that of the SDC it was written from. That comparison was made by hand
  on run 21's layout at the slow corner in both functional modes, and not at
  the fast corner. No chip-level timing run has used the models or the
  resolved SDC.
- The design-rule deck ran on 84 of the die's 416 windows, with the macros as
  black boxes. The kit has no LVS deck, so the layout's metal was traced to
  the cells' pins and no device was extracted. The kit has no antenna rules.
- The equivalence checks compared the netlists with the RTL only with
  ``scan_en`` low. The chains were checked by a shift simulation of the
  routed netlist on regular-VT cell models, without back-annotated delays.
- Neither the Liberty nor the SDC limits fanout.
