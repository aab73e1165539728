Runs 22 to 26: spare cells and a metal-only ECO
===============================================

Release 1.3 puts spare cells into the base layers, and release 1.3.1 adds
``CTRL.FLUSH_ON_FAIL`` to release 1.3's routed layout through the metal
layers alone. Run 24 is release 1.3 and run 26 release 1.3.1. The RTL of the
base and its testbench are release 1.2's.

Run 22: the first base with spare cells
---------------------------------------

Run 22 is ``make signoff`` of commit 294b14f, the first layout with the spare
cell stage (39 groups and four flop groups, 699 cells with their ties). Its
1.0 GHz sign-off failed one check, and the 1.1 GHz run was stopped once the
fix was known:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_datapath.fill_held_node[335]$_DFF_P_/D 0.3207 ns (at most 0.32), input900/Y 0.3201 ns (at most 0.32)

The fill input buffer drove its register 0.7 ps over the slew limit on the
extraction, where the flow's global-route estimate had read it under.
Repair at global route now aims 5% under the limit (``repair_design
-slew_margin 5``), and no pin was over in runs 23 and 24.

Structure, equivalence and the rtl check passed with the spare cells and no
exception: unread spare outputs and tied inputs are not faults to the
structure check. Run 22's base carried the ECO's development (below).

Run 23: the review findings at their cause
------------------------------------------

Run 23 (commit b63e558) adds the fixes of RF-13 and RF-14 and the slew
margin. Both grades gave ``SIGNOFF PASS`` (29 passed each). Two own checks
failed on the spare flops, whose clocks are tied low:

.. code-block:: text

   FAIL spare_g36_flop_0 (SDFHx1_ASAP7_75t_R) is reached by neither clock
   FAIL clock nets: 53 faults
   FAIL func slow: 53 registers that no clock reaches

Both checks now leave aside a ``spare_`` flop whose clock pin sits on a tie
cell's net, and still fail on a spare flop whose clock goes anywhere else
(shown on a copy of run 23's netlist with ``spare_g00_flop_0/CLK`` on an
unknown net: ``FAIL spare_g00_flop_0 (SDFHx1_ASAP7_75t_R) is reached by
neither clock``). The spare map then read one SRAM input inverter 25.4 um
from its nearest spare, over the 25 um reach: repair had moved it after the
spare stage. The cover now keeps 6 um in hand instead of 4, which took the
groups from 37 to 43.

Run 24: release 1.3
-------------------

Run 24 is a clean ``make signoff`` of commit fc0c30e from a fresh clone with
an empty build folder.

.. code-block:: text

   SIGNOFF PASS chatham_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS chatham_itc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its own checks ran with the scripts of run 24 and failed the clock net and
clock skew checks on the spare flops, as run 23 had. Run again with the fixed
scripts on the same build (commit 11cee73, whose flow inputs equal
fc0c30e's), all eight passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 21)
     - release 1.3 (run 24)
   * - setup at 1.0 / 1.1 GHz (SS)
     - +76.6 / +35.6 ps
     - +83.8 / +17.4 ps
   * - hold (FF)
     - +10.5 ps
     - +2.7 ps
   * - placed cells, cell area
     - 62,220, 11,651.5 um2
     - 62,335 with 767 spare and tie cells, 11,668.1 um2
   * - SLVT share
     - 8.4%
     - 7.7%
   * - hold delay cells (``make hold-cells``)
     - 5,101
     - 4,885
   * - power at 1.0 / 1.1 GHz
     - 160.8 / 176.5 mW
     - 160.6 / 176.3 mW
   * - IR drop at 1.0 / 1.1 GHz (VSS)
     - 1.75 / 1.92%
     - 1.75 / 1.92%
   * - layer RC p90, stage margins
     - 19.7 ps, routed +29.0 ps
     - 18.5 ps, routed +4.6 ps against floors -24.0, 0.2, 2.7 ps

At 1.1 GHz the worst path is the tag write enable of tag bank 0, from
``u_lookup.s1_set[0][0]`` (+17.4 ps, an estimate on the SRAM views). Tag
bank 0 lands 7.2 ps before its plan on the extraction (below), and a tag
write is captured at the macro's clock, so it lost that much.

Spare cells
~~~~~~~~~~~

Run 24 placed 43 groups by the cover and the four flop groups: 634 spare
cells (59 flops) and 133 tie cells. ``flow/spare_map.py`` on run 24's final
DEF:

.. code-block:: text

   all but ties                 634       0     634
   PASS registers to the nearest spare flop: 20.0 um at most at (117.2, 182.9) (reach 25 um)
   PASS registers to the nearest spare gate: 19.2 um at most at (127.6, 106.2) (reach 25 um)
   PASS SRAM input logic to the nearest spare gate: 18.5 um at most at (58.0, 126.0) (reach 25 um)

By region, 27 groups sit among walk table registers alone, 13 among the walk
table and the datapath, and 5 among the AHB registers (3 on ``fab_clk``).

RF-12: machine paths
~~~~~~~~~~~~~~~~~~~~

The clock tree and congestion pictures named the build folder in their
captions, and the hold record of runs 13 and 17 gave the build folders of
those runs. The picture scripts now take the run and stage from
``PICTURE_RUN`` (``make run-pictures PICTURE_RUN="run 24"``), and the record
names the release runs instead of folders. Both pictures in ``images/`` are
redrawn from run 24.

RF-13: SRAM bank arrivals on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 21's global-route estimate, compared with sign-off's extraction net by
net, read the clock nets' capacitance 22% high (0.143 to 0.155 fF/um
extracted on the double-spaced trunks and the leaves, against 0.167 to
0.174 fF/um in the set fitted on signal nets) and the trunks' resistance 22%
high (global routes put them on M4 where detailed routing used M6). The tree
therefore read 42.5 ps late on the estimate, and the data banks 9.2 and 3.3 ps
later than the register mean. A second cause: the trim ran on global routes
that the full route after repair replaced.

