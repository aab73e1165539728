# Chatham-ITC

Chatham-ITC is the integrity-tree shortcut cache of a server processor's secure
memory controller, one per DDR5 channel. It keeps verified 512-bit counter
nodes of the 8-ary integrity tree in two banks of SRAM, so that a read walks
up only to the first trusted ancestor and sends just the levels below it to
the MAC engine. Writes clear trust on every cached ancestor, and hot subtrees
can be pinned. The block is one flat hardened level, `chatham_itc`, on ASAP7:
about 49,000 cells and 24 SRAM macros, with an AHB-Lite register slave on a
400 MHz fabric clock. Each layout is signed off at two speed grades, the
1.0 GHz product and a 1.1 GHz grade, and carries spare cells so that a
function change can be made in the metal layers alone. The block is laid
out on two outlines from the same RTL: the base (56% starting utilization,
the default) and a compact derivative at 60%, whose die is 6.3% smaller.
Release 1.8 keeps STATUS.MC_IDLE set through every `mc_clk` reset while
nothing is open, so that geometry writes there end with OKAY, and lays out
and signs off both outlines anew on that RTL at both grades.

<img src="doc/images/chatham_itc.png" width="240" alt="Placement of chatham_itc on the base outline: the 24 SRAM macros in a north and a south bank, and the standard cells coloured by unit"> <img src="doc/images/chatham_itc_compact.png" width="232" alt="Placement of chatham_itc on the compact outline, at the same scale">

