Chatham-ITC release 1.5
=======================

Release 1.5 hands Chatham-ITC, the integrity-tree shortcut cache of one DDR5
channel, to chip integration as one flat hardened level, ``chatham_itc``, on
ASAP7, with one layout signed off at two speed grades, the 1.0 GHz product
under the specification's limits and the 1.1 GHz grade under limits of its
own. The RTL and the testbench are release 1.4's. The release fixes four
faults that a read of release 1.4's flow found, each at its cause, and lays
the base outline out again with the fixed flow. The flow comes out ready to
take a second outline for the derivative that follows.

Release 1.5 is its release commit named in the README, built and signed off
by run 32, a clean ``make signoff SIGNOFF_FLAGS=--release`` of that commit
on a fresh clone with an empty build folder. It rebuilt run 31d's layout byte for byte
(the same DEF and final netlist) and gave ``SIGNOFF PASS`` with the release
bars for ``signoff/chatham_itc.toml`` and ``signoff/chatham_itc_1100.toml``,
30 checks passed each and the record check 28 of 28, so both grades are
signed off by one clean run. All eight own checks passed on run 32, the
layer RC fit (p90 21.6 ps, within 30 ps) and the stage margins (routed
+11.7 ps against floors of -11.7, 7.0 and 6.6 ps) among them.
``make views`` built the hand-off views on run 32's build after the run, and
``make check-views`` read all 21 back without a fault (Chatham-ITC
integration notes, section Hand-off views).

What changed in the flow
------------------------

- The last hold repair's pass at the SRAM inputs takes the macro input pins
  from the timer. In release 1.4 it compared the database's escaped
  instance names with the timer's, matched none, and repaired nothing. It
  now logs the ends below its margin before and after, and says so when it
  finds none (run 32: 1,472 macro input ends read, none below 15 ps).
- The response register, skid queue and bank mux of each slice are held in
  the middle band, in the column of the slice's two macros, as the
  specification's First floorplan plans. Every read bus bit has a buffer
  beside its macro pin, so no macro output drives a long wire. In run 30 a
  read bus net ran 259.3 um with 57.3 fF; in release 1.5 the longest runs
  12.1 um (``make read-buses``).
- Placement times each SRAM bank at its planned clock arrival. With the
  slices held, placement reads about -2 ps against run 30's -107.8 ps, whose
  worst paths ran through the scattered response mux.
- The stage margins are 10, 20 and 15 ps for placement, the tree and global
  route, from the drift of runs 31d and 31e, two runs of this flow with
  different placement seeds. The tree and global route stages keep
  repairing to 20 and 10 ps under names of their own.
- The outline's targets (56%, a height of 1.6 times the width) and its
  frozen die and core stand in ``flow/outline_base.mk``, which
  ``flow/config.mk`` includes by the name in ``OUTLINE``. The floorplan hook
  and ``make check-floorplan`` read the targets from it, so a derivative on a
  smaller outline adds ``flow/outline_NAME.mk`` and runs with
  ``OUTLINE=NAME``.
- The ECO mapping keeps a spare flop's clock, scan chain and scan enable and
  moves only D and QN, with a gated register's enable as a mux in front of
  D. The change comes from a folder (``ECO_CHANGE``), and the stage refuses
  a change that would move a spare flop's clock.

The run records "Runs 31a to 31e" and "ECO trial" give the causes, the
tries that failed and the figures.

The ECO stage on release 1.5's base
-----------------------------------

A trial change of release 1.3.1's size, ``CTRL.DROP_SWEEP`` in
``tests/cases/eco_trial`` (three registers in two clock domains, two behind
clock gates), ran on run 31d's base, which run 32 rebuilt byte for byte. It took 23 spare cells
(3 flops, 5 NOR2, 4 NAND2, 2 OAI21, 2 AOI21, 1 AOI22, 6 inverters), changed
46 nets with no router violation or wiring fault, and changed seven masks
(M1 to M4, V1 to V3). Sign-off's frozen, equiv and rtl checks passed on the
ECO layout, each in a run of its own, and its setup and hold were +75.5 and
+5.6 ps at 1.0 GHz and +20.5 and +5.6 ps at 1.1 GHz. The trial tests the flow
and is not released. The README says how to run it.

