ECO trial
=========

Release 1.4 clocks its spare flops by domain and puts them on the scan
chains, while the ECO mapping of releases 1.3.1 and 1.3.2 took the nearest
spare flop of any domain and moved its clock onto the register's. We
reworked the mapping so that a spare flop keeps its clock, chain and scan
enable and only D and QN change, and qualified the stage on release 1.4's
routed base with a trial change of release 1.3.1's size. The trial is never
released.

The base is run 30's build, copied unchanged into the branch's build
folder, and the content stamps showed that no stage of the base would be
redone. The
stage's code is that of commit 9d61733 on branch ``s9_eco``, and every
figure below is from the final run on that build unless another run is
named.

The trial change
----------------

``CTRL.DROP_SWEEP`` is bit 3 of CTRL, read-write with reset value 0. Once
it has reached ``mc_clk``, a dropped fill (``EVENT(7)``) requests a sweep of
the tags. It follows the path of ``CTRL.FLUSH_ON_FAIL``, so it touches both
clock domains and both clock gates of the configuration transfer. The RTL
patch is ``tests/cases/eco_trial/rtl.patch``. It reads the bit back through
an OR term on ``ahb_hrdata[3]``, as release 1.3.1's patch did for bit 2, so
that the spare gates can match the RTL exactly.

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - clocked in the RTL by
     - spare flop
     - from its neighbours
   * - ``ctrl_drop_sweep``
     - ``fab_clk``
     - ``fab_clk``, with the CTRL write as enable and ``fab_rst_n`` in D
     - ``spare_f37_flop_0``
     - 14.7 um
   * - ``transfer_drop_sweep``
     - ``fab_clk``
     - the transfer clock gate (``u_gate_transfer``)
     - ``spare_f27_flop_0``
     - 7.1 um
   * - ``incoming_drop_sweep``
     - ``mc_clk``
     - the capture clock gate (``u_gate_incoming``)
     - ``spare_f10_flop_0``
     - 10.4 um

The mapping
-----------

``scripts/eco_map.py`` now reads the change from ``change.toml`` in the
change folder, which ``ECO_CHANGE`` names. The trial's file gives 13 base
signals, found by function as before, its three registers, 16 gates and the
two register inputs that move (``sweep_request`` and ``ahb_hrdata[3]``).

- A register names the base register that it is clocked as. The mapping
  traces that register's clock to its port, which gives the domain, and
  notes a clock gate on the way.
- The register takes the free spare flop of that domain nearest to the
  registers it sits beside, and is refused beyond the spare reach (25 um).
  A spare flop is free while its D is on a tie cell.
- Only D moves. QN keeps its scan net to the next flop, and the new logic
  branches from that net.
- A register behind a clock gate takes the gate's enable net (``ENA``) in
  front of D as a NAND2 and an OAI21: D = !((enable | QN) & !(enable &
  next)), which is ``enable ? next : state``. This adds the four gates of
  the two gated registers.
- The edit step refuses any line that moves a spare flop's CLK, SE, SI or
  QN.

The trial took 23 of the 662 spare cells, and 639 are left:

.. list-table::
   :header-rows: 1

   * - kind
     - taken
   * - ``SDFHx1`` (flops)
     - 3
   * - ``NOR2x1``
     - 5
   * - ``NAND2x1``
     - 4 (2 in the enable muxes)
   * - ``OAI21x1``
     - 2 (the enable muxes)
   * - ``AOI21x1``
     - 2
   * - ``AOI22x1``
     - 1
   * - ``INVx1``, ``INVx2``
     - 2, 4

The edit list that the mapping wrote is kept in
``tests/cases/eco_trial/edits.tcl``.

What failed on the way
----------------------

The first mapping placed each gate near the centre of its inputs' drivers,
as release 1.3.1's mapping did. The AOI21 and the inverter behind
``sweep_request`` went 25 um away, pulled towards the driver of the wide
``mc_reset_n`` net, and the flow's own timing at 1.1 GHz (its extraction,
slow corner) failed:

.. code-block:: text

   u_regs.sweep_request$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1140.6 1274.7 -134.1 (VIOLATED)

