Run 09: power grid, SRAM clock buffers and the layer RC fit
===========================================================

Run 08 passed every check but ``ir``. Its static drop sat at the tag macros'
supply terminals:

.. code-block:: text

   Worstcase IR drop: 3.29e-02 V
   Percentage drop  : 4.70 %
   u_lookup.g_tag_bank[0].g_tag_way[1].u_tag_ram.u_macro,VDD,M1,36.9950,91.4400,0.667127

Sign-off adds the specification's macro figure to each macro's Liberty power,
which gave 4.3 mW for a tag macro (estimate). The current map of run 08 showed
where the 33 mV went. Only two VDD straps on M5 crossed each tag macro, so the
current ran up to 3 um along the 0.096 um M4 bars and through one cut for
each bar and strap. No M7 strap lay over the two inner tag macros, so it then
ran up to 11 um along M6, and up to 6 um along M8 from M7 to the offset M9
straps.

Grid
----

We rebuilt the grid of run 08's routed layout with each candidate and solved
it with sign-off's resistances and instance powers, which reproduced run 08's
4.70% and 4.62% exactly. Each candidate took under two minutes.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - run 08: M5 at 5.4 um, M7 to M9 at 21.6 um
     - 4.70%
     - 4.62%
   * - M5 at 2.7 um
     - 3.30%
     - 3.26%
   * - M8 and M9 at 10.8 um, M7 at 21.6 um under M9
     - 3.57%
     - n/a
   * - M7 to M9 at 10.8 um, M7 under M9
     - 2.45%
     - 2.61%
   * - the same and M5 at 3.6 um
     - 1.69%
     - 1.75%
   * - a macro grid of M5 at 1.08 um over the tag macros
     - 7.06%
     - 6.04%

M7 density and the M5 straps over the tag macros decided it. A macro grid
takes the core straps off the macro, which made the drop worse, as in the
earlier trial. The M5 offset was chosen from a sweep of the grid builder's
warnings: offsets of 1.1 to 1.9 um leave no strap on the end of a macro's M4
bar. The chosen grid routed with no violation, and sign-off on the rebuilt
layout (run 09a) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 361 s
   PASS  drc          3 of 3 items passed, 691 s
   PASS  routing      6 of 6 items passed, 840 s
   FAIL  ir           2 of 3 items passed, 975 s
           fail pending/*: nothing fails under the pending row chatham_itc:ir: remove the row
   Worstcase IR drop: 1.22e-02 V
   Percentage drop  : 1.75 %

The straps took M5 and M7 resources from 1,301,099 and 1,000,574 to 1,259,156
and 930,995 at global route, with usage of 25.5% and 28.0%.

SRAM clock buffers
------------------

The new clock skew check measured run 08 at 105.8 ps of global skew for
``mc_clk`` at the slow corner, with SRAM clocks up to 439 ps against 333 to
392 ps at the registers. Nine of the 24 SRAM clock buffers hung on one net,
whose slew then reached 139 ps. Run 09b allows two buffers a net. The latest
arrival fell to 410 ps and the global skew to 76.7 ps, and the flow's routed
setup slack rose from +12.2 to +24.8 ps.

Two other ways to hang the buffers were tried and not kept. Feeding them from
two levels above the leaf (09d) put 14 on one net, since the leaf buffers of
this tree chain into each other. Placing the buffer halfway between the leaf
and the SRAM pin (09g, with the platform's parasitics) gave +12.6 ps routed, against +24.8 ps with the
buffer beside the pin.

Layer RC fit
------------

The fit estimates every net from its global route once for each layer and
cut, and fits each layer's resistance and capacitance by least squares
against sign-off's slow extraction. Global routes on M2, M3 and M7 run 24% to
38% longer than the detailed routes, so a fit against routed lengths made the
agreement worse (90th percentile of 52.6 ps, against 30.7 ps with the
platform's set on run 08). On run 08's routes the fitted set gave a 90th
percentile of 16.1 ps over the 1,000 worst ``mc_clk`` endpoints, and a route of
run 08's placement with it gave 29.4 ps (median 10.7, worst 47.8).

Repair at global route with the fitted set, however, left the block short
once routed:

.. list-table::
   :header-rows: 1

   * - run
     - wire parasitics
     - SRAM clock buffer
     - global route (ps)
     - routed (ps)
   * - 09b
     - platform
     - beside the pin
     - +14.9
     - +24.8
   * - 09c
     - fitted
     - beside the pin
     - +9.7
     - -64.7
   * - 09e
     - fitted
     - halfway
     - +33.0
     - -22.1
   * - 09f
     - fitted, global-route margin 40 ps
     - halfway
     - +7.3
     - -56.0
   * - 09g
     - platform
     - halfway
     - +10.2
     - +12.6

Every failing endpoint was a tag macro's write data or enable in bank 1, on
the install path from ``u_lookup.s1_tag`` through about ten gates and one to
three hold buffers. The fitted set is lower than the platform's on M2 and M3
(21 and 27 ohm/um against 46 and 36), and the long nets on this path were
left with small drivers (an INVx1 driving 10.4 fF at 166 ps of slew). The fit
weights every net by its relative error, so the many short nets set it and
the long nets that decide closure are underestimated. The flow therefore
keeps the platform's set, the fitted one stays in ``flow/layer_rc.tcl`` with
its generator, and the layer RC item stays open. A fit weighted by length or
by the slack of the worst paths is the next step.

Not checked
-----------

Runs 09b to 09g were not taken through a whole sign-off. The clock skew
figures of 09b rest on sign-off's extraction (``--only parasitics``). Run 10
is the clean rebuild of 09b's files through ``make signoff``.
