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

Run 17's placement, drawn without routing by `make readme-picture`. Grey
boxes are the data SRAMs and hatched boxes the tag SRAMs, with bank 0 in the
south and bank 1 in the north. Cells take the colour of their unit, and logic
that synthesis left unnamed takes the unit of the registers that it feeds.
Cells inserted by the flow are dark grey. The ticks outside the edge are the
pins (red for the clocks).

| front end | lookup | datapath | walk table | trust clearer | registers | other |
|---|---|---|---|---|---|---|
| red | sky blue | orange | green | pink | yellow | dark grey |

Release 1.1 is the commit on main titled "Release 1.1 of Chatham-ITC". Run 17,
a clean `make signoff` of commit b1981a5 (later commits change only
documents, run records and the recorded sign-off figures), gave `SIGNOFF PASS`
with every own check passing. Release 1.1 times the SRAM macros at the kit's
SS to TT ratio of 1.4 in both modes, where release 1.0 added 10%, and clocks
each SRAM bank from one driver at the register level. The flow reads the
layer RC set fitted on this block, which met the specification's 30 ps at the
90th percentile on run 17, and the stage margins hold on the same run. The
sign-off command's release check (`signoff run --release`) passed on run 17's
layout, and `signoff/pending` is empty.

Release 1.0 is the commit on main titled "Release 1.0 of Chatham-ITC", signed
off by run 13, a clean `make signoff` of commit be0d5b7. It stays buildable
from its own commit.

## Targets and results

Release 1.1's figures come from run 17, the whole sign-off of the routed block
in both modes (record "Runs 15 to 17" in `runs/`, main figures in
`runs/signoff.csv`, own checks in `runs/own_checks.txt`). Release 1.0's come
from run 13 (record "Runs 12 and 13"). Figures on paths through the SRAMs, the
macro power and the IR drop rest on the SRAMs' typical-only views and are
estimates.

| target | specification | release 1.0 (run 13) | release 1.1 (run 17) | status |
|---|---|---|---|---|
| mc_clk at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +42.8 ps, SRAMs at 1.1 times typical | setup +34.0 ps, SRAMs at 1.4 times typical (func, SS) | met |
| fab_clk | 400 MHz, setup uncertainty 75 ps | met | met in the same run | met |
| hold, every corner and mode | uncertainty 10 ps | +11.5 ps (FF) | +10.3 ps (FF), SRAM hold checks at 1.4 | met |
| scan shift | 100 MHz | setup +562.9 ps | setup +483.6 ps, hold +10.3 ps | met |
| port budgets | request 400 ps in, response 450 ps out, miss and fill 550 ps, AHB 1.25 ns | port skew 45.3 ps | sdc and slack checks pass; port skew 20.8 ps against sign-off's 50 ps | met |
| slew, capacitance | Liberty and SDC limits | no pin over | no pin over | met |
| clock tree | bounds of the specification, section Clocking | mc_clk 86.5 ps skew, 418.5 ps latest | mc_clk 60.5 ps skew, 372.2 ps latest; fab_clk 9.2 ps, 172.0 ps (SS, own check) | met |
| hit throughput | 1,000 request handshakes per 1,000 cycles | 1,000 | 1,000 (bench, test=workload) | met |
| hit latency | at most 6 cycles | 4 | 4 (bench, test=workload) | met |
| size | about 49,000 cells; WALKS 12 to 24 | 49,734 logic cells, 61,592 placed | 49,266 logic cells at WALKS 20, 61,218 placed | met |
| outline | rectangle, height 1.6 times width, 56% starting utilization | 39,058.6 um2, 63.5% at the end | 156.222 x 250.020 um (39,058.6 um2, limit 39,059), 63.5% at the end | met |
| pins | request and response west, miss and fill east, AHB, clocks and test south | own floorplan check | own floorplan check | met |
| layers | signals on M1 to M7, M8 and M9 power only | routing check | routing check, own floorplan check | met |
| SLVT share | at most 25% of cells | 1.4% | 2.1% (own cell census) | met |
| clock nets | no SLVT or x1 cell | own check | own clock-net check | met |
| scan | full scan, 16 chains | 16 chains of 1,053 to 1,278 | 20,218 scan flops in 16 chains of 1,053 to 1,278; shift simulation passes | met |
| static IR drop | 3% per rail | 1.75% on VSS | 1.75% on VSS (12.2 mV), the worse rail | met |
| DRC, LVS, routing | no violation | 0 router violations | 0 router violations, drc and lvs pass | met |
| coverage | 90% of lines and branches | 100%, 98.9% | 100% lines, 98.9% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 100%, 95% | 100%, 95% | met |
| power | reported | 160.6 mW (145.6 mW macros) | 160.3 mW on the workload (145.6 mW in the macros) | recorded |
| layer RC fit | fitted on this block, global-route slack within 30 ps of extracted at p90 | p90 21.0 ps | fitted on run 10's routes; on run 17 p90 25.5 ps, median 13.6, worst 69.6 over the 1,000 worst mc_clk endpoints | met |
| stage margins | a setup margin per stage from measured drift, holding on the final run | 10, 20, 10 ps; routed +24.2 ps | 25, 20 and 10 ps for placement, tree and global route; routed +22.9 ps against floors of 19.1, -20.9 and 13.3 ps | met |

