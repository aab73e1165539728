# Chatham-ITC

Chatham-ITC is the integrity-tree shortcut cache of a server processor's secure
memory controller, one per DDR5 channel. It keeps verified 512-bit counter
nodes of the 8-ary integrity tree in two banks of SRAM, so that a read walks
up only to the first trusted ancestor and sends just the levels below it to
the MAC engine. Writes clear trust on every cached ancestor, and hot subtrees
can be pinned. The block is one flat hardened level, `chatham_itc`, on ASAP7
at 1.0 GHz: about 49,000 cells and 24 SRAM macros, with an AHB-Lite register
slave on a 400 MHz fabric clock.

<img src="doc/images/chatham_itc.png" width="240" alt="Routed layout of chatham_itc">

The design is **not signed off**. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from run 08 (record "Runs 07 and 08" in `runs/`), a whole sign-off of the
routed block in both modes, built from the files of commit d890eab (the
flow configuration of that run lacked only the comment on the hold margin). The own checks of the
final layout are in `runs/own_checks.txt`. Figures on paths through the SRAMs
rest on their typical-only views and are estimates.

| target | specification | result | status |
|---|---|---|---|
| mc_clk at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +48.8 ps (func, SS) | met |
| fab_clk | 400 MHz, setup uncertainty 75 ps | met in the same run | met |
| hold, every corner and mode | uncertainty 10 ps | +1.4 ps (FF) | met |
| scan shift | 100 MHz | setup +516.3 ps, hold +1.4 ps | met |
| port budgets | request 400 ps in, response 450 ps out, miss and fill 550 ps, AHB 1.25 ns | sdc and slack checks pass; port skew 45 ps | met |
| slew, capacitance | Liberty and SDC limits | no pin over | met |
| hit throughput | 1,000 request handshakes per 1,000 cycles | 1,000 (bench, test=workload) | met |
| hit latency | at most 6 cycles | 4 (bench, test=workload) | met |
| size | about 49,000 cells; WALKS 12 to 24 | 49,734 logic cells at WALKS 20 | met |
| outline | rectangle, height 1.6 times width, 56% starting utilization | 156.222 x 250.020 um, 56.0% at the floorplan | met |
| pins | request and response west, miss and fill east, AHB, clocks and test south | own floorplan check | met |
| layers | signals on M1 to M7, M8 and M9 power only | routing check, own floorplan check | met |
| SLVT share | at most 25% of cells | 1.4% (own cell census) | met |
| clock nets | no SLVT or x1 cell | own clock-net check | met |
| scan | full scan, 16 chains | 20,218 scan flops in 16 chains of 1,053 to 1,278; shift simulation passes | met |
| static IR drop | 3% per rail | 4.70% VDD, 4.62% VSS, at the tag macros | **open** |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | met |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 100%, 95% | met |
| power | reported | 160.7 mW on the workload (145.6 mW in the macros, an estimate) | recorded |
| layer RC fit | global-route slack within 30 ps of extracted at p90 | not fitted yet | **open** |
| stage margins | a margin per stage, holding on the final run | 10 ps after the tree and at global route held; none derived from drift yet, none for placement | **open** |

Sign-off verdict of run 08: `SIGNOFF FAIL`, 27 checks passed, `ir` open, and
`electrical` failed only on a pending row that no longer had a miss under it;
that row has since been removed, so the same run now reads `SIGNOFF OPEN`.
chatham_itc is one flat level, so its timing is already flat. The RTL is
frozen at commit 6d6ede7 (see the specification, section RTL freeze).

Known weaknesses: the layout stages are redone when their inputs' dates
change, not their content (run 05 kept a stale grid that way); the protocol
models leave out depths above 2 or 3, pinning and resets; after `mc_rst_n` the
block cannot tell an old fill from a new one and relies on the MAC engine's
channel being reset with it (design review R2-5); one mutant of the
pseudo-LRU reset value survives, which we believe no port can show.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing check that CI runs (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; synthesis and placement; placement and grid checks; floorplan and scan check; equivalence of the placed netlist with the RTL; early sign-off of the placed design; four-state reset check |
| `make bench` | every testbench run in Verilator |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make place`, `make final` | synthesis, placement, and the whole layout to GDS |
| `make signoff` | rebuilds from the RTL to GDS and runs the whole sign-off and the own checks |

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 and the
team's synthesis, layout, simulation and equivalence tools, which are named,
with their versions and the steps they run, in `tools/README.rst`. Nothing
else needs to be installed for CI; `make model` needs rumur.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros and the clock-gate cell, for simulation |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the message protocol and the lookup pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow configuration and hook scripts: floorplan, macros, pins, grid, scan, clock tree, repair, routing; `flow/setup/` holds the generated cell lists |
| `scripts/` | own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs, the four-state reset bench and planted faults |
