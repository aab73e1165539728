Runs
====

One line for each run that decided something. Slack is the worst at the slow
corner for mc_clk (setup) and at the fast corner (hold), in ps, from the
stage named; TNS is the total negative setup slack. From run 18 on, the
flow closes against the 1.1 GHz grade, and slacks are at 1.1 GHz unless a
grade is named. SRAM-path figures rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 01 first synthesis
     - WALKS 16, then 20
     - synthesis
     - -263 (ideal clocks, no repair)
     - -91,700
     - n/a
     - n/a
     - n/a
     - 7,840 um2 of cells at WALKS 16, 8,916 at 20
   * - 02 trial placement
     - WALKS 16
     - detailed placement
     - -7.5 (bounded crossing -298)
     - -305.7
     - +3.4
     - 52 gcell edges one track over at placement
     - n/a
     - die 152.1 x 243.3 um, 56.0% start
   * - 03 first route
     - WALKS 20, before the fill_ready fix
     - GDS, whole sign-off
     - +28.9 routed, +32.7 extracted
     - 0
     - +7.6 routed, +8.9 extracted
     - 0
     - 0 router violations, drc pass
     - 11,587 um2 of cells, die 38,976 um2
   * - 04 first rebuild from the current RTL
     - WALKS 20, current RTL
     - GDS, whole sign-off
     - +36.5 routed, +46.5 extracted
     - 0
     - +6.3 routed, +4.4 extracted
     - 0
     - 0 router violations, drc pass
     - 11,590 um2 of cells, die 39,059 um2
   * - 05 slew repair after hold repair
     - as 04
     - GDS, whole sign-off (stale trial grid)
     - +25.1 routed
     - 0
     - +7.5 routed
     - 0
     - 0 router violations
     - not used
   * - 06 20% slew margin
     - as 04
     - GDS, stopped before sign-off
     - +35.3 routed
     - 0
     - -4.4 routed
     - 0
     - 0 router violations
     - not used
   * - 07 clean rebuild of 05
     - as 04
     - GDS, whole sign-off
     - +34.2 routed, +45.0 extracted
     - 0
     - -2.0 routed, -0.6 extracted
     - 0
     - 0 router violations, drc pass
     - as 08
   * - 08 hold margin 10 ps (release candidate)
     - as 04
     - GDS, whole sign-off
     - +39.7 routed, +48.8 extracted
     - 0
     - +3.3 routed, +1.4 extracted
     - 0
     - 0 router violations, drc pass
     - 11,588 um2 of cells, die 39,059 um2, 63.5% at the end
   * - 09a denser grid
     - as 04
     - GDS, sign-off of layout, timing and ir
     - +12.2 routed, +23.7 extracted
     - 0
     - +9.7 routed, +5.4 extracted
     - 0
     - 0 router violations, drc pass
     - 11,646 um2 of cells; drop 1.69% VDD, 1.75% VSS
   * - 09b two SRAM clock buffers a net
     - as 04
     - GDS, extraction only
     - +24.8 routed
     - 0
     - +10.6 routed
     - 0
     - 0 router violations
     - as 10
   * - 09c fitted wire parasitics
     - as 04
     - GDS
     - -64.7 routed (+9.7 at global route)
     - n/a
     - +7.7 routed
     - 0
     - n/a
     - not used
   * - 09d SRAM buffers two levels up, fitted
     - as 04
     - GDS
     - -88.6 routed
     - n/a
     - +11.2 routed
     - 0
     - n/a
     - not used
   * - 09e SRAM buffers halfway, fitted
     - as 04
     - GDS
     - -22.1 routed (+33.0 at global route)
     - n/a
     - +10.9 routed
     - 0
     - n/a
     - not used
   * - 09f as 09e, global-route margin 40 ps
     - as 04
     - GDS
     - -56.0 routed (+7.3 at global route)
     - n/a
     - +10.6 routed
     - 0
     - n/a
     - not used
   * - 09g SRAM buffers halfway, platform
     - as 04
     - GDS
     - +12.6 routed
     - n/a
     - +11.1 routed
     - 0
     - n/a
     - not used
   * - 10 clean make signoff of 09b
     - as 04
     - GDS, whole sign-off, own checks
     - +24.8 routed, +36.2 extracted
     - 0
     - +10.6 routed, +10.3 extracted
     - 0
     - 0 router violations, drc pass
     - 11,588 um2 of cells, die 39,059 um2, 63.5% at the end
   * - 11a fitted set, absolute error
     - as 04
     - GDS, sign-off extraction
     - +18.9 routed, +33.0 extracted (+22.7 at global route)
     - 0
     - +10.2 routed
     - 0
     - 0 router violations
     - not used
   * - 11b as 11a, router seed 2
     - as 04
     - GDS
     - +20.7 routed
     - 0
     - +10.4 routed
     - 0
     - 0 router violations
     - not used
   * - 11c as 11a, tree margin 20 ps
     - as 04
     - GDS, sign-off extraction, slack and electrical checks
     - +24.2 routed, +42.8 extracted (+29.9 at global route)
     - 0
     - +12.3 routed
     - 0
     - 0 router violations
     - not used
   * - 12 clean make signoff of 11c
     - as 04
     - GDS, whole sign-off, own checks
     - +24.2 routed, +42.8 extracted
     - 0
     - +12.3 routed, +11.5 extracted
     - 0
     - 0 router violations, drc pass
     - as 13; failed only the design check (13 bench runs, at most 12)
   * - 13 clean make signoff, release
     - as 04
     - GDS, whole sign-off, own checks
     - +24.2 routed, +42.8 extracted
     - 0
     - +12.3 routed, +11.5 extracted
     - 0
     - 0 router violations, drc pass
     - 11,588 um2 of cells, die 39,059 um2, 63.5% at the end
   * - 14a SRAMs at 1.4 in the constraints
     - synthesized with the new constraints
     - GDS, sign-off timing
     - +13.9 routed, +22.8 extracted
     - 0
     - +4.8 routed, +6.1 extracted
     - 0
     - 0 router violations
     - not measured
   * - 14b SRAM bank drivers
     - as 14a
     - GDS, sign-off timing
     - +27.0 routed, +33.2 extracted
     - 0
     - +11.5 routed, +11.3 extracted
     - 0
     - 0 router violations
     - not measured
   * - 14c SRAM hold checks at 1.4
     - as 14a
     - GDS, sign-off timing
     - +40.0 routed, +46.9 extracted
     - 0
     - +11.0 routed, +10.7 extracted
     - 0
     - 0 router violations
     - not measured
   * - 14d best tap kept
     - as 14a
     - GDS, sign-off timing
     - +36.0 routed, +54.9 extracted
     - 0
     - +10.1 routed, +10.0 extracted
     - 0
     - 0 router violations
     - not measured
   * - 14e clock gate enables in the scan enable tree
     - as 14a
     - GDS
     - +22.9 routed
     - 0
     - +10.2 routed
     - 0
     - 0 router violations
     - as 16
   * - 15 clean make signoff of 14c
     - as 14a
     - GDS, whole sign-off, own checks
     - +40.0 routed, +46.9 extracted
     - 0
     - +11.0 routed, +10.7 extracted
     - 0
     - 0 router violations, drc pass
     - failed the floorplan and scan check (36 loads on a scan enable net)
   * - 16 clean make signoff of 14e
     - as 14a
     - GDS, whole sign-off, own checks
     - +22.9 routed, +34.0 extracted
     - 0
     - +10.2 routed, +10.3 extracted
     - 0
     - 0 router violations, drc pass
     - failed the stage margins at the 10 ps placement margin
   * - 17 clean make signoff, release 1.1
     - as 14a
     - GDS, whole sign-off, own checks
     - +22.9 routed, +34.0 extracted
     - 0
     - +10.2 routed, +10.3 extracted
     - 0
     - 0 router violations, drc pass
     - 11,572 um2 of cells, die 39,059 um2, 63.5% at the end
   * - 18 release 1.1's layout at 909 ps
     - as 17
     - run 17's layout and extraction, timed at 1.1 GHz
     - -37.8 extracted
     - -1,172.8
     - not measured
     - n/a
     - n/a
     - as 17
   * - 19a closed against 909 ps
     - synthesized at 909 ps
     - GDS, sign-off timing at 1.1 GHz
     - +22.3 routed, +28.9 extracted
     - 0
     - +11.1 routed, +10.4 extracted
     - 0
     - 0 router violations
     - not measured
   * - 19b hold repair keeps the setup margin
     - as 19a
     - GDS
     - +37.3 routed
     - 0
     - +10.7 routed
     - 0
     - 0 router violations
     - not measured
   * - 19c planned SRAM bank arrivals
     - as 19a
     - GDS
     - +10.9 routed
     - 0
     - +11.0 routed
     - 0
     - 0 router violations
     - not measured
   * - 19d second sizing round
     - as 19a
     - GDS
     - +10.9 routed
     - 0
     - +11.0 routed
     - 0
     - 0 router violations
     - as 19c
   * - 19e taps judged by the sizes' reach
     - as 19a
     - GDS
     - +35.7 routed
     - 0
     - +10.6 routed
     - 0
     - 0 router violations
     - as 20
   * - 19f bank trim after global route
     - as 19a
     - GDS
     - +29.0 routed
     - 0
     - +10.6 routed
     - 0
     - 0 router violations
     - as 21
   * - 20 clean make signoff of 19e
     - as 19a
     - GDS, whole sign-off at both grades, own checks
     - +35.7 routed at 1.1 GHz; +79.8 (1.0 GHz), +38.8 (1.1 GHz) extracted
     - 0
     - +10.6 routed, +10.3 extracted
     - 0
     - 0 router violations, drc pass
     - failed power and IR drop at 1.1 GHz (workload at 1 ns)
   * - 21 clean make signoff, release 1.2
     - as 19a
     - GDS, whole sign-off at both grades, own checks
     - +29.0 routed at 1.1 GHz; +76.6 (1.0 GHz), +35.6 (1.1 GHz) extracted
     - 0
     - +10.6 routed, +10.5 extracted
     - 0
     - 0 router violations, drc pass
     - 11,651 um2 of cells, die 39,059 um2, 63.7% at the end
   * - 22 make signoff, first spare cells
     - as 19a, 699 spare and tie cells
     - GDS, sign-off at 1.0 GHz, the ECO's development
     - +22.2 routed; +64.0 (1.0 GHz) extracted
     - 0
     - +10.3 routed, +10.2 extracted
     - 0
     - 0 router violations; slew 0.7 ps over on a fill input
     - 11,628 um2 of cells
   * - 23 make signoff, RF-13 and RF-14 fixes
     - as 19a, 665 spare and tie cells
     - GDS, whole sign-off at both grades, own checks
     - +34.7 routed
     - 0
     - +2.2 routed
     - 0
     - 0 router violations, drc pass; clock net and skew checks failed on spare flops, an SRAM input 25.4 um from a spare
     - as 24
   * - 24 clean make signoff, release 1.3
     - as 19a, 767 spare and tie cells
     - GDS, whole sign-off at both grades, own checks
     - +4.6 routed at 1.1 GHz; +83.8 (1.0 GHz), +17.4 (1.1 GHz) extracted
     - 0
     - +4.6 routed, +2.7 extracted
     - 0
     - 0 router violations, drc pass
     - 11,668 um2 of cells, die 39,059 um2, 63.7% at the end
   * - 25 clean make signoff, ECO of release 1.3.1
     - run 24's base, byte for byte, and 19 spares in use
     - ECO layout, sign-off at both grades, own checks
     - +83.9 (1.0 GHz), +17.4 (1.1 GHz) extracted
     - 0
     - +2.7 extracted
     - 0
     - 0 router violations, drc pass; failed power and IR drop at 1.1 GHz (workload name)
     - as 24, 41 nets routed again
   * - 26 clean make signoff, release 1.3.1
     - as 25, byte for byte
     - ECO layout, whole sign-off at both grades, own checks
     - +83.9 (1.0 GHz), +17.4 (1.1 GHz) extracted
     - 0
     - +2.7 extracted
     - 0
     - 0 router violations, drc pass
     - as 24; frozen: 0 cells added, removed, resized or moved
   * - 27a clock trunks on M5 to M7
     - run 24's, byte for byte
     - final layout, sign-off timing at 1.0 GHz
     - +72.5 (1.0 GHz) extracted
     - 0 (1.0 GHz)
     - -6.4 extracted
     - 0
     - not recorded
     - 1,211 clock tree cells, 4,642 hold delay cells
   * - 27b bank trim after detailed routing, spare flops on the chains
     - as 27a
     - final layout, sign-off timing
     - not recorded
     - not recorded
     - +9.8 extracted (+11.7 at global route)
     - 0
     - not recorded
     - banks within 4.2 ps of plan; 83 spare flops
   * - 27c leaf buffers down to BUFx4
     - as 27a
     - final layout, sign-off extraction
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - banks within 2.5 ps of plan
   * - 27d each bank over every pair of sizes, release 1.4's flow
     - as 27a
     - final layout, sign-off timing at both grades
     - +93.8 (1.0 GHz), +30.4 (1.1 GHz) extracted
     - 0
     - +10.9 extracted
     - 0
     - not recorded
     - 1,401 clock tree cells, 4,207 hold delay cells; banks within 2.2 ps
       of plan
   * - 27e as 27d, spare flops tied off
     - as 27a
     - routed layout, power on the flow's extraction
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - 1,236 clock tree cells, 3,468 hold delay cells
   * - 28 ECO stage that keeps the base's wires, on run 24's base
     - as 24
     - ECO layout; sign-off checks with ``--only``
     - +84.4 (1.0 GHz) extracted
     - 0
     - +2.7 extracted
     - 0
     - 0 router violations, 0 wiring faults, drc pass
     - as 24; 5 masks changed (13 in run 26)
   * - 29 clean make signoff, release 1.3.2
     - as 24, byte for byte
     - base: sign-off with release bars at both grades; ECO layout built
       (DEF equal to run 28's), its sign-off not finished; the three open
       release checks on its build afterwards: ``SIGNOFF PASS`` each
     - +83.8 (1.0 GHz), +17.4 (1.1 GHz) extracted, base
     - 0
     - +2.7 extracted
     - 0
     - 0 router violations, drc pass (base)
     - as 24
   * - 30 clean make signoff, release 1.4
     - release 1.4's RTL, 49,634 logic cells
     - final layout, whole sign-off at both grades, own checks
     - +71.2 (1.0 GHz), +30.2 (1.1 GHz) extracted
     - 0
     - +9.8 extracted
     - 0
     - 0 router violations, drc pass
     - 62,329 placed, 11,716.2 um2; 1.1 GHz routing check timed out, passed
       alone; release checks on its build afterwards: ``SIGNOFF PASS`` at
       both grades
   * - 31a response slices by region, by clamp, then spread
     - release 1.4's RTL
     - placement, then final layout (third way)
     - region: 1,021,201 um placement wire, global route overflow; clamp:
       5,572 tracks over at placement; spread: +18.4 routed (flow)
     - n/a
     - n/a
     - region: GRT-0116
     - n/a
     - also a setup repair at placement (+70.3 placed), dropped
   * - 31b read bus buffers beside the pins, placement repair dropped
     - the same
     - final layout, whole sign-off at 1.1 GHz until the memory ran out
     - -1.4 placed, +22.5 routed (flow); sign-off's slack check passed
     - n/a
     - +3.6 (flow)
     - 0
     - 0 router violations; 23 checks passed before the kernel ended the run
     - four read bus bits unbuffered
   * - 31c run 31b's flow, placement seed 2
     - the same
     - final layout
     - -27.0 placed, +19.3 routed (flow)
     - n/a
     - +10.0 (flow)
     - 0
     - 0 router violations
     - margins first set from 31b and 31c
   * - 31d every read bus bit buffered (release 1.5's flow)
     - the same
     - final layout; placement, routing, power and slack of sign-off at
       both grades (record)
     - +75.1 (1.0 GHz), +20.1 (1.1 GHz) extracted; -1.7 placed
     - n/a
     - +5.8 extracted
     - 0
     - 0 router violations
     - 11,954.9 um2, 1,064,936 um of wire; margins set from 31d and 31e
   * - 31e run 31d's flow, placement seed 2
     - the same
     - final layout
     - -28.7 placed, +10.3 routed (flow)
     - n/a
     - +10.4 (flow)
     - 0
     - 0 router violations
     - margins set from 31d and 31e
   * - 32 clean make signoff with the release bars, release 1.5
     - release 1.4's RTL, 49,634 logic cells
     - final layout, run 31d's byte for byte; whole sign-off at both grades,
       own checks, views
     - +75.1 (1.0 GHz), +20.1 (1.1 GHz) extracted
     - 0
     - +5.8 extracted
     - 0
     - 0 router violations, drc pass
     - 64,831 placed, 11,954.9 um2; ``SIGNOFF PASS`` at both grades with the
       release bars, record 28 of 28 each
   * - 33 ECO trial ``CTRL.DROP_SWEEP``, on the bases of runs 30 and 31d
     - the trial's patched RTL
     - ECO layout; sign-off's frozen, equiv, rtl and timing checks alone
     - +75.5 (1.0 GHz), +20.5 (1.1 GHz) extracted on run 31d's base
     - 0
     - +5.6 extracted
     - 0
     - 0 router violations, 0 wiring faults
     - 23 spares, 46 nets, 7 masks; not released
   * - 34 outline trials at 60, 62 and 64%, seeds 1 and 2, first round
     - release 1.4's RTL
     - global route
     - 60% seed 2 -56.6, 62% seed 2 -84.6, 64% -125.4 and -149.6 at global
       route
     - n/a
     - n/a
     - 0 where reached
     - n/a
     - 64% stopped on the west pin group (PPL-0093), 60% and 62% seed 1 on
       ODB-0370 at a spare flop
   * - 35 the same with setup repair on the full route
     - the same
     - global route
     - 60% +28.9 and +25.7, 62% +17.5 and -62.5, 64% -119.4 and -31.4
     - n/a
     - n/a
     - 0
     - n/a
     - 62% seed 2 fell when hold repair took out setup repair's buffers
   * - 36 the same, setup repair's hold buffers kept, repeated rounds
     - the same
     - global route
     - 60% +23.0 and +25.2, 62% +11.5 and +28.7; 64% stopped
     - n/a
     - n/a
     - 0 at 60% and 62%; 64% overflowed (1 and 2 edges)
     - n/a
     - row fill 65.2 to 70.0%, band 53.0 and 49.2 um
   * - 37 60% and 62% routed with both seeds
     - the same
     - final layout; placement, routing, power and slack of sign-off on
       the 60% seeds, recorded on seed 1
     - 60% seed 1 +82.8 (1.0 GHz), +27.8 (1.1 GHz) extracted; seed 2
       +10.9 (1.1 GHz); 62% seed 1 -39.5 routed (flow)
     - n/a
     - +9.7 extracted (60% seed 1)
     - 0
     - 62% seed 2: 17,016 router violations left; others 0
     - layer RC p90 16.4 and 14.9 ps; compact margins 45, 55, 55 ps
   * - 38 clean make signoff OUTLINE=compact with the release bars, b18b926
     - release 1.4's RTL
     - final layout, run 37 seed 1's byte for byte; whole sign-off at both
       grades
     - +82.8 (1.0 GHz) extracted
     - 0
     - +9.7 extracted
     - 0
     - 0 router violations, drc pass
     - ``SIGNOFF FAIL``: electrical (42 pins over 320 ps slew) and clocks (11
       clock pins over 60 ps) at both grades
   * - 39 clean make layout of the base on b18b926 (39a on 523d6e7)
     - the same
     - final layout
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - DEF and netlist equal to run 32's
   * - 40 ECO trial on the derivative's base (builds of runs 38 and 41)
     - the trial's patched RTL
     - ECO layout; sign-off's frozen, equiv and rtl checks alone
     - n/a
     - n/a
     - n/a
     - 0
     - release commit's stage: 1 short; stage of e5ffba0: 0
     - 23 spares, 44 nets, 9 masks; frozen, equiv, rtl pass; not released
   * - 41 clean make signoff OUTLINE=compact with the release bars, ae2e1b0
     - release 1.4's RTL, 49,634 logic cells
     - final layout with the slew repair after routing; whole sign-off at
       both grades, own checks, views
     - +79.6 (1.0 GHz), +24.6 ps (1.1 GHz) extracted; +9.6 routed (flow)
     - 0
     - +9.7 extracted
     - 0
     - 0 router violations, drc pass
     - 65,218 placed, 11,943.3 um2, die 36,498.3 um2; ``SIGNOFF PASS`` at both grades with the release bars (1.1 GHz run again alone after a full disk)
   * - 42 clean make layout of the base on ae2e1b0
     - the same
     - final layout
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - DEF and netlist equal to run 32's
   * - 43 seed 2 on the final flow
     - the same
     - detailed routing
     - +25.2 at global route
     - n/a
     - n/a
     - 0
     - 200 router violations left after the slew repair's first reroute
     - stopped on 21 extraction faults
   * - 44 base, seeds 1 and 2 (c90723e), and 33d10cf again
     - the round-robin walk picks, 49,899 cells; 33d10cf release 1.6's
     - detailed routing (seed 1), final layout (seed 2, 33d10cf)
     - +18.6 / +27.0 at global route; 33d10cf +11.7 routed
     - n/a
     - n/a
     - 0
     - seed 1: 55,460 router violations left after 11 rounds; seed 2 and
       33d10cf: 0
     - seed 1 stopped on 8,044 extraction faults
   * - 45 base, clean make layout of 75cd220, signed off with --record
     - the round-robin walk picks, 49,784 logic cells
     - final layout; whole sign-off at both grades, own checks, views
     - +94.1 (1.0 GHz), +39.1 (1.1 GHz) extracted; +22.2 routed (flow)
     - 0
     - +7.8 extracted
     - 0
     - 0
     - 11,941.5 um2 of cells, 1,092,106 um of wire
   * - 46 compact, make layout OUTLINE=compact of ba41735
     - the same
     - detailed routing with two further calls and two padding rounds
     - +27.2 at global route
     - n/a
     - n/a
     - 0
     - 79 left after the first call, then 6, 4, 2 and 1
     - stopped on 2 extraction faults
   * - 47a compact, make layout OUTLINE=compact of a576242
     - the same
     - detailed routing, padding rounds widened each round with the markers' nets
     - n/a
     - n/a
     - n/a
     - 0
     - 4 left after the third call, then 25 and 244
     - stopped on 47 extraction faults
   * - 47b compact, rounds from 47a's saved database in sessions of their own
     - the same
     - detailed routing rounds, then slew repair
     - n/a
     - n/a
     - n/a
     - 0
     - padding rounds 10, 15, 28, 25; markers' nets 6, 0, then 3 after the slew repair
     - trials
   * - 47c compact, make layout OUTLINE=compact of 9a82628
     - the same
     - detailed routing, four padding rounds
     - n/a
     - n/a
     - n/a
     - 0
     - 2, 1, then stopped in the third round
     - stopped
   * - 47e base, make layout of 9a82628 with global placement seed 3
     - the same
     - final layout
     - -5.1 routed (flow)
     - n/a
     - n/a
     - 0
     - 0
     - stage margins of the base from seeds 2 and 3
   * - 47f base, clean make layout of b599fa2, d4e6b5f and 03d81ef
     - the same
     - final layout
     - +22.2 routed (flow)
     - 0
     - n/a
     - 0
     - 0
     - run 45's DEF and netlist byte for byte
   * - 47g ECO trial on run 45's base, at b65045e
     - the same, with the trial change
     - ECO route
     - n/a
     - n/a
     - n/a
     - n/a
     - 211 left, one open net
     - the trial does not pass on this base
   * - 48a base seeds 2 and 3, compact; clean make layout of 5af268b
     - release 1.8's RTL (``core_idle`` reset to 1), 9,013.0 um2 of cells
     - final layout (base seed 3); detailed routing (the others)
     - -8.0 routed (base seed 3, flow)
     - n/a
     - n/a
     - 0
     - base seed 2: 630 left after the slew repair's third reroute;
       compact: 53 left after its first, 73 extraction faults
     - 41 scan enables over the slew limit on the compact outline
   * - 48b the same, scan enable tree grouped by place (72a3344)
     - the same
     - final layout, all three
     - +22.1 (base seed 3), -20.2 (base seed 2), -10.0 (compact) routed
     - n/a
     - n/a
     - 0
     - 0
     - 1 and 2 port inputs left over the slew limit (compact, base seed 2)
   * - 48c compact and base seed 2, port nets open to the slew repair (e9c99ea)
     - the same
     - final layout
     - -10.3 (compact), -18.0 (base seed 2) routed
     - n/a
     - n/a
     - 0
     - 0
     - no pin over; the base's seed and margins from 48b and 48c
   * - 49 clean make layout of fa45bec (base) and ee72129 (compact), signed off with --record, then --release
     - the same, 49,815 logic cells
     - final layouts; whole sign-off at both grades, own checks, views
     - base +97.6 (1.0 GHz), +45.4 (1.1 GHz); compact +85.0, +24.3 extracted
     - 0
     - +11.7 (base), +8.4 (compact) extracted
     - 0
     - 0
     - base 11,903.8 um2 of cells, 1,018,745 um of wire; compact 12,091.4
       um2, 1,057,662 um

Records: Run 01 first synthesis and the walk table depth, Run 02 trial
placement on the designed floorplan, Run 03 first route to GDS and the first
whole sign-off, Run 04 release candidate from the current RTL, Runs 05 and 06
slew after hold repair, Runs 07 and 08 clean rebuilds and the release
candidate, Run 09 power grid, SRAM clock buffers and the layer RC fit, Run 10
clean sign-off, Runs 11a to 11c layer RC fitted on absolute error, and the
stage margins, Runs 12 and 13 release sign-off with the fitted wire
parasitics, Runs 14a to 14e the SRAMs at 1.4 times typical, Runs 15 to 17
release 1.1 sign-off, Runs 13 and 17 hold cells traced to their paths,
Runs 18 and 19a to 19f the 1.1 GHz speed grade, Runs 20 and 21 release 1.2
sign-off, Runs 22 to 26 spare cells, release 1.3 and the metal-only ECO of
release 1.3.1, Runs 27a to 27e SRAM bank clocks, spare flops and scan, Run
28 and release run 29 the metal-only ECO on five masks, Run 30 release 1.4,
Runs 31a to 31e the flow faults of release 1.4 and release run 32, ECO trial (run 33),
Runs 34 to 37 outline trials of the compact derivative, Runs 38 to 43 the
release runs of the compact derivative, Runs 44 to 46 walks served in turn,
both outlines laid out again, Runs 47a to 47g the compact derivative's last
routing violations, Runs 48a to 49 MC_IDLE through an mc_clk reset and both
outlines laid out again.

``signoff.csv`` holds the main figures of the last whole sign-off run that was
recorded; the sign-off tool writes it.

The clock tree and congestion pictures in ``images/`` are drawn from run
45's layout by ``make run-pictures PICTURE_LAYOUT=<build>/layout
PICTURE_RUN="run 45"``, and their file comments name the run and stage that
they read. The compact outline's congestion pictures are drawn from runs 36
and 37. The spare map is drawn from run 25's ECO layout by
``flow/spare_map.py``, with the spares in use in white.

- ``chatham_itc_clock_tree.png`` shows the routed mc_clk tree, shaded by depth
  from the port, with the fab_clk tree in green. The four SRAM bank drivers
  and the nets from each to its SRAM buffers have a colour per bank, and the
  legend gives the size of each driver and of its SRAM buffers. The drivers
  sit beside the tree nets that they tap and are labelled where they are
  placed.
- ``chatham_itc_spare_map.png`` shows the placement coloured by unit with
  each spare cell as a dot: black for gates, red for flops, white for the 19
  that release 1.3.1 uses.
- ``chatham_itc_congestion.png`` shows the global route as the share of the
  free tracks that nets use in each gcell, for the horizontal and the
  vertical layers. Tracks that the SRAMs and the power grid take count on
  neither side.

Run 45's global route used 31.4% of the free horizontal tracks (M2, M4, M6)
and 32.6% of the vertical ones (M3, M5, M7). The fullest gcell was at 100% on
both, 1,355 and 119 gcells were above 90%, and none was over capacity; the
band used 65.8% with 82 gcells above 90%. Run 24's used 27.9% and 28.6%,
with 162 and 26 gcells above 90%. The horizontal layers are fullest in the
band of logic between the two SRAM banks and over the pin ends of the data
macros, and the vertical ones in the channels between the SRAM columns.