``sweep_request``'s next state in the base is a deep path (from
``cfg_tree_base`` through the geometry compare), and the same timing of
the base gives it +106.7 ps. We changed the placement in two steps:

.. list-table::
   :header-rows: 1

   * - placement of the gates
     - sweep_request setup at 1.1 GHz (flow timing)
   * - run 30's base, no change
     - +106.7 ps
   * - near the centre of the inputs' drivers
     - -134.1 ps
   * - near the cells each gate joins, inputs and loads, a wide base net
       counted by its pin nearest to the others
     - -63.1 ps
   * - the same, with the AOI21 and inverter given ``near =
       ["u_regs.sweep_request$"]`` in ``change.toml``
     - +45.1 ps

The second placement first stopped in the routing step, where the router
found no access point for ``spare_g15_aoi21_0/A2``. The pin had left its
group's tie net, and the pruned tie wire kept its M2 strap at y = 152.397
um, which runs over A2. A spare group's tie net that loses a pin is now
routed afresh on M2 and M3, and the second placement then routed and gave
the -63.1 ps above. A check that would route a tie afresh only where its
kept wire overlaps a lost pin flagged all five group ties of the trial, so
the simpler rule stands.

After the sign-off runs, a ``make eco`` without ``ECO_CHANGE`` copied the
unpatched sources over the trial's copy in ``build/eco/src`` before the
mapping stopped on the missing ``eco/change.toml``. ``make eco-sources
eco-synth ECO_CHANGE=tests/cases/eco_trial`` made the copy and its
synthesis again, and the netlist came out byte for byte as before, so the
sign-off figures stand. The ECO targets now stop before any stamp is
renewed when the folder holds no ``change.toml``.

Masks
-----

``make eco-masks`` gives seven masks, where release 1.3.2 changed five:

.. code-block:: text

   PASS cell instances: the same 159523 cells in the same places
   M2 drawing             308107       308381             4.646
   M3 drawing             304834       305099             9.637
   M4 drawing             139510       139508             0.024
   mask_diff: 7 masks differ: M1 M2 M3 M4 V1 V2 V3

Every new wire lies on M1 to M3 (``make eco-wires``). M4 and V3 change
because two tie nets of run 30's base reach M4. ``spare_f37_tie`` is the
tie of a flop group, whose only load was the flop's D, so its whole wire
goes, as it would under any stage. ``spare_g16_tie`` is a group tie routed
afresh. The flow notes' statement that tie nets run on M1 to M3 does not
hold on this base.

Results
-------

All from the final run on run 30's build, each sign-off run with its own
``--out`` folder and one at a time. The base column is run 30's release
check (record "Run 30: release 1.4").