``make layer-rc`` now also fits the clock nets (``flow/clock_layer_rc.tcl``,
from run 21's routes), the global route stage trims the banks on those
values and puts the signal values back for repair, and the banks are trimmed
once more on the final global routes. ``make bank-arrivals`` measures each
bank as the trim does, on sign-off's extraction (ps from the mean register
arrival, slow corner):

.. list-table::
   :header-rows: 1

   * - bank
     - plan
     - run 21
     - run 23
     - run 24
   * - data bank 0
     - +20
     - +9.7
     - +9.9
     - +20.3
   * - data bank 1
     - +20
     - +10.7
     - +20.6
     - +23.8
   * - tag bank 0
     - 0
     - -0.5
     - -6.1
     - -7.2
   * - tag bank 1
     - 0
     - +0.9
     - -3.7
     - -0.5

The data banks now reach their plan within 3.8 ps on run 24. Tag bank 0
reads 2 to 4 ps late on the clock values and lands 6 to 7 ps early; no trim
is made on the extraction itself, and this is listed in the README.

RF-14: hold repair on the fill inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair at global route answered the slow and fast corners of
``func_1100.sdc`` on the global-route estimate with a 10 ps hold margin. Of
the 568 fill ends, 533 already met 10 ps at both corners before it, and 308
of its 334 resized port buffers sat at ends with 10 to 30 ps: the router's
hold repair pads ends that already meet the margin. Undoing all 308 on run
21's layout left every fill end met on sign-off's extraction (7.8 ps at the
least), and undoing the 265 at ends with 15 ps or more left 11.9 ps. Port
ends are now repaired in a pass of their own that takes only the ends below
``PORT_HOLD_MARGIN`` (15 ps), after the register ends.

Hold cells by the worst path through each (``make hold-trace`` on the
extraction of each run):

.. list-table::
   :header-rows: 1

   * - path
     - run 21
     - run 24
   * - input ports (of which fill)
     - 1,425
     - 765 (688)
   * - SRAM inputs
     - 578
     - 628
   * - register to register
     - 3,097
     - 3,489
   * - total
     - 5,101
     - 4,885

The input port cells fell by 660. Register-to-register cells rose by 392 and
SRAM input cells by 50, with the data banks clocked 10 ps later than in run
21, and the worst hold slack fell from +10.5 to +2.7 ps, at the fast corner
from ``u_lookup.s2_way[1][1]`` to a data bank 1 address pin.

The ECO of release 1.3.1
------------------------

The change (``CTRL.FLUSH_ON_FAIL``, Chatham-ITC interface, section Flush on
integrity failure) was specified first, and one review of it at mode changes
and limits gave E-1 to E-6 of Chatham-ITC design review before the RTL was
written. The RTL patch adds three registers, a term of the sweep request and
bit 2 of the ``CTRL`` read-back, each written so that its next state is a
function of signals that the base already has. The testbench patch adds the
field's checks within release 1.2's twelve runs: the first version ran 19,
and sign-off refused it (``fail bench/runs: 19 runs (at most 12)``), so the
flush run and the runs with the bit set now run as second passes of the
existing ones.

The first mapping, on run 22's base, found all thirteen base signals by
function, used 19 spares (3 flops, 6 inverters, 5 NOR2, 2 NAND2, 2 AOI21 and
an AOI22) and routed 41 nets again with no violation after the second
detailed routing pass. Its first try stopped at once:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_ahb_flop_3

since every spare is do-not-touch. The ECO now lifts the flag on each spare
that it uses and keeps it on the tie nets of the rest. Sign-off's logic
checks of that ECO layout passed (``signoff run --only logic``): equiv,
rtl, structure, crossings with the new spare flop named, and frozen. The
equivalence tool, run beside it on the same netlist and RTL, ended without
an answer (exit 2: registers without a partner in the new logic), which
decides nothing; sign-off's equiv is the check that counts.

Keeping the new routes on M5 and below was tried with
``set_routing_layers`` before the incremental global route. The new wires
still reached M6 and M7, and when the same narrower range was left in place
for detailed routing it redrew every wire above it (over 150,000 markers),
so the ECO routes on M2 to M7 like the base.

