Chatham-ITC releases 1.3 to 1.4
===============================

Release 1.3 hands Chatham-ITC, the integrity-tree shortcut cache of one DDR5
channel, to chip integration as one flat hardened level, ``chatham_itc``, on
ASAP7, with one layout signed off at two speed grades, the 1.0 GHz product
under the specification's limits and the 1.1 GHz grade under limits of its
own, as release 1.2 was. Its base layers now carry spare cells, so that a
function change found after they are made goes into the metal masks alone
(Chatham-ITC specification, section Spare cells). The RTL and the testbench
are release 1.2's. Release 1.3.1 is the first such change:
``CTRL.FLUSH_ON_FAIL`` (Chatham-ITC interface, section Flush on integrity
failure), made on release 1.3's routed layout through 19 of its spare cells
and the metal layers. Release 1.3.2 makes the same change again with an ECO
stage that keeps the base's wires, so that it reaches five masks where
release 1.3.1 reached 13.

Release 1.3 is its release commit named in the README. It was built and
signed off by run 24, a clean ``make signoff`` of commit fc0c30e on a fresh
clone with an empty build folder, which gave ``SIGNOFF PASS`` for both
configurations (run record, Runs 22 to 26). Its own checks of the clock nets
and the clock skew failed on the spare flops, whose clocks are tied low;
with both checks fixed to leave those aside, all eight own checks passed on
run 24's build. The commits after fc0c30e add documents, run records, the
recorded figures, report scripts and the ECO stage of release 1.3.1. None of
them changes the RTL, the constraints or the flow that builds the base
layout.

Release 1.3.1 is its release commit named in the README, built and signed
off by run 25, a clean ``make signoff`` of commit 8544a5f. It rebuilt the base
from ``rtl/`` and the flow, byte for byte equal to run 24's DEF and netlist,
applied the ECO and gave ``SIGNOFF PASS`` for ``signoff/chatham_itc_eco.toml``
and ``signoff/chatham_itc_eco_1100.toml``, 30 checks each, with ``frozen``
against release 1.3's base (base layers, ports, pins, pin order and outline
unchanged; no cell added, removed, resized or moved), ``equiv`` against the
changed RTL as synthesized and ``rtl`` against the changed RTL. All eight own
checks passed on run 26's ECO layout, and ``make eco-views`` on the same
layout (run 25's, byte for byte) read its 21 views back without a fault. Run 25, the first release run, failed the 1.1 GHz power and IR checks
on the workload's name, which the changed bench no longer had.

The sign-off release check (``signoff run --release``) passed for
``signoff/chatham_itc.toml`` on run 24's layout (30 passed, record 22 of 22).
It passed for ``signoff/chatham_itc_eco.toml`` on run 26's layout (31 passed,
record 28 of 28). The release checks of the 1.1 GHz configurations on runs
24 and 26 were not run in the time available. Run 29 later rebuilt run 24's
layout byte for byte, and its 1.1 GHz release check passed.

What changed in the flow:

- A hook before detailed placement places 43 groups of 14 spare cells and
  four flop groups, 634 spare cells and 133 tie cells, so that every register
  and the input logic of every SRAM pin has a spare gate and a spare flop
  within 25 um. Every repair step leaves them alone. The spare map is a
  hand-off view.
- The global route stage trims the SRAM banks on layer values fitted on the
  clock nets, and once more on the final global routes, so the data banks
  reach their planned arrival on sign-off's extraction (RF-13).
- Hold repair at global route takes the input port ends in a pass of its
  own, only those below 15 ps, which cut the hold cells at port registers
  from 1,342 to 727 (RF-14).
- Repair at global route aims 5% under the slew limit, after run 22 missed
  it by 0.7 ps on a fill input.
- The pictures and records name runs, not folders of the build machine
  (RF-12).

Release 1.4 puts ``CTRL.FLUSH_ON_FAIL`` into the RTL and the testbench and
closes what the metal-only change left open: a flushing failure poisons
every open walk (design review E-1), and the new registers and the base's
spare flops are on the scan chains (E-6). With the bit clear the block
behaves exactly as release 1.2. It is its release commit named in the
README, built by run 30, a clean ``make signoff`` of commit ea6cb1f on a
fresh clone with an empty build folder. ``signoff/chatham_itc.toml`` gave
``SIGNOFF PASS`` (29 passed). ``signoff/chatham_itc_1100.toml`` passed 28
checks; its routing check stopped on the tool's 30-minute time-out under
load and passed alone on the same layout afterwards (6 of 6). All eight own
checks passed on run 30. ``make views check-views`` read 21 views back
without a fault. The release check (``signoff run --release``) then ran on
run 30's build, one whole run at a time, and gave ``SIGNOFF PASS`` for both
configurations, 30 passed each with the record check 28 of 28, so each grade
of release 1.4 is signed off by one whole run with the release bars (run
record, Run 30: release 1.4).

