# Chatham-ITC

Chatham-ITC is the integrity-tree shortcut cache of a server processor's secure
memory controller, one per DDR5 channel. It keeps verified 512-bit counter
nodes of the 8-ary integrity tree in two banks of SRAM, so that a read walks
up only to the first trusted ancestor and sends just the levels below it to
the MAC engine. Writes clear trust on every cached ancestor, and hot subtrees
can be pinned. The block is one flat hardened level, `chatham_itc`, on ASAP7
at 1.0 GHz: about 49,000 cells and 24 SRAM macros, with an AHB-Lite register
slave on a 400 MHz fabric clock.

<img src="doc/images/chatham_itc.png" width="240" alt="Placement of chatham_itc with the 24 SRAM macros in two banks on the west side and the standard cells coloured by unit">

Placement of run 10's final layout, generated without the routing by
`make readme-picture`. The light grey boxes are the data SRAMs
(fakeram_256x64) and the hatched ones the tag SRAMs (fakeram7_64x28), with
bank 0 in the south half and bank 1 in the north. Each standard cell is
coloured by the unit named in its instance path, and logic that synthesis
left unnamed takes the unit of the registers it feeds. Buffers inserted by the
flow (clock tree, scan enable, ports, repair and hold) and the few top-level
cells are dark grey, and taps and fill are left out. The ticks outside the die
edge are the pins, black for inputs, grey for outputs and red for the two
clocks.

| front end | lookup | datapath | walk table | trust clearer | registers | other |
|---|---|---|---|---|---|---|
| red | sky blue | orange | green | pink | yellow | dark grey |

Run 10, a clean `make signoff` of commit 4dc504a (later commits change only
comments and documents), gave `SIGNOFF PASS` with every own check passing.
One flow deliverable stays open in `signoff/pending`: the layer RC set fitted
on this block is not the one that the flow reads (see below).

## Targets and results

Figures come from run 10, the whole sign-off of the routed block in both modes
(record "Run 10" in `runs/`, main figures in `runs/signoff.csv`, own checks in
`runs/own_checks.txt`). Figures on paths through the SRAMs, the macro power
and the IR drop rest on the SRAMs' typical-only views and are estimates.

| target | specification | result | status |
|---|---|---|---|
| mc_clk at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +36.2 ps (func, SS) | met |
| fab_clk | 400 MHz, setup uncertainty 75 ps | met in the same run | met |
| hold, every corner and mode | uncertainty 10 ps | +10.3 ps (FF) | met |
| scan shift | 100 MHz | setup +529.1 ps, hold +10.3 ps | met |
| port budgets | request 400 ps in, response 450 ps out, miss and fill 550 ps, AHB 1.25 ns | sdc and slack checks pass; port skew 14.9 ps | met |
| slew, capacitance | Liberty and SDC limits | no pin over | met |
| clock tree | bounds of the specification, section Clocking | mc_clk 76.7 ps skew, 410.0 ps latest arrival; fab_clk 13.6 ps, 174.1 ps (SS, own check) | met |
| hit throughput | 1,000 request handshakes per 1,000 cycles | 1,000 (bench, test=workload) | met |
| hit latency | at most 6 cycles | 4 (bench, test=workload) | met |
| size | about 49,000 cells; WALKS 12 to 24 | 49,734 logic cells at WALKS 20; 62,353 placed | met |
| outline | rectangle, height 1.6 times width, 56% starting utilization | 156.222 x 250.020 um, 56.0% at the floorplan, 63.5% at the end | met |
| pins | request and response west, miss and fill east, AHB, clocks and test south | own floorplan check | met |
| layers | signals on M1 to M7, M8 and M9 power only | routing check, own floorplan check | met |
| SLVT share | at most 25% of cells | 2.0% (own cell census) | met |
| clock nets | no SLVT or x1 cell | own clock-net check | met |
| scan | full scan, 16 chains | 20,218 scan flops in 16 chains of 1,053 to 1,278; shift simulation passes | met |
| static IR drop | 3% per rail | 1.69% VDD, 1.75% VSS (12.2 mV) | met |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | met |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 100%, 95% | met |
| power | reported | 160.4 mW on the workload (145.7 mW in the macros) | recorded |
| layer RC fit | fitted on this block, global-route slack within 30 ps of extracted at p90 | the flow's set gives 24.7 ps (median 12.9, worst 57.0) on the 1,000 worst mc_clk endpoints, but it is the platform's; the set fitted on this block left the tag write paths 22 to 65 ps short once routed (run 09) | **open** |
| stage margins | a setup margin per stage from measured drift, holding on the final run | 10 ps for placement, tree and global route; routed +24.8 ps against floors of -12.5, 9.3 and 4.9 ps | met |

chatham_itc is one flat level, so its timing is already flat. The RTL is
frozen at commit 6d6ede7 (see the specification, section RTL freeze).

Known weaknesses: the fitted layer RC set weights every net by its relative
error, so the short nets set it and the long nets that decide closure are
underestimated; the SRAMs are clocked up to about 70 ps after the registers
round them, which costs hold buffers on the paths into them; the detailed
placement step of the flow reads the platform's wire parasitics whatever the
configuration names; `make -n` cannot show which stages a content stamp will
redo; the protocol models leave out depths above 2 or 3, pinning and resets;
after `mc_rst_n` the block cannot tell an old fill from a new one and relies
on the MAC engine's channel being reset with it (design review R2-5); one
mutant of the pseudo-LRU reset value survives, which we believe no port can
show.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing check that CI runs (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; synthesis and placement; placement and grid checks; floorplan and scan check; equivalence of the placed netlist with the RTL; early sign-off of the placed design; four-state reset check |
| `make bench` | every testbench run in Verilator |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make place`, `make final` | synthesis, placement, and the whole layout to GDS |
| `make signoff` | rebuilds from the RTL to GDS, runs the whole sign-off with `--record` and the own checks, and writes `runs/signoff.csv` and `runs/own_checks.txt` |
| `make views` | the hand-off views of the final layout: GDS, DEF, LEF, slow and fast Liberty, synthesized and final netlists, sign-off's SPEF and the SDC of each mode as written and resolved, in `build/views`; `make check-views` reads each back |
| `make layer-rc` | fits wire parasitics on a routed run into `flow/layer_rc.tcl` |
| `make sram-margin` | times the final layout at the slow corner with the SRAM views at 1.0, 1.1 and 1.4 times typical, and lists the worst setup slack of the tag to data, data to response, tag write and data write paths in `build/sram_margin/margin.txt` (an estimate) |
| `make hold-cells` | counts the hold delay cells of the final netlist by where they end: SRAM inputs by macro and pin, port registers and others, in `build/sram_margin/hold_cells.txt` |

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