.. list-table::
   :header-rows: 1

   * - figure
     - run 30's base
     - trial ECO
     - made by
   * - spares used
     - none
     - 23 (table above)
     - ``make eco ECO_CHANGE=tests/cases/eco_trial``
   * - nets changed
     - none
     - 46 (110 pin changes): 20 new nets, 16 base nets with a branch (3 of
       them the flops' scan nets), 2 base nets that lost a register input
       and were routed afresh, 8 tie nets
     - the same, and ``make eco-wires ECO_CHANGE=tests/cases/eco_trial``
   * - router violations, wiring faults
     - none
     - 0, 0 (the stage's own check)
     - ``make eco``
   * - masks
     - none
     - 7: M1, M2, M3, M4, V1, V2, V3
     - ``make eco-masks ECO_CHANGE=tests/cases/eco_trial``
   * - frozen
     - n/a
     - PASS, 5 of 5: base layers, ports, pins, pin order and outline
       unchanged, 0 cells added, removed, resized or moved
     - ``signoff run signoff/chatham_itc_eco_trial.toml --only frozen --out
       build/so_trial_frozen``
   * - equiv
     - PASS
     - PASS, 6 of 6: 20,294 next states, 20,227 clocks and resets
     - ``... --only equiv --out build/so_trial_equiv``
   * - rtl
     - PASS
     - PASS, 6 of 6, against the patched RTL
     - ``... --only rtl --out build/so_trial_rtl``
   * - setup, hold at 1.0 GHz
     - +71.2 ps, +9.8 ps
     - +71.2 ps, +10.0 ps (PASS, 36 of 36)
     - ``... --only parasitics,slack --out build/so_trial_timing_1000``
   * - setup, hold at 1.1 GHz
     - +30.2 ps, +9.8 ps
     - +30.2 ps, +10.0 ps (PASS, 36 of 36)
     - ``signoff run signoff/chatham_itc_eco_trial_1100.toml --only
       parasitics,slack --out build/so_trial_timing_1100``
   * - scan shift setup
     - +563.2 ps
     - +463.1 ps, ``snapshot_value[1][3]`` to ``ahb_hrdata[3]``
     - the same two runs
   * - crossings
     - PASS
     - PASS, 8 of 8, the trial's entry taking one crossing,
       ``spare_f27_flop_0`` (``fab_clk``) to ``spare_f10_flop_0``
       (``mc_clk``)
     - ``... --only crossings --out build/so_trial_crossings``
   * - structure
     - PASS
     - PASS, 7 of 7
     - ``... --only structure --out build/so_trial_structure``

The worst setup and hold paths are the base's own. The trial's paths were
also timed apart on sign-off's slow extraction of each layout, with the
functional SDC of each grade (our own timing run, register to register):

.. list-table::
   :header-rows: 1

   * - end
     - base at 1.0 / 1.1 GHz
     - trial ECO at 1.0 / 1.1 GHz
   * - ``sweep_request`` D
     - +204.8 / +113.8 ps
     - +146.4 / +55.4 ps
   * - ``ahb_hrdata[3]`` D (``fab_clk``, the same at both grades)
     - +696.2 ps
     - +463.1 ps

The read-back inverter in front of ``ahb_hrdata[3]`` stands 29.7 um from
its aim, because the trial's own gates took the inverters nearer to it.

Refused inputs
--------------

``make eco-refusals`` runs the mapping on each change in
``tests/cases/eco_refused`` and passes only when each is refused for the
reason in its ``refusal.txt``:

.. code-block:: text

   PASS far_domain: eco_map: FAIL register walk_flush: the nearest free spare flop of fab_clk, spare_f29_flop_0, lies 214.2 um from u_walks.g_node_buffer[12].node[456]$_DFF_P_, beyond the reach of 25 um
   PASS flop_clock: eco_map: FAIL ...: gate transfer_copy is a flop. A spare flop keeps its clock, scan input and scan enable, ...

Given the trial as a case (``ECO_REFUSED=tests/cases/eco_trial``) the
target fails with "the mapping took it". The edit step, run by hand on run
30's base with ``tests/cases/eco_refused/edit_moves_clock.tcl``, stopped at
its first line:

.. code-block:: text

   ECO: spare_f27_flop_0 is a spare flop and keeps its CLK, only D may move

Not checked
-----------

- On run 30's base the bench did not run on the patched RTL. The trial has
  no bench patch, so ``CTRL.DROP_SWEEP`` and its sweep are proved equal to
  the RTL but not simulated (see below for release 1.5's base).
- Of sign-off's checks only frozen, equiv, rtl, parasitics, slack,
  crossings and structure ran. Routing, DRC, LVS, antenna, clocks,
  electrical, power and IR did not, nor did the own checks (``make
  own-checks``) or ``make eco-views``. The stage's own check (0 router
  violations, 0 wiring faults) stands in for routing so far.
- The scan chains are unchanged by construction (no CLK, SE or SI moved),
  but the shift simulation did not run on the ECO netlist.
- On release 1.5's base, sign-off's routing (6 of 6), drc (3 of 3) and lvs
  (7 of 7) checks passed on the ECO layout (``signoff run
  signoff/chatham_itc_eco_trial.toml -j 4 --only routing,drc,lvs --out
  build/so_trial_layout``). Power, IR, clocks and electrical did not run,
  nor did the own checks.
- Release 1.4's bench on the trial's patched RTL (``--only bench --out
  build/so_trial_bench``) passed 15 of 16 items. The run
  ``test=registers,also=flush`` fails because it writes CTRL bit 3, which
  release 1.4 reserves and the trial makes ``DROP_SWEEP``:

  .. code-block:: text

     fail run/test=registers,also=flush: BENCH FAIL at 844.4 ns (mc cycle 844): register 000 reads 0000000c, expected 00000004

  The trial changes the register map and has no bench patch, so the bench
  sees the change. The sweep that the bit requests is not simulated.

Release 1.5's base
------------------

The trial ran again, unchanged, on run 31d's build, whose flow is release
1.5's (record "Runs 31a to 31e"). Release run 32 rebuilt that layout byte for byte (the same DEF and final netlist), so this is the trial on release 1.5's base. The mapping took the same
kinds of cells as on run 30's base, from other groups:

.. code-block:: text

   eco_map: spare_f28_flop_0       SDFHx1_ASAP7_75t_R      12.7 um  ctrl_drop_sweep register (fab_clk)
   eco_map: spare_f24_flop_0       SDFHx1_ASAP7_75t_R       5.9 um  transfer_drop_sweep register (fab_clk, gated by u_regs.u_gate_transfer.u_icg)
   eco_map: spare_f25_flop_0       SDFHx1_ASAP7_75t_R       5.2 um  incoming_drop_sweep register (mc_clk, gated by u_regs.u_gate_incoming.u_icg)
   eco_map: 23 spares used (2 aoi21, 1 aoi22, 3 flop, 4 inv1, 2 inv2, 4 nand2, 5 nor2, 2 oai21), 614 left

.. list-table::
   :header-rows: 1

   * - figure
     - run 31d's base
     - trial ECO
     - made by
   * - spares used
     - none
     - 23 of 637, the kinds of run 30's trial
     - ``make eco ECO_CHANGE=tests/cases/eco_trial``
   * - nets changed, router violations, wiring faults
     - none
     - 46 nets take new wires; 0, 0
     - the same
   * - masks
     - none
     - 7: M1, M2, M3, M4, V1, V2, V3 (M4 and V3 by 4 vias)
     - ``make eco-masks ECO_CHANGE=tests/cases/eco_trial``
   * - frozen
     - n/a
     - PASS, 5 of 5 (base layers, ports, pins, pin order, outline: 0 changes)
     - ``signoff run signoff/chatham_itc_eco_trial.toml --only frozen --out
       build/so_trial_frozen``
   * - equiv
     - PASS (run 32)
     - PASS, 6 of 6: 20,292 next states, 20,227 clocks and resets, 1,496
       macro inputs
     - ``... -j 2 --only equiv --out build/so_trial_equiv``
   * - rtl
     - PASS (run 32)
     - PASS, 6 of 6, against the patched RTL
     - ``... -j 2 --only rtl --out build/so_trial_rtl``
   * - setup, hold at 1.0 GHz
     - +75.1 ps, +5.8 ps
     - +75.5 ps, +5.6 ps
     - ``... -j 2 --only parasitics,slack --out build/so_trial_timing_1000``
   * - setup, hold at 1.1 GHz
     - +20.1 ps, +5.8 ps
     - +20.5 ps, +5.6 ps
     - ``signoff run signoff/chatham_itc_eco_trial_1100.toml -j 2 --only
       parasitics,slack --out build/so_trial_timing_1100``

The base figures are sign-off's on run 31d's layout (``signoff run
--record --only placement,routing,power,slack`` at each grade). A first try
at these runs, with two such runs and the trial's beside a whole sign-off,
ran the machine out of memory, and the kernel ended the routing items and
the trial's rtl check. They were run again with fewer runs at once, and the
trial's with ``-j 2``.

Running it again
----------------

On a build that holds a routed base, ``make eco eco-masks
ECO_CHANGE=tests/cases/eco_trial`` maps, edits, routes and finishes the
trial and lists its masks, and ``make eco-refusals`` runs the refused
changes. The sign-off runs are those of the results table. Every ECO
target must be given the same ``ECO_CHANGE``.
