Chatham-ITC integration notes
=============================

Chatham-ITC is placed once for each DDR5 channel, twelve times on the die. It
sits between the protection pipeline on its west edge, the MAC engine on its
east edge and the fabric on its south edge. Port behaviour is given in
Chatham-ITC interface. This note gives what the neighbours and software must
do for it to work. Figures marked as estimates have not been given by a run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - rule
     - minimum low time
   * - ``mc_clk``
     - memory controller clock
     - 1.0 GHz, shared with the protection pipeline and the MAC engine
     - not applicable
   * - ``fab_clk``
     - fabric clock
     - 400 MHz, asynchronous to ``mc_clk``
     - not applicable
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

- After ``mc_rst_n`` the block sweeps its tags and takes one configuration
  transfer before ``req_ready`` can rise, about 90 ``mc_clk`` cycles after
  release (estimate).
- ``fab_rst_n`` alone disables the block at once. Open walks finish.
- In the two or three ``mc_clk`` edges after ``mc_rst_n`` falls, the ports act
  as before, and a transfer taken then is lost with the rest of the state.
  The neighbours on ``mc_clk`` must be reset with ``mc_rst_n`` as well.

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

The MAC engine takes the miss port and drives the fill port.

- For each miss it reads the node at ``miss_addr``, verifies its MAC with
  ``miss_counter``, or with its own root counter for the top-level node when
  ``miss_root`` is set, and returns the node with ``fill_addr`` equal to
  ``miss_addr`` and ``fill_walk`` equal to ``miss_walk`` (0 to 19). Fills may
  return in any order and with any latency.
- It sends exactly one fill for each miss. A second copy could match a later
  miss of the same walk entry at the same address and install an old node as
  trusted. The block cannot detect this (Chatham-ITC design review, row M-1).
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
- Its miss and fill channel is reset with ``mc_rst_n``, and it drops the fills
  of misses sent before that reset. The block cannot tell such a fill from one
  for a new walk at the same entry and address. This rule is open in Chatham-ITC
  design review, row R2-5.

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
#. Write ``CTRL.ENABLE``. The block sweeps its tags first (64 ``mc_clk``
   cycles) and then accepts requests.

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

Pins and budgets
----------------

Budgets count from the mean clock arrival at the block's port registers. The
outside share is what the neighbour may use of the cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - pins
     - input budget
     - output budget
     - load
   * - request
     - west
     - ``mc_clk``
     - 55
     - 400 ps
     - 450 ps
     - 10 fF
   * - response
     - west
     - ``mc_clk``
     - 523
     - 400 ps
     - 450 ps
     - 10 fF
   * - miss
     - east
     - ``mc_clk``
     - 113
     - 550 ps
     - 550 ps
     - 20 fF
   * - fill (with ``fill_rewriting``)
     - east
     - ``mc_clk``
     - 567
     - 550 ps
     - 550 ps
     - 20 fF
   * - AHB-Lite
     - south
     - ``fab_clk``
     - 94
     - 1.25 ns
     - 1.25 ns
     - 10 fF
   * - clocks, resets, test
     - south
     - not applicable
     - 38
     - 2.5 ns in shift mode
     - 2.5 ns in shift mode
     - 10 fF

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``. The edges
carry 578 pins on the west, 680 on the east and 132 on the south. Signals
stay on M1 to M7. M8 and M9 carry only power.

Power
-----

The block's grid is fed over its own M9 pins. The macros take about 76 mW
(16 x 4 mW and 8 x 1.5 mW), plus the logic. The static drop within the block
must stay within 3% on each rail, the specification's limit for this level.
The drops of the levels add, so the chip's grid above the block must keep to
its own share.

Scan and test
-------------

- There are 16 scan chains, inserted after synthesis. Chains 0 to 14 run on
  ``mc_clk`` and chain 15 on ``fab_clk``, and no chain mixes clocks.
- ``scan_in[k]`` and ``scan_out[k]`` belong to chain ``k``. In the RTL the
  outputs are tied low.
- In shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` high,
  which also opens every clock gate.
- ``test_mode`` makes the ``mc_clk`` logic take ``mc_rst_n`` directly,
  without its synchronizer, and each side take the other side's reset pin
  directly. A reset in test mode must then span one
  ``mc_clk`` rising edge with setup and hold.
- ``scan_en`` and ``test_mode`` are held low in functional mode.

Hand-off views
--------------

``make views`` builds the hand-off views from the final layout into
``build/views``, and builds the layout first when it is out of date. On a
routed layout it takes about 20 seconds.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``chatham_itc.gds``
     - merged layout with the cells and macros
   * - ``chatham_itc.def``
     - routed layout, for tools other than the router
   * - ``chatham_itc.odb``
     - routed database in the router's own format, which only the router reads
   * - ``chatham_itc.lef``
     - abstract with every pin, the M9 supply pins and blockages on M1 to M9
   * - ``chatham_itc.v``
     - routed netlist with scan, without physical cells
   * - ``chatham_itc_pg.v``
     - the same netlist with supply connections and the fill, tap and decap cells
   * - ``chatham_itc_slow.lib``, ``chatham_itc_fast.lib``
     - timing models of the ports in the ``func`` mode, one for each corner
   * - ``chatham_itc_slow.spef``, ``chatham_itc_fast.spef``
     - extracted parasitics of the routed block
   * - ``chatham_itc_func.sdc``, ``chatham_itc_shift.sdc``
     - constraints of the two modes, as in ``constraints/``

The abstract blocks every layer that the layout uses over the whole outline,
so the pins are its only openings. Signal pins are on M4 to M6 at the edges.

We write each timing model in a session of its own, with only that corner's
Liberty loaded and the routed clock tree propagated. With both corners in one
session the fast model can take the slow corner's clock-to-output, which
hides hold misses at the top. The models read the
``func`` constraints without the ``set_driving_cell`` line, since the port
driver must not be counted into the block's arcs. The present models came out
the same with and without that line. Note the following:

- The setup and hold arcs carry the OCV derates of the SDC. The
  clock-to-output and clock tree arcs do not.
- Path exceptions that name a clock with ``-to`` are left out of the models,
  so arcs across the two clock domains can be tighter than the block needs.
- Both SPEF files are the flow's single extraction, one RC set for both
  corners. ``VIEWS_SLOW_SPEF`` and ``VIEWS_FAST_SPEF`` take per-corner
  extractions in their place.
- The SDC copies source the sign-off command's ``sdc.tcl`` for the mean clock
  arrival of their port budgets.

``make check-views`` reads the views back. It loads the abstract with the
technology LEF and compares its outline and pins with the DEF, and loads each
model into the timer. It fails when a pin, a clock pin, an obstruction layer
on M1 to M9 or a figure is missing, and when the fast model's clock-to-output
of ``rsp_valid`` is not below the slow model's. It prints that figure and the
setup of ``req_valid`` at each corner.

``VIEWS_LAYOUT`` points ``make views`` at the layout folder of another routed
run, which is then read and never written.