``make eco-mutants`` plants twelve one-line mutants in the new logic, each of
which must fail a bench run. All twelve were killed (10 minutes), and a
mutant that changes only a comment was reported as a survivor and failed the
target.

.. list-table::
   :header-rows: 1

   * - mutant
     - killed by
   * - ``ctrl_flush`` held on a CTRL write
     - ``test=writes +flush=both``
   * - ``ctrl_flush`` from ``hwdata[1]``
     - ``test=writes +flush=both``
   * - ``ctrl_flush`` reset to 1
     - ``test=registers +also=flush``
   * - ``ctrl_flush`` out of the reset
     - ``test=registers +also=flush``
   * - ``transfer_flush`` from ``ctrl_enable``
     - ``test=writes +flush=both``
   * - ``incoming_flush`` stuck at 1
     - ``test=writes +flush=both``
   * - sweep request without ``incoming_flush``
     - ``test=writes +flush=both``
   * - sweep request on ``event_pulse[6]``
     - ``test=writes +flush=both``
   * - read-back of ``ctrl_flush`` instead of the next value
     - ``test=registers +also=flush``
   * - read-back on the ``STATUS`` address
     - ``test=hits +flush=both``
   * - read-back in bit 3
     - ``test=registers +also=flush``
   * - read-back dropped after a CTRL write
     - ``test=registers +also=flush``

The term of the sweep request outside the reset has no mutant of its own,
since it would change lines that the patch does not touch.

Run 25: the ECO of release 1.3.1, first release run
---------------------------------------------------

Run 25 is a clean ``make signoff`` of commit 8544a5f, which signs off the ECO
layout. It rebuilt the base byte for byte equal to run 24's final DEF and
netlist, generated the same edit list as ``eco/edits.tcl``, and routed the
41 touched nets with no violation left after the second pass. The 1.0 GHz
configuration gave ``SIGNOFF PASS`` with 30 checks, frozen included. The
1.1 GHz configuration failed two checks on its configuration:

.. code-block:: text

   ERROR power        0 of 1 items passed
           error run: power.workload is plusargs, or one of the bench's runs: test=hits,flush=both, ...
   SIGNOFF FAIL chatham_itc_eco_1100 (not signed off): 28 passed; failed: power, ir

The grade's workload was named as the bench run ``test=workload`` with the
period added, and the ECO's bench runs the workload as
``test=workload,flush=both``, so the name matched no run. The workload is
now given as plusargs (``+test=workload +period_ns=0.909``), which both
benches take. Every other check of the grade passed: setup +17.4 ps (the tag
write enable, as in the base) and hold +2.7 ps.

Run 26: release 1.3.1
---------------------

Run 26 is a clean ``make signoff`` of commit 284e08b, with the workload given
as plusargs. Its base layout and its ECO layout equal runs 24's and 25's byte
for byte (DEF and netlists), so the path classes, the spare map and the
views that were made on run 25's ECO layout hold for it.

Both ECO configurations gave ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS chatham_itc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS chatham_itc_eco_1100: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup (SS)
     - +83.9 ps, ``fill_valid`` to the fill clock gate
     - +17.4 ps, the tag bank 0 write enable
   * - hold (FF)
     - +2.7 ps
     - +2.7 ps
   * - power on the workload (macros)
     - 160.6 mW (145.6 mW)
     - 176.3 mW (159.8 mW)
   * - static IR drop, VSS
     - 1.75% (12.2 mV)
     - 1.92% (13.4 mV)
   * - port skew
     - 12.5 ps
     - 12.5 ps

All eight own checks passed on run 26's ECO netlist, DEF and extraction
(and on run 25's before). ``make eco-views`` on run 25's ECO layout, equal
to run 26's byte for byte, read 21 views back with no fault, the
spare map included. The base's 1.1 GHz configuration with the workload as
plusargs was checked on run 24's build (``signoff run --only power,ir``):
power 176.31 mW, both checks passed, as in run 24.

What the ECO changed, from sign-off's frozen check of run 26 and
``make eco-masks``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - base layers, ports, pins, pin order, outline
     - 0 changes each
   * - nets routed again
     - 41: the 19 new nets ``eco_*``, the 16 base nets that gained or lost a
       pin, the tie nets of the 4 spare groups used, and 2 nets beside them
       that detailed routing redrew
   * - masks that differ from the base
     - 13: M1 to M7 and V1 to V6; 775 via instances and the wires of the
       touched nets
   * - spare cells used
     - 19: 3 ``SDFHx1``, 4 ``INVx1``, 2 ``INVx2``, 5 ``NOR2x1``, 2
       ``NAND2x1``, 2 ``AOI21x1``, 1 ``AOI22x1``
   * - spare cells left
     - 615 of 634, and every tie cell

After the change the nearest free spare flop is up to 36.7 um from a
register near the AHB registers, where the change took the flop group's
flops; every register keeps a free spare gate within 19.2 um.