What release 1.1 changed and cost, from run 13 to run 17 (SRAM slack at SS in
sign-off, with the SRAMs at 1.4 times typical for both runs; `make
sram-margin`, estimates):

| figure | release 1.0 (run 13) | release 1.1 (run 17) |
|---|---|---|
| tag to data address and enable | +32.1 ps | +56.4 ps |
| data to response, any end | +19.5 ps | +134.7 ps |
| data to response register | +54.8 ps | +196.4 ps |
| tag write, not from tags | +29.1 ps | +76.8 ps |
| data write | +236.9 ps | +218.0 ps |
| tag to tag (install path) | -18.6 ps | +59.2 ps |
| hold into tag and data macros, FF, checks at 1.4 | +8.0, +2.6 ps | +30.6, +24.6 ps |
| placed cells | 61,592 | 61,218 |
| cell area | 11,588.3 um2 | 11,572.3 um2 |
| hold delay cells, of which at SRAM inputs | 4,468, 209 | 4,957, 176 |
| power on the workload | 160.6 mW | 160.3 mW |

chatham_itc is one flat level, so its timing is already flat. The RTL is
frozen at commit 6d6ede7 and release 1.1 changed none of it (see the
specification, section RTL freeze).

Known weaknesses:

- The SRAM timing rests on typical-only views scaled by the kit's ratio of
  1.4. The constraints leave the SRAM output transition typical; `make
  sram-margin`, which scales it too, reads each SRAM path class up to 4.0 ps
  below sign-off (run 17). The hold checks at 1.4 are pessimistic at the fast
  corner.
- An SRAM bank driver can only tap existing tree nets, whose arrivals come in
  steps. In run 17 tag bank 0 is clocked 28 to 34 ps before the register mean
  because the nearest taps gave -32 or +46 ps on the placement estimate.
- Release 1.1 has 489 more hold delay cells than release 1.0 (4,957). By the
  path that each holds, 432 more sit on input paths, 384 of them on the fill
  inputs, where hold repair at global route resized 538 port buffers into
  delay cells (224 in run 13). The port registers' clock arrivals did not
  move, and the fill ends need less on sign-off's extraction than in run 13,
  so the extra cells there are more than sign-off needs. Why repair resized
  the buffers was not traced (`runs/17_hold_trace.rst`).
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
| `make views` | the hand-off views of the final layout: GDS, DEF, LEF, slow and fast Liberty at each speed grade, synthesized and final netlists, sign-off's SPEF and the SDC of each mode as written and resolved, in `build/views`; `make check-views` reads each back |
| `make layer-rc` | fits wire parasitics on a routed run into `flow/layer_rc.tcl` |
| `make sram-margin` | times the final layout at the slow corner with the SRAM views at 1.0, 1.1 and 1.4 times typical beside sign-off's view, and at the fast corner with the SRAM hold checks at 1.0 and 1.4, and lists the worst slack of each SRAM path class in `build/sram_margin/margin.txt` (an estimate) |
| `make hold-cells` | counts the hold delay cells of the final netlist by where they end: SRAM inputs by macro and pin, port registers and others, in `build/sram_margin/hold_cells.txt` |
| `make hold-trace` | times the final layout at the fast corner on sign-off's extraction, puts each hold delay cell on the worst path through it and splits the need of every input port end into clock lateness, early and late spread, check and path, in `build/hold_trace/hold_trace.txt` and `port_registers.txt`; `HOLD_LAYOUT`, `HOLD_SPEF` and `HOLD_SDC` name another layout |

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