What release 1.4 changes:

- ``rtl/itc_regs.sv`` holds the field, folded from release 1.3.1's patch,
  and registers the flushing failure for three edges of poison; the walk
  table and the install register take the poison at every level, and the
  lookup's reads that open walks in that window start poisoned (Chatham-ITC
  specification, section RTL freeze, and interface, section Walks across a
  flush). Six flops more; 49,634 logic cells at synthesis against 49,526.
- The testbench is release 1.3.1's, folded into ``tb/``, with the check of
  E-1 changed from "install trusted" to "install untrusted, and a failure
  answers ``RETRY``", and the flush parts ``lookup`` and ``install`` added
  (design review, section Checks of the testbench that FLUSH_ON_FAIL
  changed). Release 1.2's twelve runs hold. ``make flush-mutants`` kills 13
  of 13 mutants of the new logic; sign-off's coverage and mutants pass.
- Clock trunks route on M5 to M7, the tree stage chooses the SRAM bank taps
  and sizes on the clock layer values, hold is repaired once more on the
  final global routes, and the bank clock buffers are trimmed once more
  after detailed routing on the routed layout's own extraction (RF-17; run
  record, Runs 27a to 27e).
- Spare flops are placed by clock domain, two of each register's domain
  within the cover and three near ``fab_clk`` registers, and are clocked
  and on the chains with only D tied (RF-18, E-6).
- Release 1.3.1's patches, mutants and ECO configurations retire; the ECO
  stage stays for the next change.

