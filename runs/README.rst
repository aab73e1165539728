Runs
====

One line for each run that decided something. Slack is the worst at the slow
corner for mc_clk (setup) and at the fast corner (hold), in ps, from the
stage named; TNS is the total negative setup slack. SRAM-path figures rest on
the typical-only SRAM views and are estimates.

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

Records: Run 01 first synthesis and the walk table depth, Run 02 trial
placement on the designed floorplan, Run 03 first route to GDS and the first
whole sign-off, Run 04 release candidate from the current RTL, Runs 05 and 06
slew after hold repair, Runs 07 and 08 clean rebuilds and the release
candidate.

``signoff.csv`` holds the main figures of the last whole sign-off run that was
recorded; the sign-off tool writes it.