Figures
-------

Releases 1.4 and 1.5 side by side at both grades. Figures are sign-off's,
from run 30's release checks (1.4) and run 32 (1.5); cells, SLVT share and
hold cells come from the own cell census, bank figures from ``make
bank-arrivals``, the classes from ``make sram-margin`` and ``make
path-classes``, the read bus figures from ``make read-buses``, and the
stage slacks from the flow's stage slack file. For release 1.5 the bank,
class and read bus figures were timed on run 31d's layout, which run 32
rebuilt byte for byte, with sign-off's extraction of that layout.
Figures on SRAM paths, the macro power and the IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (run 30), 1.0 / 1.1 GHz
     - 1.5 (run 32), 1.0 / 1.1 GHz
   * - setup (SS)
     - +71.2 / +30.2 ps
     - +75.1 / +20.1 ps
   * - hold (FF)
     - +9.8 ps
     - +5.8 ps
   * - hold into data banks 0 and 1, tag banks 0 and 1 (FF)
     - +24.9, +32.5, +17.7, +36.3 ps
     - +25.8, +29.9, +38.1, +30.8 ps
   * - bank clock arrival against plan (SS)
     - +2.6, +0.8, +4.0, +1.9 ps
     - +0.5, +2.6, -0.0, +0.5 ps
   * - worst SRAM class at 1.1 GHz
     - tag to data +70.7 ps; data to response register +58.2 ps
     - tag to data +53.8 ps; data to response register +73.9 ps
   * - worst port class at 1.1 GHz
     - fill inputs +30.2 ps
     - ``rsp_ready`` into the response register +20.1 ps
   * - stage slacks at 1.1 GHz: placement, tree, global route, routed
     - -107.8, +26.8, +21.3, +23.7 ps; floors -132.8, +6.8, +11.3 ps
     - -1.7, +27.0, +21.6, +11.7 ps; floors -11.7, +7.0, +6.6 ps
   * - layer RC p90
     - 24.1 ps
     - 21.6 ps
   * - logic cells, placed cells
     - 49,634, 62,329
     - 49,634, 64,831
   * - hold delay cells
     - 3,870
     - 3,963
   * - spare cells (with ties)
     - 662 (840)
     - 637 (812)
   * - cell area, wire length
     - 11,716.2 um2, 997,139 um
     - 11,954.9 um2, 1,064,936 um
   * - power on the workload
     - 160.4 / 176.1 mW
     - 161.3 / 177.0 mW
   * - SLVT share
     - 3.7%
     - 4.4%
   * - static IR drop, VSS
     - 1.75% / 1.92%
     - 1.75% / 1.92%
   * - longest read bus net from a macro; farthest response bit from its
       macro pin
     - 259.3 um, 57.3 fF, 231.3 ps of wire; 283.7 um
     - 12.1 um, 2.3 fF, 0.6 ps of wire (149.6 um from its buffer); 158.3 um

Pending
-------

The sign-off pending list holds no row, and neither does the testbench's.

Known weaknesses
----------------

The README lists them. Against release 1.4, the response slices now sit
where the floorplan plans them and the read buses are buffered, which costs
about 2% of cell area and 7% of wire. The hold slack at the fast corner is
+5.8 ps, below release 1.4's +9.8 ps, and the SRAM pass found nothing to
repair. The stage margins rest on two runs.

Not run
-------

- ``make signoff`` does not run ``make ci`` or the protocol models
  (``make model``).
- The SRAM views are typical only. The slow and fast corners of the SRAMs,
  dynamic drop and electromigration were not analysed.
- The design-rule deck runs on part of the die's windows, the kit has no
  LVS deck and no antenna rules.
- No chip-level timing run has used the views.
- The ECO trial has no bench patch, and release 1.4's bench fails on it in
  the one run that writes the CTRL bit that the trial takes. Its power, IR,
  clock and electrical checks and the own checks did not run; its routing,
  drc and lvs checks passed on run 31d's base.
- No layout on a second outline was made; only the base outline's file
  exists.