Release 1.3.2 is its release commit named in the README, built by run 29,
a clean ``make signoff SIGNOFF_LAYOUT=all SIGNOFF_FLAGS=--release`` of
commit 6d92af1, in which every sign-off ran with the release bars. It
rebuilt release 1.3's base byte for byte (DEF and netlist equal to run 24's)
and made the ECO, whose DEF equals that of run 28, the stage's development
run. The base's 1.0 GHz configuration gave ``SIGNOFF PASS`` with the release
bars (30 passed, record 22 of 22). The 1.1 GHz base configuration passed 29
checks and failed the record check on the bench cycles of its workload,
which release 1.3.1 had changed, and the ECO configurations did not finish.
The figure was recorded anew, and the three open release checks then ran on
run 29's build, one whole run at a time: ``SIGNOFF PASS`` for
``signoff/chatham_itc_1100.toml`` (30 passed, record 22 of 22), and for
``signoff/chatham_itc_eco.toml`` and ``signoff/chatham_itc_eco_1100.toml``
(31 passed each, record 28 of 28, frozen 5 of 5 against release 1.3's base).
Every configuration of release 1.3.2 is so signed off with its release
check (run record, Run 28 and release run 29, section Release checks after
run 29).
All eight own checks passed on the ECO layout with its own sign-off
extraction: SLVT 7.7%, ``mc_clk`` skew 40.5 ps and 360.5 ps latest, layer RC
p90 18.8 ps, routed +4.6 ps against stage floors of -24.0, 0.2 and 2.7 ps,
and 16 chains of 1,053 to 1,278 flops shifted.

What release 1.3.2 changes:

- The ECO stage keeps every wire of the base that still serves. The edits
  change connections only (``flow/eco_edit.tcl``). A net that lost a pin
  loses only the wire that led to that pin (``scripts/eco_wires.py
  prune``). New nets, and branches from the nearest via of a base net's old
  wire to its new pins, are routed on M2 and M3 in a scratch design in
  which every other wire is held (``flow/eco_route.tcl``). The new wires are
  spliced into the edited layout, which must then show no router violation
  and no open, dead end or ring (``flow/eco_apply.tcl``).
- The same edit list (``eco/edits.tcl``) and the same 19 spares. Five masks
  change: M1, M2, M3, V1 and V2 (``make eco-masks``); ``make eco-wires``
  lists the wires kept, cut and drawn on each of the 39 touched nets.
- ``make signoff`` takes ``SIGNOFF_LAYOUT=all`` (base and ECO layout) and
  ``SIGNOFF_FLAGS=--release``.
- The recorded bench cycles of the 1.1 GHz grade are those of its
  plusargs workload (3439), which release 1.3.1 introduced.

What release 1.3.1 adds:

- ``eco/rtl.patch``: three registers (``ctrl_flush``, ``transfer_flush``,
  ``incoming_flush``), a term of the sweep request and bit 2 of the ``CTRL``
  read-back, with the reason in Chatham-ITC specification, section RTL
  freeze. The RTL was written after a review of the change at its mode
  changes and limits (E-1 to E-6 of Chatham-ITC design review).
- ``eco/tb.patch`` and ``eco/design.patch``: the field's checks within
  release 1.2's twelve runs, and ``make eco-mutants``, twelve mutants of the
  new logic, all killed.
- ``scripts/eco_map.py`` finds the thirteen base signals that the change
  needs by their function and maps the change onto the nearest free spares;
  that release's ECO stage applies the list and routes the 41 touched nets
  again.
  ``eco/edits.tcl`` is the list of run 25.
- The ECO reaches 13 masks, M1 to M7 and V1 to V6 (``make eco-masks``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
     - content
   * - RTL
     - ``rtl/``
     - eleven modules, one a file, ``WALKS`` 20; frozen at commit 6d6ede7
       and changed once since, in release 1.4 (Chatham-ITC specification,
       section RTL freeze)
   * - a metal-only change
     - ``eco/``
     - empty in release 1.4; releases 1.3.1 and 1.3.2 hold
       ``CTRL.FLUSH_ON_FAIL`` there as patches of the RTL, the testbench and
       its run list, with the edit list of the ECO
   * - testbench
     - ``tb/``, ``sim/``
     - self-checking testbench with its reference model and the twelve runs
       listed in ``design.json``, behavioural models of the two SRAM macros
       and the clock gate
   * - protocol models
     - ``model/``
     - message and pipeline models (``make model``)
   * - constraints
     - ``constraints/``
     - SDC of the ``func`` and ``shift`` modes, and ``func_1100`` for the
       1.1 GHz grade
   * - flow
     - ``flow/``, ``mk/``, ``scripts/``, ``tools/``
     - flow settings and hook scripts, generated cell lists and layer RC set
       with their generators, make includes, own checks, the SRAM margin,
       path class, hold cell and hold trace reports, and the pictures
   * - sign-off configuration
     - ``signoff/``
     - one configuration for each grade, the settings that they share, the
       locked limits, the 1.1 GHz grade's limits and the pending list
   * - test inputs
     - ``tests/``
     - four-state reset bench, scan shift bench, a planted fault and the bad
       inputs of the SRAM margin, path class, hold cell and hold trace
       reports
   * - views
     - ``build/views``, from ``make views``
     - GDS, DEF, the router's database, abstract LEF, the synthesized
       netlist, final netlists with and without supplies, slow and fast
       timing models at each grade, sign-off's SPEF, the SDC of the
       ``func``, ``func_1100`` and ``shift`` modes as written and resolved,
       and the spare map with its picture
   * - documents
     - ``doc/``, ``runs/``
     - Chatham-ITC specification, interface, integration notes, design
       review and flow notes, this note, the table of runs and the run
       records

The views are built from run 24's layout and sign-off's extraction of it.
``make views`` built them in run 24's build folder after the run, and
``make check-views`` read all 21 back without a fault. How they are
made and what they leave out is given in Chatham-ITC integration notes,
section Hand-off views.

Figures
-------

The four releases side by side, each cell at 1.0 GHz and then at 1.1 GHz
where the two differ. Figures are sign-off's, from run 24 (1.3), run 26
(1.3.1), the release checks on run 29's build (1.3.2, the ECO layout) and on
run 30's build (1.4); cells, SLVT share and hold cells come from the own
cell census, bank figures from ``make bank-arrivals`` and the classes from
``make sram-margin`` and ``make path-classes``. Figures on SRAM paths and
the IR drop are estimates. The README gives every class.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.3.1
     - 1.3.2
     - 1.4
   * - setup (SS)
     - +83.8 / +17.4 ps
     - +83.9 / +17.4 ps
     - +84.4 / +17.4 ps
     - +71.2 / +30.2 ps
   * - hold (FF)
     - +2.7 ps
     - +2.7 ps
     - +2.7 ps
     - +9.8 ps
   * - hold into data banks 0, 1 and tag banks 0, 1
     - +14.5, +2.7, +45.6, +34.5 ps
     - not measured
     - +14.5, +2.7, +45.6, +34.5 ps
     - +24.9, +32.5, +17.7, +36.3 ps
   * - worst SRAM class
     - tag write, +108.4 / +17.4 ps
     - tag write, +108.4 / +17.4 ps
     - tag write, +108.4 / +17.4 ps
     - tag to tag, +147.4 / +56.4 ps
   * - worst port class
     - fill inputs, +83.8 / +42.8 ps
     - fill inputs, +84.0 / +43.0 ps
     - fill inputs, +84.4 / +43.4 ps
     - fill inputs, +71.2 / +30.2 ps
   * - logic cells, placed cells
     - 49,526, 62,335
     - 49,526, 62,335
     - 49,526, 62,335
     - 49,634, 62,329
   * - spare cells (with ties)
     - 634 (767), all free
     - 634 (767), 19 in use
     - 634 (767), 19 in use
     - 662 (840), all free
   * - cell area
     - 11,668.1 um2
     - 11,668.1 um2
     - 11,668.1 um2
     - 11,716.2 um2
   * - power on the workload
     - 160.6 / 176.3 mW
     - 160.6 / 176.3 mW
     - 160.6 / 176.3 mW
     - 160.4 / 176.1 mW
   * - SLVT share, hold delay cells
     - 7.7%, 4,885
     - 7.7%, 4,885
     - 7.7%, 4,885
     - 3.7%, 3,870
   * - static IR drop, VSS
     - 1.75% / 1.92%
     - 1.75% / 1.92%
     - 1.75% / 1.92%
     - 1.75% / 1.92%
   * - masks changed from the base
     - none (full set)
     - 13
     - 5
     - none (full set)

The main figures of run 24, from sign-off's reports and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup (SS)
     - +83.8 ps, ``fill_valid`` to the fill clock gate
     - +17.4 ps, a tag write enable
   * - hold (FF)
     - +2.7 ps
     - +2.7 ps
   * - port skew
     - 12.5 ps (limit 50)
     - 12.5 ps (limit 45.5)
   * - power on the workload (macros)
     - 160.6 mW (145.6 mW)
     - 176.3 mW (159.8 mW)
   * - static IR drop, VSS
     - 1.75%
     - 1.92%
   * - cells
     - 49,526 logic, 62,335 placed, of which 634 spare and 133 tie cells
     - the same layout
   * - cell area, utilization
     - 11,668.1 um2, 63.7%
     - the same layout
   * - SLVT share, hold delay cells
     - 7.7%, 4,885
     - the same layout
   * - mc_clk tree (own check, SS)
     - 40.6 ps global skew, 360.5 ps latest
     - the same tree
   * - layer RC p90, stage margins
     - 18.5 ps; routed +4.6 ps against floors of -24.0, 0.2 and 2.7 ps
     - at the grade that the flow closes

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

The README lists them. In release 1.3, against release 1.2, the data banks
reach their planned clock arrival on the extraction, tag bank 0 lands 7.2 ps
early and sets the 1.1 GHz slack, and the hold slack fell to +2.7 ps, into a
data SRAM clocked later; the spare flops stay off the scan chains. Releases
1.3.1 and 1.3.2 keep release 1.3's base. Release 1.4 brings every bank
within 4.0 ps of its plan with hold into each bank of 17.7 ps or more, and
puts the spare flops on the chains. Its data to response class lost 61 ps
against run 24, on an unbuffered SRAM output wire to a response register
placed by the far bank (run record, Run 30: release 1.4).

Not run
-------

- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``), so run 24 includes neither. The model figures in
  Chatham-ITC specification, section Order decisions, are not run 24's.
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed. The SRAM figures at
  1.1 and 1.4 times typical come from scaled typical views.
- The design-rule deck ran on 84 of the die's 416 windows. The kit has no
  LVS deck, so no device was extracted, and it has no antenna rules.
- No chip-level timing run has used the views.
- The ECO stage has not run on release 1.4's base. ``scripts/eco_map.py``
  must first keep a spare flop's clock, chain and scan enable.
