# Chatham-ITC

Chatham-ITC is the integrity-tree shortcut cache of a server processor's secure
memory controller, one per DDR5 channel. It keeps verified 512-bit counter
nodes of the 8-ary integrity tree in two banks of SRAM, so that a read walks
up only to the first trusted ancestor and sends just the levels below it to
the MAC engine. Writes clear trust on every cached ancestor, and hot subtrees
can be pinned. The block is one flat hardened level, `chatham_itc`, on ASAP7
at 1.0 GHz: about 49,000 cells and 24 SRAM macros, with an AHB-Lite register
slave on a 400 MHz fabric clock.

<img src="doc/images/chatham_itc.png" width="240" alt="Placement of chatham_itc: the 24 SRAM macros in a north and a south bank, and the standard cells coloured by unit">

Run 13's placement, drawn without routing by `make readme-picture`. Grey
boxes are the data SRAMs and hatched boxes the tag SRAMs, with bank 0 in the
south and bank 1 in the north. Cells take the colour of their unit, and logic
that synthesis left unnamed takes the unit of the registers that it feeds.
Cells inserted by the flow are dark grey. The ticks outside the edge are the
pins (red for the clocks).

| front end | lookup | datapath | walk table | trust clearer | registers | other |
|---|---|---|---|---|---|---|
| red | sky blue | orange | green | pink | yellow | dark grey |

Release 1.0 is the commit on main titled "Release 1.0 of Chatham-ITC". Run 13, a clean `make signoff` of commit
be0d5b7 (later commits change only documents, the hand-off views and the
reports that read the layout), gave `SIGNOFF PASS` with every own check
passing. The flow reads a layer RC set fitted on this block, which met the
specification's 30 ps at the 90th percentile on that run, and the stage
margins hold on the same run. The sign-off command's release check
(`signoff run --release`) also passed on that layout, and `signoff/pending` is
empty.

## Targets and results

Figures come from run 13, the whole sign-off of the routed block in both modes
(record "Runs 12 and 13" in `runs/`, main figures in `runs/signoff.csv`, own
checks in `runs/own_checks.txt`). Figures on paths through the SRAMs, the
macro power and the IR drop rest on the SRAMs' typical-only views and are
estimates.

| target | specification | result | status |
|---|---|---|---|
| mc_clk at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +42.8 ps (func, SS) | met |
| fab_clk | 400 MHz, setup uncertainty 75 ps | met in the same run | met |
| hold, every corner and mode | uncertainty 10 ps | +11.5 ps (FF) | met |
| scan shift | 100 MHz | setup +562.9 ps, hold +11.5 ps | met |
| port budgets | request 400 ps in, response 450 ps out, miss and fill 550 ps, AHB 1.25 ns | sdc and slack checks pass; port skew 45.3 ps against sign-off's 50 ps | met |
| slew, capacitance | Liberty and SDC limits | no pin over | met |
| clock tree | bounds of the specification, section Clocking | mc_clk 86.5 ps skew, 418.5 ps latest arrival; fab_clk 5.7 ps, 184.7 ps (SS, own check) | met |
| hit throughput | 1,000 request handshakes per 1,000 cycles | 1,000 (bench, test=workload) | met |
| hit latency | at most 6 cycles | 4 (bench, test=workload) | met |
| size | about 49,000 cells; WALKS 12 to 24 | 49,734 logic cells at WALKS 20; 61,592 placed | met |
| outline | rectangle, height 1.6 times width, 56% starting utilization | 156.222 x 250.020 um (39,058.6 um2, limit 39,059), 56.1% at the floorplan, 63.5% at the end | met |
| pins | request and response west, miss and fill east, AHB, clocks and test south | own floorplan check | met |
| layers | signals on M1 to M7, M8 and M9 power only | routing check, own floorplan check | met |
| SLVT share | at most 25% of cells | 1.4% (own cell census) | met |
| clock nets | no SLVT or x1 cell | own clock-net check | met |
| scan | full scan, 16 chains | 20,218 scan flops in 16 chains of 1,053 to 1,278; shift simulation passes | met |
| static IR drop | 3% per rail | 1.75% on VSS (12.2 mV), the worse rail | met |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass | met |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 100%, 95% | met |
| power | reported | 160.6 mW on the workload (145.6 mW in the macros) | recorded |
| layer RC fit | fitted on this block, global-route slack within 30 ps of extracted at p90 | fitted on run 10's routes; on run 13 p90 21.0 ps, median 10.3, worst 45.4 over the 1,000 worst mc_clk endpoints | met |
| stage margins | a setup margin per stage from measured drift, holding on the final run | 10, 20 and 10 ps for placement, tree and global route; routed +24.2 ps against floors of -5.9, -1.2 and 19.9 ps | met |

chatham_itc is one flat level, so its timing is already flat. The RTL is
frozen at commit 6d6ede7 (see the specification, section RTL freeze).

Known weaknesses:

- With the SRAM views at 1.4 times typical, as the specification plans them,
  the install path from a tag macro's read data to the enable and write data
  of the tag macros of the same bank misses by up to 20.9 ps (`make
  sram-margin` on run 13's layout, an estimate). Sign-off, which adds 10%,
  passes it at +82.0 ps. The tag to data path keeps +30.3 ps and data to
  response +16.5 ps at 1.4.
- Port skew is 45.3 ps against sign-off's 50 ps, the closest margin of run 13.
- Only 209 of the 4,468 hold delay cells of run 13 end at SRAM inputs, and
  2,439 end at scan inputs of the chains (`make hold-cells`), so a tree that
  clocks the SRAM pins nearer their registers would save few of them.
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
| `doc/` | specification, interface, integration notes, design review, flow notes for the next block and the release note |
| `runs/` | the table of runs, a record of each run that decided something, and a routed picture |
| `tools/` | everything that names the team's tools |
| `tests/` | test inputs, the four-state reset bench and planted faults |