Left, the base outline, and right, the compact outline at the same scale:
run 49's layouts (release 1.8). Both are drawn without routing by `make
readme-picture` (`OUTLINE=compact` for the
second). Grey
boxes are the data SRAMs and hatched boxes the tag SRAMs, with bank 0 in the
south and bank 1 in the north. Cells take the colour of their unit, and logic
that synthesis left unnamed takes the unit of the registers that it feeds.
Cells inserted by the flow, the spare cells among them, are dark grey. The
ticks outside the edge are the pins (red for the clocks). The routed clock
tree, the global route's congestion and the spare cell groups are pictured in
`runs/images`.

| front end | lookup | datapath | walk table | trust clearer | registers | other |
|---|---|---|---|---|---|---|
| red | sky blue | orange | green | pink | yellow | dark grey |

## Releases

| release | commit | run | signed off |
|---|---|---|---|
| 1.8 | the commit titled "Release 1.8 of Chatham-ITC" | run 49, clean `make layout` runs on fresh clones with empty build folders: the base at commit fa45bec and the compact derivative (`OUTLINE=compact`) at commit ee72129, the last commits that change an input of each layout | both outlines at 1.0 GHz and 1.1 GHz, each configuration by one whole `signoff run --record` on run 49's builds, one at a time (`SIGNOFF PASS`, 29 passed each), and then by one whole `signoff run --release` each on the same builds, one at a time (`SIGNOFF PASS`, 30 passed, record 28 of 28, each) |
| 1.7 | the commit titled "Release 1.7 of Chatham-ITC" | run 45, a clean `make layout` of commit 75cd220 on a fresh clone with an empty build folder; a clean `make layout` of 29a84aa, the last commit that changes an input of the layout, gave its DEF and final netlist byte for byte | the base at 1.0 GHz and 1.1 GHz, each by one whole `signoff run --record` on run 45's build, one at a time (`SIGNOFF PASS`, 29 passed each), and then by one whole `signoff run --release` each on the same build (1.0 GHz: `SIGNOFF PASS`, 30 passed, record 28 of 28; 1.1 GHz: `SIGNOFF PASS, 30 passed, record 28 of 28`); the compact derivative was not laid out on this RTL (run 46 left one routing violation) |
| 1.6 | the commit titled "Release 1.6 of Chatham-ITC, second release run" (ae2e1b0) | run 41, a clean `make signoff OUTLINE=compact SIGNOFF_FLAGS=--release` of that commit | the compact derivative at 1.0 GHz in run 41 itself with the release bars (`SIGNOFF PASS`, 30 passed, record 28 of 28), and at 1.1 GHz on the same layout by one whole sign-off with the release bars run again alone on run 41's build, after the one inside the run stopped when the disk filled (`SIGNOFF PASS`, 30 passed, record 28 of 28); the base stays release 1.5's layout, rebuilt byte for byte from this commit (run 42). The first release commit, "Release 1.6 of Chatham-ITC" (b18b926), failed sign-off's slew checks in run 38 |
| 1.5 | the commit titled "Release 1.5 of Chatham-ITC" (26771f4) | run 32, a clean `make signoff SIGNOFF_FLAGS=--release` of that commit | 1.0 GHz and 1.1 GHz, both in run 32 itself with the release bars (`SIGNOFF PASS`, 30 passed each, record 28 of 28) |
| 1.4 | the commit titled "Release 1.4 of Chatham-ITC" | run 30, a clean `make signoff` of commit ea6cb1f | 1.0 GHz and 1.1 GHz, each by one whole `signoff run --release` on run 30's build (`SIGNOFF PASS`, 30 passed, record 28 of 28) |
| 1.3.2 | the commit titled "Release 1.3.2 of Chatham-ITC" | run 29, a clean `make signoff SIGNOFF_LAYOUT=all SIGNOFF_FLAGS=--release` of commit 6d92af1: release 1.3's base rebuilt byte for byte, then the metal-only ECO on five masks | the base and the ECO layout at 1.0 GHz and 1.1 GHz, each configuration by one whole run with the release check (`SIGNOFF PASS`): the base at 1.0 GHz in run 29, the other three on run 29's build afterwards |
| 1.3.1 | the commit titled "Release 1.3.1 of Chatham-ITC" | run 26, a clean `make signoff` of commit 284e08b: release 1.3's base rebuilt byte for byte, then the metal-only ECO | 1.0 GHz and 1.1 GHz on the ECO layout, frozen against release 1.3's base |
| 1.3 | the commit titled "Release 1.3 of Chatham-ITC" | run 24, a clean `make signoff` of commit fc0c30e | 1.0 GHz and 1.1 GHz on one layout with spare cells |
| 1.2 | the commit titled "Release 1.2 of Chatham-ITC" | run 21, a clean `make signoff` of commit d7ba65d | 1.0 GHz and 1.1 GHz on one layout |
| 1.1 | the commit titled "Release 1.1 of Chatham-ITC" (e8701e6) | run 17, a clean `make signoff` of commit b1981a5 | 1.0 GHz |
| 1.0 | the commit titled "Release 1.0 of Chatham-ITC" (7e042d7) | run 13, a clean `make signoff` of commit be0d5b7 | 1.0 GHz |

Release 1.8 changes one reset value. STATUS.MC_IDLE loads the core's idle
term in every `mc_clk` cycle, and that term was reset to 0, so MC_IDLE read
0 for one cycle after every release of `mc_rst_n`. The status synchronizer
caught that cycle about once in four resets, and a geometry write that the
`fab_clk` side judged on it ended with ERROR although nothing was open. The
term is now reset to 1, the value that its logic computes with nothing
open (interface, section Registers). The reset test in `tests/resets`
(`make bench-resets`, in CI) resets `mc_clk` alone 24 times and both
domains together 8 times under back-to-back STATUS reads and DEPTH writes:
on the RTL before the change it failed with both seeds (7 and 6 reads
without MC_IDLE, 4 and 3 writes with ERROR), and it passes on this RTL
(record "Runs 48a to 49"). Laying the new netlist out found two faults of
the flow, each fixed at its cause. The scan enable tree was grouped in
chain order on the first placement, so after the slices were spread a
leaf's enables lay up to 217 um apart, and after detailed routing 41 scan
enables read up to 440 ps against the 320 ps slew limit on the compact
outline; the slew repair's reroutes then left 53 routing violations there,
and 630 on the base with seed 2 (run 48a). The global route stage now
groups each level of the tree again by place. An input port whose buffer
global placement left far from its pin (172 um) read 434 ps, and the
routed slew repair could not buffer its port net; it now can. With both,
detailed routing closes in its first call on both outlines, and the slew
repair leaves no pin over. The base now draws global placement seed 3
(+22.1 ps routed at 1.1 GHz against seed 2's -18.0 ps), and its stage
margins, 60, 85 and 85 ps, come from those two seeds. Synthesis gives
9,013.0 um2 of cells, so the compact die grows by one site column to
151.254 x 241.920 um (36,591.4 um2) and its die-area goal to 36,592 um2.
Run 49 laid out both outlines from clean checkouts, and each configuration
passed one whole sign-off with `--record`: the base at 1.0 GHz (`SIGNOFF
PASS`, 29 passed; setup +97.6 ps, hold +11.7 ps) and at 1.1 GHz
(`SIGNOFF PASS`, 29 passed; setup +45.4 ps), the compact derivative at 1.0 GHz (`SIGNOFF PASS`, 29
passed; setup +85.0 ps, hold +8.4 ps) and at 1.1 GHz (`SIGNOFF PASS`, 29
passed; setup +24.3 ps). Each configuration then passed one whole run
with the release bars on the same build, one at a time (`SIGNOFF PASS`, 30
passed, record 28 of 28). All eight own checks passed on
the base and all nine on the derivative (`runs/own_checks.txt`,
`runs/own_checks_compact.txt`), and `make views check-views` read 21 views
back with no fault on each. The ECO trial routed on run 49's base with no
violation, changed seven masks (M1 to M4, V1 to V3) and passed sign-off's
frozen, equiv and rtl checks (`--only`, own `--out`).

Release 1.7 changes the RTL of the walk table. Each of its four picks
among walks (misses, re-probes, walk answers and poison reports) took the
lowest walk that was ready, and allocation also takes the lowest free
entry, so under sustained reads with the MAC engine taking a quarter of
the misses offered, a walk in a high entry could wait for as long as new
reads kept arriving. Each pick now starts its search above the walk that
it took last, so a ready walk waits for at most `WALKS`-1 others
(interface, section Read). The fairness test in `tests/fairness`, a bench
of its own on the locked testbench's harness, offers that load at `WALKS`
12, 20 and 24 (`make bench-walks`, in CI): it fails on the RTL before the
change at all three sizes, where the oldest open read reached 5,718 to
5,962 miss handshakes and 24,381 to 24,712 cycles, and passes on this RTL,
where it stays at 106 to 211 misses and 941 cycles at most (record "Runs 44
to 46"). The new netlist has 49,784 logic cells. The base was laid out
again from it: with the flow's default global placement seed its detailed
routing did not close (55,460 violations left in the middle band), so the
base's outline file now draws seed 2, and its first sign-off found 19 pins
over the slew limit, so the base now repairs slew after routing as the
derivative does. Run 45, the clean layout of commit 75cd220, gave `SIGNOFF
PASS` at both grades by whole runs of `signoff/chatham_itc.toml` and
`signoff/chatham_itc_1100.toml` with `--record` (29 passed each; setup
+94.1 and +39.1 ps, hold +7.8 ps), and then each with the release bars on
the same build (1.0 GHz: `SIGNOFF PASS`, 30 passed, record 28 of 28; 1.1
GHz: `SIGNOFF PASS, 30 passed, record 28 of 28`). All eight own checks passed on it
(`runs/own_checks.txt`). `make views check-views` read 21 views back with
no fault. The compact derivative did not close: the route stage's further
detailed route calls and two rounds of padding under the last markers took
its violations from 79 to 1 in one cluster of the band, and the extraction
then stopped (run 46). Its die-area goal and the specification's
derivation were those of the die that this netlist gives (151.200 x 241.920
um).

Release 1.6 adds the compact derivative: the same RTL, testbench, level
name, macro block, pin sides and targets on `flow/outline_compact.mk`, at
60% starting utilization. The floorplan hook derives its die, 151.038 x
241.650 um (36,498.3 um2, against the base's 39,058.6 um2; 437,980 against
468,703 um2 over twelve blocks), and no outline file writes one. The plan
was 62%. Trials at 60%, 62% and 64%, each with global placement seeds 1
and 2 and judged on the worse (record "Runs 34 to 37"), showed that 64%
overflows at global route and that 62% passes global route but does not
close detailed routing with seed 2 (17,016 violations left in the middle
band, 49.2 um high), so the derivative is 60% (band 53.0 um). The trials
and the first release run found five faults of the flow on a smaller die,
each fixed for the derivative without changing the base's layout: setup
repair is repeated on the final global routes where the full route
detoured critical nets; hold repair keeps setup repair's hold buffers; the
scan order and hold repair steps move a spare flop's SI under its
dont_touch; a wide west bus may be split into pin groups; and slew is
repaired after detailed routing on the routed layout's own extraction,
clock leaves included. The spare tie nets of the derivative keep to M2 and
M3, so that an ECO that takes a spare changes their wires on M1 to M3 alone
(RF-23); release 1.5's base keeps its wires, where 15 of 91 tie nets reach
M4 (`make check-tie-layers` fails on run 32's DEF). The layer RC set met 30
ps at the 90th percentile on both routed seeds of the derivative (16.4 and
14.9 ps), so it was not fitted again and the base keeps its sign-off. The
derivative's stage margins, 45, 55 and 55 ps, come from the drift of those
two seeds (run 37), which were routed before the slew repair after routing
was added. Run 38, the first clean release run (commit b18b926), failed
sign-off's electrical and clocks checks on slew: 42 pins over 320 ps at SS
and 11 register clock pins over 60 ps at TT, in and east of the middle
band (record "Runs 38 to 43"). Run 41, the clean `make signoff
OUTLINE=compact SIGNOFF_FLAGS=--release` of commit ae2e1b0 on a fresh
clone with an empty build folder, gave `SIGNOFF PASS` with the release
bars for `signoff/chatham_itc_compact.toml` (30 passed, record 28 of 28,
the die-area goal of 36,499 um2 met; setup +79.6 ps, hold +9.7 ps)
and, for `signoff/chatham_itc_compact_1100.toml`, `SIGNOFF PASS` with the
release bars as well (30 passed, record 28 of 28; setup +24.6 ps, hold +9.7
ps). That 1.1 GHz sign-off stopped inside run 41 when the disk filled
(`errno=28` in its drc check), and was run again alone, with the release
bars, on run 41's build, so the 1.1 GHz grade is signed off on the same
layout by a whole run of its own. All nine own checks passed on run 41, the layer RC fit (p90 15.5 ps), the stage margins (routed +9.6 ps against floors of -248.5, -32.5 and -32.0 ps) and the tie layer check among them (`runs/own_checks_compact.txt`). A clean `make layout` of the base on the same commit
gave run 32's DEF and final netlist byte for byte (run 42), so release
1.5's layout and sign-off stand for the base; it was not signed off again.
`make views check-views OUTLINE=compact` read 21 views back with no fault, the spare map among them. The ECO trial on run
41's base routed once the ECO stage started its branches on the via's upper
layer (commit e5ffba0, after the release commit); its frozen, equiv and rtl
checks passed, and it changed nine masks, M4 and M5 among them, through a
base net that loses a pin (run 40).

Release 1.5 keeps release 1.4's RTL and testbench and fixes four faults of
its flow at their causes (record "Runs 31a to 31e"). The last hold repair's
pass at the SRAM inputs takes the macro pins from the timer, so it repairs
what it finds and logs the ends below its margin. The response register,
skid queue and bank mux of each slice are held in the middle band between
that slice's macros, and every read bus bit is buffered beside its macro
pin. Placement times each SRAM bank at its planned clock arrival, and with
the slices held it reads about -2 ps where release 1.4 read -107.8 ps. The
stage margins are 10, 20 and 15 ps, set from the drift of two runs of this
flow. The outline's targets and frozen die stand in `flow/outline_base.mk`,
which the floorplan hook and check read, so a derivative on another outline
adds a file of its own. The ECO mapping keeps a spare flop's clock, chain and
scan enable and moves only D and QN, and a trial change qualifies the stage
on this release's base (record "ECO trial"). Run 32, the clean `make signoff
SIGNOFF_FLAGS=--release` of commit 26771f4 on a fresh clone with an empty
build folder, rebuilt run 31d's layout byte for byte (DEF and final netlist)
and gave `SIGNOFF PASS` with the release bars for `signoff/chatham_itc.toml`
and `signoff/chatham_itc_1100.toml`, 30 passed each with the record check 28
of 28, so both grades are signed off by one clean run. All eight own checks
passed on run 32, the layer RC fit (p90 21.6 ps) and the stage margins
among them. `make views check-views` on run 32's build read 21 views back
with no fault.

Release 1.4 carries `CTRL.FLUSH_ON_FAIL` in the RTL and the testbench, and
closes two gaps that the metal could not. A flushing failure now poisons
every walk open at it and the walks of reads still in the lookup stages, so
that no node verified against a counter cached before the failure is
installed trusted after it (design review E-1; interface, section Walks
across a flush). The three new registers are scan flops on the chains, and
so, from this release, are the base's spare flops (E-6; specification,
section Spare cells). With the bit clear the block behaves exactly as
release 1.2. The layout trims each SRAM bank's clock once more after
routing, on the routed layout's own extraction, so that every bank lands
within a few ps of its plan with hold into every bank above the hold margin
(RF-17), and places spare flops by clock domain, so that after a change of
release 1.3.1's size every register keeps a free spare flop of its own
domain within 25 um (RF-18). Run 30, the clean `make signoff` of commit
ea6cb1f, gave `SIGNOFF PASS` for `signoff/chatham_itc.toml` (29 passed).
`signoff/chatham_itc_1100.toml` passed 28 checks; its routing check stopped
on the tool's 30-minute time-out while the machine was loaded, and run alone
on the same layout afterwards it passed 6 of 6, so the 1.1 GHz grade was not
signed off by that run. All eight own checks passed on run 30. `make views
check-views` read 21 views back with no fault. Sign-off's release check then
ran on run 30's build, one whole `signoff run --release` at a time, and gave
`SIGNOFF PASS` for both configurations (30 passed each, the record check 28
of 28 against run 30's figures), so both grades of release 1.4 are signed
off, each by one whole run with the release bars (record "Run 30: release
1.4", section Release checks).

Release 1.3.2 makes release 1.3.1's change again, with the same edit list
and the same 19 spares, by an ECO stage that keeps the base's wires: a net
that lost a pin loses only the wire that led to it, a net that gained one
keeps its wires and gets a branch, and the new wires stay on M2 and M3. Five
masks change (M1, M2, M3, V1, V2) where release 1.3.1 changed 13. Run 29
rebuilt release 1.3's base byte for byte (DEF and netlist equal to run 24's)
and made the ECO, whose DEF equals that of run 28, the development run
(record "Run 28 and release run 29" in `runs/`). Every sign-off of run 29
ran with the release bars. `signoff/chatham_itc.toml` gave `SIGNOFF PASS`
with the release check (30 passed, record 22 of 22).
`signoff/chatham_itc_1100.toml` failed only the record check, on the bench
cycles of the 1.1 GHz workload, which release 1.3.1 had changed, and the two
ECO configurations did not finish (a full disk, then a routing time-out
under a load of 42). The figure was recorded anew, and the three release
checks then ran on run 29's build, one whole run at a time: `SIGNOFF PASS`
for `chatham_itc_1100.toml` (30 passed, record 22 of 22),
`chatham_itc_eco.toml` and `chatham_itc_eco_1100.toml` (31 passed each,
record 28 of 28, frozen against release 1.3's base). All eight own checks
passed on the ECO layout with its sign-off extraction (record "Run 28 and
release run 29"). `make views check-views` read 21 views back with no fault,
and the base's own checks all passed on run 29.

Release 1.3.1 adds `CTRL.FLUSH_ON_FAIL` (interface, section Flush on
integrity failure) to release 1.3's routed layout through its spare cells and
the metal layers alone. Run 26 rebuilt the base layout from `rtl/` and the
flow, byte for byte equal to run 24's DEF and netlist, applied the ECO and
signed it off: `SIGNOFF PASS` for `signoff/chatham_itc_eco.toml` and
`signoff/chatham_itc_eco_1100.toml`, with 30 checks passed each, including
`frozen` against release 1.3's base, `equiv` against the changed RTL as
synthesized and `rtl` against the changed RTL. Every own check passed on
run 26's ECO layout (record "Runs 22 to 26" in `runs/`). Run 25, the first release run, failed the 1.1 GHz power
and IR checks on a workload name that the changed bench no longer had; the
workload is now given as plusargs. `make eco-views` on the ECO layout read 21
views back with no fault. The change stands as
patches in `eco/` on the frozen RTL and testbench, which `make eco-sources`
applies to a copy.

Run 24 gave `SIGNOFF PASS` for both configurations,
`signoff/chatham_itc.toml` (1.0 GHz, the locked limits) and
`signoff/chatham_itc_1100.toml` (1.1 GHz, its own limits), with 29 checks
passed each. Every own check passed on run 24's layout; two of them, the
clock net and clock skew checks, passed once they left the unused spare
flops aside (record "Runs 22 to 26" in `runs/`). The later commits change
documents, run records, recorded figures and report scripts, and none of the
inputs of the base layout. The layout closes against the 1.1 GHz
constraints. The layer RC set fitted on this block met the specification's
30 ps at the 90th percentile on run 24, and the stage margins hold on the
same run. `make views` and `make check-views` on run 24's layout read 21
views back, the spare map included, with no fault. The sign-off command's
release check (`signoff run --release`) passed for
`signoff/chatham_itc.toml` on run 24's layout (30 passed, the record check
22 of 22). It passed for `signoff/chatham_itc_eco.toml` on run 26's ECO
layout (31 passed, the record check 28 of 28). The release checks of
`chatham_itc_1100.toml` on run 24 and of `chatham_itc_eco_1100.toml` on run
26 were not run: each whole sign-off took over 20 minutes on this machine,
one at a time, and they did not fit in the time left. Run 29's base is run
24's layout byte for byte, and its 1.1 GHz release check has since passed
(release 1.3.2 above). `signoff/pending` is empty. Release 1.3 keeps release
1.2's RTL and testbench. Each release builds from its own commit: `make
synth final` on fresh checkouts of the 1.1 and 1.0 release commits gave the
DEF and netlists of runs 17 and 13 byte for byte.

## What the ECO changed

| figure | release 1.3.1 (run 26) | release 1.3.2 (run 29) |
|---|---|---|
| cells added, removed, resized, moved (sign-off's frozen check) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| base layers, ports, pins, pin order, outline | unchanged (frozen check, 0 changes each) | unchanged (frozen check) |
| nets whose wires changed (`make eco-wires`) | 41: every wire of the 39 touched nets redrawn on M1 to M7, and 2 neighbours moved | 39: the 19 new nets; the 16 base nets keep every old element that still serves and gain branches of 10 to 44 elements; 2 nets that lost a register input are routed afresh from their drivers; the 4 tie nets lose 4 to 36 elements |
| clock leaf nets that gained a spare flop | 22, 23 and 152 elements redrawn | 71, 72 and 204 elements kept, branches of 15, 22 and 10 elements |
| masks that changed (`make eco-masks`) | 13: M1 to M7 and V1 to V6 | 5: M1, M2, M3, V1, V2 |
| router violations, wiring faults | 0 | 0 and 0 (the stage's own check) |
| spare cells used | 19 of 634: 3 flops, 6 inverters, 5 NOR2, 2 NAND2, 2 AOI21, 1 AOI22; 615 left | the same 19 |
| edit list | `eco/edits.tcl`, one line a spare with its function and the nets on its pins | the same list |
| setup at 1.0 / 1.1 GHz, hold | +83.9 ps / +17.4 ps, +2.7 ps (base: +83.8 / +17.4, +2.7) | +84.4 ps / +17.4 ps, +2.7 ps (release checks on run 29) |
| power at 1.0 / 1.1 GHz, IR drop | 160.6 mW / 176.3 mW, 1.75% / 1.92% | 160.6 mW / 176.3 mW, 1.75% / 1.92% |
| testbench | release 1.2's twelve runs with the field's checks as second passes; `make eco-mutants` kills 12 of 12 mutants of the new logic | the same |

Release 1.3.1's stage removed every wire of a touched net and routed it
anew on M2 to M7, as global routing chose. Release 1.3.2's stage routes the
new wires in a scratch design in which every other wire is held, so they
keep to M2 and M3; M3 is the highest layer because M2 runs only east to
west and a try with M1 and M2 alone overflowed (record "Run 28 and release
run 29", and Chatham-ITC flow notes, section Spare cells and metal-only
ECOs).

## Targets and results

Figures come from run 49, the whole sign-off of release 1.8 at both grades
for both outlines with `--record` and then with the release bars (record "Runs 48a to 49" in `runs/`, main figures in
`runs/signoff.csv`, own checks in `runs/own_checks.txt` and
`runs/own_checks_compact.txt`). Figures on paths through the SRAMs, the
macro power and the IR drop rest on the SRAMs' typical-only views and are
estimates. Earlier releases' figures are in their records and release
commits.

| target | specification | base at 1.0 GHz | base at 1.1 GHz | compact at 1.0 GHz | compact at 1.1 GHz | status |
| --- | --- | --- | --- | --- | --- | --- |
| mc_clk at SS, 0.63 V, 100 C | 1.0 GHz; the 1.1 GHz grade at 909 ps; setup uncertainty 30 ps, 5% OCV, SRAMs at 1.4 times typical | setup +97.6 ps | setup +45.4 ps | setup +85.0 ps | setup +24.3 ps | met |
| fab_clk | 400 MHz, setup uncertainty 75 ps | met | met | met | met | met |
| hold, every corner and mode | uncertainty 10 ps | +11.7 ps (FF) | +11.7 ps (FF) | +8.4 ps (FF) | +8.4 ps (FF) | met |
| scan shift | 100 MHz | setup +537.3 ps | the same mode | setup +552.3 ps | the same mode | met |
| port budgets | 1.0 GHz: request 400 ps in, response 450 ps out, miss and fill 550 ps; 1.1 GHz: 364, 409 and 500 ps; AHB 1.25 ns | port skew 12.8 ps against 50 ps | port skew 12.8 ps against 45.5 ps | port skew 14.7 ps against 50 ps | port skew 14.7 ps against 45.5 ps | met |
| slew, capacitance | Liberty and SDC limits | no pin over | no pin over | no pin over (run 48b: 1 port input over, before the port nets were open to the slew repair) | no pin over | met |
| clock tree | bounds of the specification, section Clocking | mc_clk 34.3 ps skew, 318.6 ps latest, clock slew 52.8 ps at TT (sign-off); mc_clk 46.9 ps skew, 376.2 ps latest; fab_clk 4.6 ps, 169.1 ps (SS, own check) | the same tree | mc_clk 25.9 ps skew, 310.8 ps latest, clock slew 47.6 ps at TT (sign-off); mc_clk 37.7 ps skew, 363.0 ps latest; fab_clk 4.8 ps, 188.0 ps (SS, own check) | the same tree | met |
| hit throughput | 1,000 request handshakes per 1,000 cycles | 1,000 (bench, test=workload) | the same in cycles | 1,000 (bench, test=workload) | the same in cycles | met |
| hit latency | at most 6 cycles | 4 (bench, test=workload) | 4 | 4 (bench, test=workload) | 4 | met |
| size | about 49,000 cells; WALKS 12 to 24 | 49,815 logic cells at WALKS 20, 63,774 placed with 844 spare and tie cells and 1,024 read bus buffers | the same layout | the same netlist, 66,892 placed with 804 spare and tie cells and 1,024 read bus buffers | the same layout | met |
| spare cells | about 1% of the logic cells, a spare gate and flop within 25 um of every register and SRAM input logic cell | 664 spare cells and 180 ties (1.3%); every register within 18.6 um of a free spare flop of its own clock domain and 19.3 um of a spare gate, SRAM input logic within 21.9 um (spare map) | the same layout | 633 spare cells and 171 ties (1.3%); every register within 18.3 um of a free spare flop of its own clock domain and 24.8 um of a spare gate, SRAM input logic within 18.6 um (spare map) | the same layout | met |
| outline | rectangle, height 1.6 times width; 56% starting utilization (base), the derivative's own (60%) | 156.222 x 250.020 um, 56.1% at the floorplan, 64.4% at the end | the same | 151.254 x 241.920 um (36,591.4 um2 against the goal of 36,592), 60.0% at the floorplan, 69.3% at the end | the same | met |
| pins, layers | pins by edge; signals on M1 to M7, M8 and M9 power only | own floorplan check, routing check | the same layout | own floorplan check, routing check | the same layout | met |
| SLVT share | at most 25% of cells | 5.3% (own cell census) | the same | 4.5% (own cell census) | the same | met |
| clock nets | no SLVT or x1 cell | own clock-net check | the same | own clock-net check | the same | met |
| scan | full scan, 16 chains | 20,304 scan flops and 92 spare flops in 16 chains of 1,067 to 1,292 flops; shift simulation passes | the same | 20,304 scan flops and 87 spare flops in 16 chains of 1,066 to 1,294 flops; shift simulation passes | the same | met |
| static IR drop | 3% per rail; 4.0 and 1.5 mW per macro, 4.4 and 1.65 mW at 1.1 GHz | 1.76% (12.3 mV) | 1.93% (13.5 mV) | 1.77% (12.4 mV) | 1.94% (13.6 mV) | met |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | 0 router violations, drc and lvs pass | met |
| coverage | 90% of lines and branches | 100% lines, 98.7% branches | the same | 100% lines, 98.7% branches | the same | met |
| mutants | 26 of 30, 14 of 20 in control | 100%, 95% | the same | 100%, 95% | the same | met |
| power | reported | 161.3 mW on the workload (143.9 mW in the macros) | 177.1 mW | 161.5 mW on the workload (143.9 mW in the macros) | 177.3 mW | recorded |
| layer RC fit | global-route slack within 30 ps of extracted at p90 | checked at the grade that the flow closes | p90 15.8 ps, median 6.6, worst 38.5 over the 1,000 worst mc_clk endpoints | checked at the grade that the flow closes | p90 17.8 ps, median 8.7, worst 76.2 over the 1,000 worst mc_clk endpoints | met |
| stage margins | a setup margin per stage from measured drift, holding on the final run | checked at the grade that the flow closes | 60, 85 and 85 ps for placement, tree and global route (from seeds 2 and 3, runs 48b and 48c); routed +22.1 ps against floors of -38.9, -58.1 and -52.0 ps | checked at the grade that the flow closes | 45, 55 and 55 ps (from run 37's seeds); routed -10.3 ps against floors of -58.2, -33.0 and -26.8 ps | met |
| spare tie nets (RF-23) | an ECO that takes a spare stays on M1 to M3 | 12 of 92 tie nets reach M4 and V3 (`make check-tie-layers` fails; listed) | the same | 87 of 87 tie nets on M1 to M3 (`make check-tie-layers`) | the same | met on the derivative |

SRAM and port path classes, worst setup slack at SS in sign-off's view
(`make sram-margin` and `make path-classes` on sign-off's extraction of
run 49; SRAM figures are estimates).

| class | base at 1.0 GHz | base at 1.1 GHz | compact at 1.0 GHz | compact at 1.1 GHz |
| --- | --- | --- | --- | --- |
| tag to data address and enable | +147.7 ps | +56.7 ps | +137.4 ps | +46.4 ps |
| data to response, any end | +138.1 ps | +47.1 ps | +134.0 ps | +43.0 ps |
| data to response register | +179.3 ps | +88.3 ps | +163.0 ps | +72.0 ps |
| tag write, not from tags | +166.8 ps | +75.8 ps | +152.5 ps | +61.5 ps |
| data write | +269.8 ps | +178.8 ps | +244.5 ps | +153.5 ps |
| tag to tag (install path) | +146.6 ps | +55.6 ps | +147.5 ps | +56.5 ps |
| request inputs to registers | +104.9 ps | +49.9 ps | +118.6 ps | +63.6 ps |
| `rsp_ready` to registers | +100.4 ps | +45.4 ps | +98.2 ps | +43.2 ps |
| `req_ready` out | +242.9 ps | +192.9 ps | +228.7 ps | +178.7 ps |
| response outputs | +123.8 ps | +73.8 ps | +138.0 ps | +88.0 ps |
| miss outputs | +138.9 ps | +97.9 ps | +141.5 ps | +100.5 ps |
| `miss_ready` to registers | +103.1 ps | +62.1 ps | +99.9 ps | +58.9 ps |
| fill inputs to registers | +97.6 ps | +56.6 ps | +85.0 ps | +44.0 ps |
| `fill_ready` out | +199.3 ps | +158.3 ps | +180.7 ps | +139.7 ps |
| AHB inputs, outputs (fab_clk) | +427.4, +946.1 ps | the same clock | +436.4, +954.4 ps | the same clock |
| hold into tag and data macros, FF, checks at 1.4 | +24.8, +19.2 ps | the same | +27.7, +28.1 ps | the same |

The two outlines side by side at both grades: sign-off's figures of run
49; cells, SLVT share, hold cells and spare cells from the own cell
census; hold into each SRAM bank and bank arrivals from `make
bank-arrivals`, an estimate; stage slacks from the flow's stage slack file
at 1.1 GHz, the grade that the flow closes, with each stage's floor, its
slack less its margin; layer RC p90 from `make check-layer-rc`; row fill is
the cell area over the core less the macro block (89.56 x 184.32 um):

| figure | base at 1.0 GHz | base at 1.1 GHz | compact at 1.0 GHz | compact at 1.1 GHz |
|---|---|---|---|---|
| die; core | 156.222 x 250.020 um (39,058.6 um2); 151.902 x 245.700 um | the same | 151.254 x 241.920 um (36,591.4 um2); 146.934 x 237.600 um | the same |
| die area over twelve blocks | 468,703 um2 | the same | 439,096 um2 (-29,607 um2, -6.3%) | the same |
| starting, final utilization | 56.1%, 64.4% | the same | 60.0%, 69.3% | the same |
| row fill, final | 57.2% | the same | 65.7% | the same |
| middle band height | 61.38 um | the same | 53.28 um | the same |
| setup (SS) | +97.6 ps | +45.4 ps | +85.0 ps | +24.3 ps |
| hold (FF) | +11.7 ps | +11.7 ps | +8.4 ps | +8.4 ps |
| hold into data banks 0 and 1, tag banks 0 and 1 (FF) | +27.5, +19.2, +24.7, +45.7 ps | the same | +35.0, +28.1, +27.7, +37.5 ps | the same |
| bank clock arrival against plan (SS) | +0.8, +3.5, +0.0, -0.4 ps | the same | +1.1, +1.6, -0.1, -0.4 ps | the same |
| placement slack, floor | checked at 1.1 GHz | +21.1 ps, floor -38.9 ps (margin 60) | checked at 1.1 GHz | -13.2 ps, floor -58.2 ps (margin 45) |
| tree slack, floor | checked at 1.1 GHz | +26.9 ps, floor -58.1 ps (margin 85) | checked at 1.1 GHz | +22.0 ps, floor -33.0 ps (margin 55) |
| global route slack, floor | checked at 1.1 GHz | +33.0 ps, floor -52.0 ps (margin 85) | checked at 1.1 GHz | +28.2 ps, floor -26.8 ps (margin 55) |
| routed slack (flow's extraction) | checked at 1.1 GHz | +22.1 ps | checked at 1.1 GHz | -10.3 ps |
| layer RC p90 (1,000 worst mc_clk ends) | checked at 1.1 GHz | 15.8 ps | checked at 1.1 GHz | 17.8 ps |
| logic cells, placed cells | 49,815, 63,774 | the same | 49,815, 66,892 | the same |
| hold delay cells; plain hold buffers | 3,432; none | the same | 5,005; 216 kept from setup repair | the same |
| spare cells (with ties) | 664 (844) | the same | 633 (804) | the same |
| cell area | 11,903.8 um2 | the same | 12,091.4 um2 | the same |
| wire length | 1,018,745 um | the same | 1,057,662 um | the same |
| power on the workload | 161.3 mW | 177.1 mW | 161.5 mW | 177.3 mW |
| SLVT share | 5.3% | the same | 4.5% | the same |
| static IR drop, VSS | 1.76% (12.3 mV) | 1.93% (13.5 mV) | 1.77% (12.4 mV) | 1.94% (13.6 mV) |

chatham_itc is one flat level, so its timing is already flat. The RTL is
frozen at commit 6d6ede7; releases 1.1 to 1.3.2 did not change it, release
1.4 changed it for `CTRL.FLUSH_ON_FAIL`, release 1.7 for the walk
table's picks, and release 1.8 for the reset value of the idle term behind
STATUS.MC_IDLE (see the specification, section RTL freeze).

Known weaknesses:

- On release 1.8's netlist the base routes with global placement seeds 2
  and 3 (seed 1 was not tried; it did not route on release 1.7's), and
  seed 2 ends 40.1 ps below seed 3 at 1.1 GHz in the flow (-18.0 against
  +22.1 ps routed, runs 48b and 48c). The base's margins, 60, 85 and 85
  ps, come from those two seeds, so they are wide, and a check that passes
  says little about a third seed. The derivative was laid out with seed 1
  alone on this netlist.
- The base's data bank 1 lands 3.5 ps after its plan on sign-off's
  extraction, over the flow's tolerance of 1.5 ps, which the bank trim
  after routing could not bring nearer (`make bank-arrivals`); hold into
  it is +19.2 ps at the fast corner with the SRAM checks at 1.4.
- The scan enable tree is grouped again by place at global route, but its
  widest leaf group still spans 90 to 115 um (x plus y) where flops are
  sparse, and about 280 input port loads lie more than 30 um from their
  pins, where global placement pulled the port buffers to their sinks.
  Both are repaired for slew only after detailed routing.
- The reset test takes each trial's counts as differences of running
  totals, because Verilator 5.046 dropped the increments of a variable that
  a function sets before a loop whose body calls a function. The locked
  testbench was not checked for that pattern.
- The fairness test offers reads only: it has no writes, and it does not
  load the poison report pick, the fourth pick that now serves in turn.
- The compact derivative's middle band, 53.3 um high, is at its limit.
  Release 1.6's first release run failed sign-off on slew (run 38), and on
  release 1.7's netlist its detailed routing did not close (runs 46 and
  47). On release 1.8's it closes in the first call (run 49), but the
  flow's routed slack at 1.1 GHz is -10.3 ps (sign-off reads +24.3 ps),
  32.3 ps below the tree stage's, and its stage margins still come from
  run 37's two seeds on release 1.6's netlist, routed before the slew
  repair after routing was added.
- Sign-off reads the scan enables about three times higher than the flow,
  since it holds `scan_en` constant and the flow's timer then gives their
  drivers no slew; the slew repair after routing frees `scan_en` to see
  them. Both outlines now repair slew after routing with `scan_en` free;
  the base's first sign-off on release 1.7's netlist found 19 pins over
  without it (run 45a).
- The ECO trial routed on run 49's base with no violation or wiring
  fault, took 23 spares for 110 pin changes on 45 nets, and passed
  sign-off's frozen, equiv and rtl checks (`--only`, own `--out`), but it
  changes seven masks, M4 and V3 among them, through the base's tie nets
  (RF-23, below). Its timing, power and layout checks were not run. On
  release 1.7's base its ECO route had left 211 violations (run 47g),
  which was not investigated.
- RF-23 stands against the base: its outline file names no
  `SPARE_TIE_LAYERS`, so its spare tie nets route on any layer and an ECO
  that takes one of their spares can change M4 and above: 12 of run 49's
  92 tie nets reach M4 and V3. Only the derivative routes its tie nets on
  M2 and M3.
- The compact derivative is 60%, not the planned 62%. At 62% the middle
  band (49.2 um) passed global route with no gcell over capacity, but
  detailed routing left 17,016 violations in it with seed 2 and lost 51 ps
  of setup to the routed layout with seed 1. The flow's global route counts
  every track (`flow/route_capacity.tcl`), which the base's band routes and
  a narrower one does not, so global route alone does not foresee it.
- The derivative's stage margins are 45, 55 and 55 ps, since its two seed
  runs ended 20.8 ps apart (14.6 and -6.2 ps routed at 1.1 GHz) and seed 2
  lost 33.4 ps from the tree stage. Its placement slack swings from -203.5
  to +13.5 ps with the seed.
- In the derivative, hold repair keeps the plain buffers that setup repair
  put in for hold (216 in run 49's layout). Hold repair bars every buffer,
  so they are setup repair's, but the cell census cannot tell them from
  hold repair's by name.
- The SRAM timing rests on typical-only views scaled by the kit's ratio of
  1.4. The constraints leave the SRAM output transition typical; `make
  sram-margin`, which scales it too, reads each SRAM path class up to 2.2 ps
  below sign-off (run 21). The hold checks at 1.4 are pessimistic at the fast
  corner.
- Each SRAM bank has a planned clock arrival, and the bank clock buffers
  are trimmed once more after routing on the flow's own extraction. In run
  49 every bank but the base's data bank 1 landed within 1.6 ps of its
  plan on sign-off's extraction, with hold into every bank of 19.2 ps or
  more (`make bank-arrivals`).
- The response slices are held in the middle band by moving their members
  after global placement (5,174 cells, 60.8 um on average in run 49's base) and
  placing the others again around them. The band carries more wire than
  before: placement's congestion estimate read 2,895 tracks over against
  34 in run 30, and the flow takes the global route to no overflow. The members are free for repair after detailed
  placement, so a later stage can move them. The 1,024 read bus buffers are
  kept from repair and stay BUFx4f.
- Hold cells at input ports come from the zero minimum input delay counted
  from the reference register's early clock arrival, with no common-path
  credit. Port hold repair now takes only the ends below a 15 ps margin,
  which cut the hold cells at port registers from 1,342 to 727 (run 24); the
  tree stage still pads some that meet it.
- Holding the response register in the slices' columns spreads it over the
  middle band, so `rsp_ready`, which enables every bit, sets the base's
  1.1 GHz slack: +45.4 ps into `rsp_node[316]` in run 49 (+40.9 ps in run
  30, before the slices were held). The tag to data class is +56.7 ps at
  1.1 GHz on the base and +46.4 ps on the derivative in run 49, estimates.
- The layer RC set was fitted on run 10 and its clock values on run 27a.
  Its check reads global route against extraction per endpoint, and the
  offset moves with the kind of path among the 1,000 worst (record "Runs 31a
  to 31e").
- With `CTRL.FLUSH_ON_FAIL` set, a read taken up to two edges after a
  flushing failure that hits at level 0, and a walk open across the flush,
  still answer `READ_DONE` with a leaf that rests on counters cached before
  the failure. No trusted node is left behind (interface, section Walks
  across a flush).
- In release 1.4's first RTL the install register took the flush poison
  both when loaded and while waiting. Both terms' mutants survived, since
  either covers the case, and the load term was removed as redundant logic;
  `make flush-mutants` then killed all 13 mutants of the flush logic.
- The spare flops are clocked and on the chains from release 1.4: the tree
  takes 165 more cells and 0.74 mW more clock power on the workload (runs
  27d and 27e, an estimate). The ECO mapping keeps a spare flop's clock,
  chain and scan enable and moves only D and QN. The trial change that
  qualifies it reaches seven masks, M4 and V3 among them, because some tie
  nets of the base carry M4 wire. On release 1.5's base its routing, drc
  and lvs checks passed; release 1.4's bench fails on it in one run, where
  the trial makes a reserved CTRL bit writable, and the trial has no bench
  patch (record "ECO trial").
- Release 1.3.2's branches start at the old via nearest to the new pins,
  up to 33.6 um from them, and the held wires are not improved, so the ECO
  adds a little more wire than a full reroute. Release 1.3.1, on 13 masks,
  stays as it was released.
- The flow's detailed placement step reads the platform's wire parasitics
  whatever the configuration names.
- `make -n` cannot show which stages a content stamp will redo.
- The protocol models leave out depths above 2 or 3, pinning and resets.
- After `mc_rst_n` the block cannot tell an old fill from a new one and relies
  on the MAC engine's channel being reset with it (design review R2-5).
- One mutant survives, the pseudo-LRU reset value of each set's root bit. The
  run 13 record gives the argument that no port can show it: every victim
  choice that reads the bit comes after four installs into the set, each of
  which writes it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing check that CI runs (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; the fairness test at `WALKS` 12, 20 and 24; the reset test; synthesis and placement; placement and grid checks; floorplan and scan check; equivalence of the placed netlist with the RTL; early sign-off of the placed design; four-state reset check; placement of the compact outline in `build/ci_compact` and its floorplan check against its own outline file |
| `make bench` | every testbench run in Verilator |
| `make bench-walks` | the fairness test of `tests/fairness`, a bench of its own on the testbench's harness, on the design built with `WALKS` 12, 20 and 24, each from a copy of the top in its own build folder |
| `make bench-resets` | the reset test of `tests/resets`, a bench of its own on the testbench's harness: `mc_rst_n` alone and both resets together under back-to-back STATUS reads and DEPTH writes with `CTRL.ENABLE` clear, where every read must show MC_IDLE and every write must end with OKAY |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make place`, `make final` or `make layout` | synthesis, placement, and the whole layout to GDS; `OUTLINE=NAME` lays out the outline of `flow/outline_NAME.mk`: `base` (the default) or `compact` (the derivative), and the trial files `trial62` and `trial64` |
| `make global-route`, `make trial-report` | an outline trial taken to global route, and its figures (die, band, row fill, displacement, overflow, congestion in the band and pin channels, placement and global-route slack) with its congestion map in `build/pictures`; `GLOBAL_PLACEMENT_ARGS="-random_seed 2"` in the environment draws the second seed |
| `make check-tie-layers` | holds the spare tie nets of the final DEF to M1 to M3 (part of the derivative's own checks) |
| `make signoff` | rebuilds the block from the RTL to GDS, runs the whole sign-off of the layout at both speed grades and the own checks, and writes `runs/signoff.csv` and `runs/own_checks.txt`; `OUTLINE=compact` does the same for the derivative under `signoff/chatham_itc_compact.toml` and `_1100.toml`, with its own checks in `runs/own_checks_compact.txt`; with a change in `eco/` and its configurations (release 1.3.2's commit), `SIGNOFF_LAYOUT=eco` or `all` signs off the ECO layout or both, and `SIGNOFF_FLAGS=--release` runs the release bars |
| `make views` | the hand-off views of the final layout: GDS, DEF, LEF, slow and fast Liberty at each speed grade, synthesized and final netlists, sign-off's SPEF, the SDC of each mode as written and resolved, and the spare map with its picture, in `build/views`; `make check-views` reads each back; `OUTLINE=compact` for the derivative, on its build |
| `make layer-rc` | fits wire parasitics on a routed run into `flow/layer_rc.tcl`, and those of the clock nets into `flow/clock_layer_rc.tcl` |
| `make read-buses` | the longest net from a data macro output and from a read bus buffer (routed length, load, wire delay at the slow corner) and the response register bit farthest from its macro pins, on sign-off's extraction of the final layout |
| `make bank-arrivals` | each SRAM bank's clock arrival against its plan on sign-off's extraction of the final layout, and the hold into each bank at the fast corner |
| `make run-pictures` | the routed clock tree with the SRAM bank drivers and the global route's congestion map of a layout folder (`PICTURE_LAYOUT`), into `runs/images` |
| `make sram-margin` | times the final layout at the slow corner with the SRAM views at 1.0, 1.1 and 1.4 times typical beside sign-off's view, and at the fast corner with the SRAM hold checks at 1.0 and 1.4, and lists the worst slack of each SRAM path class in `build/sram_margin/margin.txt` (an estimate); `SRAM_SDC=constraints/func.sdc` times the 1.0 GHz grade |
| `make path-classes` | the worst setup slack of the final layout by the kind of start and end of each path, and the worst path from each input and to each output, in `build/path_classes`; `CLASS_SDC` names the grade |
| `make eco` | a metal-only change from the folder that `ECO_CHANGE` names (`eco/` by default): the patched sources (`make eco-sources`), their synthesis (`make eco-synth`), the edit list found by function on the base (`make eco-map`) and the ECO layout (`make eco-layout`) in `build/eco`; `make eco-views`, `make eco-masks` and `make eco-wires` give its views, the masks that it changed and the wires kept, cut and drawn on each touched net, and `make eco-refusals` checks that the mapping refuses the changes in `tests/cases/eco_refused`. Release 1.4 holds release 1.3.1's change in its RTL, so there is no `eco/`; releases 1.3.1 and 1.3.2 build it from their commits |
| `make flush-mutants` | the thirteen mutants of the flush logic in `tests/cases/flush_mutants`, each applied to its own copy of `rtl/` and `tb/`; every one must fail a bench run |
| `make hold-cells` | counts the hold delay cells of the final netlist by where they end: SRAM inputs by macro and pin, port registers and others, in `build/sram_margin/hold_cells.txt` |
| `make hold-trace` | times the final layout at the fast corner on sign-off's extraction, puts each hold delay cell on the worst path through it and splits the need of every input port end into clock lateness, early and late spread, check and path, in `build/hold_trace/hold_trace.txt` and `port_registers.txt`; `HOLD_LAYOUT`, `HOLD_SPEF` and `HOLD_SDC` name another layout |

### Trial ECO

The trial change in `tests/cases/eco_trial` qualifies the ECO stage on
whatever base the build holds. It adds `CTRL.DROP_SWEEP` (bit 3), a bit
that makes a dropped fill request a sweep, with a register in `fab_clk`,
one behind the transfer clock gate and one behind the capture clock gate
in `mc_clk`. It is never released. The folder holds the RTL patch, the
change in spare cells (`change.toml`) and the edit list that the mapping
wrote on run 30's base for review. On a built base:

    make eco eco-masks ECO_CHANGE=tests/cases/eco_trial
    signoff run signoff/chatham_itc_eco_trial.toml --only frozen --out build/so_trial_frozen

and so on for `equiv`, `rtl` and the timing checks, each with its own
`--out`, with `signoff/chatham_itc_eco_trial_1100.toml` for the 1.1 GHz
grade. `make eco-refusals` runs the refused changes. Every ECO target
must be given the same `ECO_CHANGE`, since `build/eco` holds one change at
a time. The figures on the bases of runs 30 and 31d are in the record "ECO
trial", and those on run 41's base in the record "Runs 38 to 43" (run 40).
The trial passes at commit e5ffba0, on release 1.6's derivative. On
release 1.7's base (run 45's layout, at commit b65045e) its ECO route did
not close: 211 violations, nearly all on M1 near the trial's spares at x =
120 to 150 um, y = 0 to 25 um, and one open net (run 47g). On release
1.8's base (run 49) it routed with no violation and passed the frozen,
equiv and rtl checks, on seven masks (M1 to M4, V1 to V3).

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 and the
team's synthesis, layout, simulation and equivalence tools, which are named,
with their versions and the steps they run, in `tools/README.rst`. Nothing
else needs to be installed for CI; `make model` needs rumur.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, frozen |
| `eco/` | the default change folder of a metal-only ECO: patches of the RTL, the testbench and its run list, `change.toml` and the edit list of its release run; absent in release 1.4 |
| `sim/` | behavioural models of the two SRAM macros and the clock-gate cell, for simulation |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the message protocol and the lookup pipeline |
| `constraints/` | SDC for the modes `func` and `shift`, and the 1.1 GHz grade's `func_1100` |
| `flow/` | flow configuration and hook scripts: floorplan, macros, pins, grid, scan, clock tree, repair, routing; `flow/setup/` holds the generated cell lists |
| `scripts/` | own checks of the layout |
| `signoff/` | sign-off configurations of both grades for the base and the compact outline, the derivative's die-area goal, the locked limits, the 1.1 GHz grade's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, flow notes for the next block and the release note |
| `runs/` | the table of runs, a record of each run that decided something, and pictures of the routed clock tree and the congestion |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs, the four-state reset bench, the fairness and reset tests, the scan shift bench, planted faults, the ECO trial and the refused ECO changes |
