Runs 38 to 40: the release run of the compact derivative, the base rebuilt, the ECO trial
========================================================================================

Run 38: ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--release``
-----------------------------------------------------------------

Run 38 is a clean ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--release``
of commit b18b926, titled "Release 1.6 of Chatham-ITC", on a fresh clone
with an empty build folder. A first start of the same run on the commit
before it was stopped in detailed routing, when the own cell census failed
on run 37's layout (it counted setup repair's 189 kept hold buffers as hold
repair's); the census was changed and the release commit made again.

Its DEF and final netlist equal those of run 37 with seed 1 byte for byte,
so the figures that were read on run 37's layout (classes, banks, read
buses, census, picture) hold for run 38.

``signoff/chatham_itc_compact.toml`` (1.0 GHz): ``SIGNOFF FAIL``, 28
passed, failed ``clocks`` and ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 454 s
         fail slew/func/SS: 42 pins over; worst u_datapath.g_queue_entry[1].node[329]$_DFF_P_/SE 0.3519 ns (at most 0.32), ...
         fail slew/shift/SS: 42 pins over; ...
   FAIL  clocks       14 of 16 items passed, 1739 s
         fail slew/func/TT: 70.686 ps (at most 60), u_walks.g_node_buffer[4].node[55]$_DFF_P_/CLK; 11 of 20307 pins over
         fail slew/shift/TT: 70.686 ps (at most 60), ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s

Every other check passed, with setup +82.8 ps and hold +9.7 ps, 161.1 mW
(143.9 mW in the macros), IR drop 1.76% (12.3 mV), port skew 19.9 ps,
clock skew 43.5 ps and latency 330.9 ps, 0 router and 0 drc violations,
coverage 100% of lines and 98.9% of branches, mutants 100% and 95%, and
the die-area goal (36,498.3 um2 against 36,499).

``signoff/chatham_itc_compact_1100.toml`` (1.1 GHz): {RUN38_1100}

Own checks (``runs/own_checks_compact.txt``): {RUN38_OWN}

Release 1.6 is therefore not signed off, and the issue stays open.

Why the slew fails
~~~~~~~~~~~~~~~~~~

The pins over the slew limit are data pins and scan enables in and east of
the middle band: the walk table's node buffers (``g_node_buffer[*].node[0]``
and ``node[257]`` D pins, up to 337.5 ps at sign-off), the response queue's
and response register's scan enables (one net, ``net14665``, driven by
``load_slew14998``), and the inputs of repair buffers there. The flow's own
routed extraction of the same layout (``5_route.odb``) reads 27 pins over
320 ps, the D pins among them at up to 358.8 ps, which its global route
estimate read at 270.6 ps: the detailed routes in the band run longer than
the global routes, and no step repairs slew after detailed routing. The
last design rule repair of the global route stage comes before the last
hold repair and the setup repair rounds on the full route, which the base
does not enter. For the scan enables the flow's extraction reads 52 to 103
ps where sign-off reads 335 to 352 ps on the same net. Sign-off times them
with ``scan_en`` held constant by case analysis in both modes, and the
flow's repairs pass constant nets by (``flow/global_route.tcl``, section
Slew and load). The base shows the same gap with room to spare: its worst
slew pin at sign-off is also a scan enable, ``rsp_node[81]`` at 294.6 ps
against 320 ps (run 32, ``max_slew.rpt``). The cause of the gap is not
settled. The clock slew misses at 11 register clock pins of the
walk table at the typical corner, up to 70.7 ps against 60 ps.

A try on run 37's seed 1 route after the fact, not part of any layout:
``repair_design -slew_margin 15`` on the routed layout's own extraction,
with the changed nets routed again, took the flow's count of pins over the
limit from 27 to {SLEWTRY}. Sign-off did not read that layout. The clock
leaf slew was not tried.

Run 39: the base rebuilt on the release commit
----------------------------------------------

A clean ``make layout`` of the base outline on a fresh clone of b18b926
gave run 32's DEF and final netlist byte for byte (``cmp``: equal). The same
held on 523d6e7, the first release commit. The base was not signed off
again: its layout, and so its sign-off by run 32, stand.

Run 40: the ECO trial on the derivative's base
----------------------------------------------

``make eco ECO_CHANGE=tests/cases/eco_trial OUTLINE=compact`` on run 38's
build. The mapping took 23 spares, as on the bases of runs 30 and 31d: 3
flops (``spare_f34``, ``spare_f15``, ``spare_g15``, 12.6, 13.1 and 7.3 um
from their registers) and 20 gates, with 110 pin changes on 44 nets. The
spare tie nets that lose pins are routed afresh on M2 and M3.

The ECO stage stopped before its layout: ``ECO: 0 wiring faults, 1 routing
violations``, a short on M2 at (134.275, 10.134) um between the new branch
of ``spare_f34_flop_0_scan`` and the base net ``_048029_``. The branch
starts at the scan net's via at (134.361, 10.143) um, and ``_048029_`` has a
via on the same M2 track 180 nm to the west. The scratch route of the
change left 213 violations, most of them the old pins' vias on pins of no
net that the stage expects, in a crowded area at x = 141 to 145 um, y = 8
to 24 um (the router's "more nets than tracks"). With ``ECO_LAYERS="M2 M3
M4"`` the same short stood. So the trial's frozen, equiv and rtl checks and
its masks were not run on the derivative's base. The derivative's tie nets
themselves lie on M1 to M3 (``make check-tie-layers``: 83 nets).
