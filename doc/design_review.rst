Chatham-ITC design review
=========================

The plan of Chatham-ITC was reviewed against the requirements before any
design work. Each review worked concrete cases through the plan and reported
only faults that it could show. The first review gave DR-01 to DR-12. A second
review of the plan, once it had been fixed, gave R2-1 to R2-6. The protocol
models then settled three order questions, M-1 to M-3. The fixes stand in
Chatham-ITC specification and Chatham-ITC interface. The change of release
1.3.1 (``CTRL.FLUSH_ON_FAIL``) was reviewed in the same way, at its mode
changes and limits, before its RTL was written, and gave E-1 to E-6. The
compact derivative of release 1.6 gave DR-13 to DR-19.

The last column names what covers each row: a testbench run (``test=`` names
the run), the protocol models (``make model``) or a run record.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 32 20

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - A read admitted after a write, while an older walk held the write's
       response back, installed the old path as trusted, and a replayed leaf
       then verified.
     - high
     - Notify-after-update write contract. Walks open at the write are
       poisoned and install untrusted, a poisoned walk that fails answers
       ``RETRY``, and the write answers when its clear is done.
     - ``test=writes`` (replay with the testbench's MAC engine rewriting
       the path before the write). Protocol models: message model 502,986 states, pipeline
       model 43,511 states, no error.
   * - DR-02
     - ``TREE_BASE`` changed one fabric cycle after the disable, while a walk
       waited for a fill, left that walk without an end.
     - high
     - ``DEPTH`` has its own register. ``TREE_BASE`` and ``DEPTH`` take an
       AHB error unless the block is disabled and idle, and the next enable
       invalidates every tag first.
     - ``test=registers``
   * - DR-03
     - With a toggle handshake, ``mc_rst_n`` alone after an even number of
       transfers never started the reload.
     - high
     - Four-phase level handshake. Each side clears its handshake state on the
       other side's synchronized reset, and after its reset the mc side asks
       for one full transfer.
     - ``test=mc_reset``, ``test=fab_reset``, ``test=both_resets`` (each
       reset alone in mid-traffic and in each cycle of a transfer, access in
       the first cycle after)
   * - DR-04
     - A counter read while ``mc_rst_n`` was held waited for a snapshot that
       never came and stopped the AHB bus.
     - high
     - ``MC_READY`` in STATUS, synchronized into ``fab_clk``. While it is
       clear a counter read ends at once with ERROR, and register writes wait
       on the fabric side for the reload.
     - ``test=registers``
   * - DR-05
     - The output budgets used a typical clock to output of 55 ps where the
       scan flop gives up to 106 ps at SS.
     - high
     - Budgets restated with 106 ps and OCV. Miss, ``fill_ready`` and fill
       input flops sit within about 60 um of the east edge.
     - run record, trial placement and first route
   * - DR-06
     - At ``DEPTH`` 8 an address with a level-7 index of 16 had no root
       counter, since one root node covers only eight indices.
     - medium
     - The MAC engine holds 32 root counters, one for each top-level node,
       and the window is ``32 x 8^DEPTH`` lines with a check that depends on
       ``DEPTH``.
     - ``test=hits`` (window edges at ``DEPTH`` 1, 4 and 8, root walks at
       top-level nodes 0 and 31)
   * - DR-07
     - At ``DEPTH`` 7 a clear built for ``DEPTH`` cycles dropped the level-6
       write or collided with the next probe.
     - medium
     - Fixed read and write slots for each level in each bank. The clear
       always takes ``2 x ceil(DEPTH/2)`` cycles.
     - ``test=writes`` (clear length and lookup stall at every ``DEPTH``)
   * - DR-08
     - With the bank taken from the level alone, every leaf fell in bank 0,
       and bank 1's read bus never reached the response.
     - medium
     - Bank is ``L[0] xor line[3*DEPTH]``, so leaves fall in both banks and
       the levels of a walk still alternate.
     - ``test=hits`` (leaf hits in both banks)
   * - DR-09
     - For two edges after ``mc_rst_n`` fell, ``req_ready`` and
       ``fill_ready`` stayed high and a transfer taken then was lost.
     - medium
     - First fixed by letting the raw reset pin force the ready and valid
       outputs low. The R2-4 fix replaces that one: a transfer taken in those
       edges is lost with the state it would have changed, and no port takes
       a transfer while the logic behind it is in reset.
     - as R2-4
   * - DR-10
     - With every request holding a walk entry, misses outstanding at
       ``WALKS`` 12 halved the hit rate.
     - medium
     - A hit returns its walk credit at the tag compare and holds only a
       response slot. The rate is one hit a cycle while fewer than
       ``WALKS - 3`` walks are open.
     - ``test=workload``: with 15% misses and a 60-cycle MAC engine, 779
       requests and 670 hits per 1,000 cycles (86% hit rate), at most 15
       walks open at ``WALKS`` 20
   * - DR-11
     - The cell count that sets ``WALKS`` was ambiguous, about 48,400 at
       synthesis against about 51,700 once placed.
     - medium
     - The synthesized netlist's logic cells, buffers and ties aside, set
       ``WALKS``. The placed count is reported beside it by kind.
     - run record, first synthesis (44,360 logic cells at ``WALKS`` 16, so
       ``WALKS`` 20 giving 49,172)
   * - DR-12
     - Typical-only SRAM timing gave the tag-to-data path 675 ps where the
       kit's SS ratio leaves about 555 ps.
     - medium
     - Budgets use an SS to TT ratio of 1.4 and OCV. Since release 1.1 the
       constraints of both modes time the SRAMs at that ratio (1.47 on the
       late arcs, 1.40 on the setup and hold checks), so repair and sign-off
       read it. Every SRAM-path figure is marked as an estimate.
     - run records, trial placement, first route, and Runs 14a to 14d;
       sign-off of release 1.1 (run 16), with ``make sram-margin`` as the
       cross-check
   * - R2-1
     - A read that overlapped a write's memory update failed verification and
       answered ``INTEGRITY_FAIL`` for a path that was only being rewritten.
     - high
     - Input ``fill_rewriting`` from the MAC engine. A failed fill with it
       set answers ``RETRY``.
     - ``test=writes`` (failed fill with ``fill_rewriting`` answers
       ``RETRY``)
   * - R2-2
     - Writes to lines that only shared high levels poisoned a tampered walk,
       so real tampering answered ``RETRY`` without end.
     - high
     - A failed fill answers ``RETRY`` only when the walk is poisoned at the
       fill's own level or ``fill_rewriting`` is set.
     - ``test=writes`` (failure under an unrelated write answers
       ``INTEGRITY_FAIL``)
   * - R2-3
     - ``fab_rst_n`` alone sent reset values of ``TREE_BASE`` and ``DEPTH``
       to the mc side while walks were open.
     - high
     - The disable acts at once. ``TREE_BASE`` and ``DEPTH`` are loaded only
       when no walk is open, and the acknowledge waits until then.
     - ``test=fab_reset``, ``test=both_resets``, ``test=mc_reset`` (at
       ``DEPTH`` 6 with a nonzero base)
   * - R2-4
     - The raw asynchronous reset gating the ready and valid outputs drove
       them into running neighbours between clock edges.
     - high
     - Every ready and valid output is a register cleared by the synchronized
       reset, and ``ahb_hreadyout`` stays high in reset. This replaces the
       DR-09 fix.
     - ``test=mc_reset``, ``test=fab_reset``, ``test=both_resets`` (each
       reset in mid-traffic and in each cycle of a transfer, access in the
       first cycle after)
   * - R2-5
     - A fill for a miss sent before ``mc_rst_n`` could match a new walk that
       waits at the same entry and address.
     - high
     - Not fixed in the block. Integration rule: the MAC engine's miss and
       fill channel is reset with ``mc_rst_n`` and drops fills of misses sent
       before it. Open.
     - Integration rule in Chatham-ITC integration notes, section MAC
       engine. ``test=mc_reset`` prints what the block does with a fill held
       across ``mc_rst_n``.
   * - R2-6
     - A write sent while ``CTRL.ENABLE`` was clear, for a path that the MAC
       engine had already rewritten, had no stated outcome. A re-enable could
       then leave cached ancestors trusted from before the update, and reads
       would stop at them.
     - high
     - The block accepts no request while it is disabled. ``req_ready`` stays
       low, so the write waits at the port, is neither taken nor answered,
       and clears nothing. Cached nodes keep their trust and a plain enable
       sweeps nothing. The waiting write is the first request taken after the
       enable, and no read is admitted until its clear is done.
     - ``test=writes``, second part (write held over a disable with its path cached, and
       with a walk open across the disable that installs an ancestor from
       memory read before the update. Reads after the enable may stop on the
       written path only at nodes installed after the write was taken, and
       every leaf must match memory.)
   * - M-1
     - A duplicate fill matched a reused walk entry at the same address and
       installed an old node as trusted.
     - medium
     - Interface rule: the MAC engine sends exactly one fill for each miss.
     - protocol models. Integration rule in Chatham-ITC integration notes,
       section MAC engine.
   * - M-2
     - An install's tag read and the clear's read slot collided.
     - medium
     - An install already issued keeps its slots, and the clear starts after
       its tag write. ``fill_ready`` stays low from a write's handshake until
       its clear ends and ``WRITE_DONE`` is loaded, which comes up to about
       three cycles later than the slots alone give.
     - ``test=writes``, ``test=random`` (``fill_ready`` checked low during
       every clear)
   * - M-3
     - A read still in the lookup stages when a write arrived escaped the
       poison.
     - medium
     - Such a read counts as an open walk. The clear starts only once it has
       written its walk entry.
     - ``test=writes`` (reads still in lookup when a write arrives)
   * - E-1
     - A walk open at an integrity failure keeps the parent counter of a node
       cached before it. Its fill comes after the sweep and is installed
       trusted, so a later read can stop at a node that was verified against
       a counter from before the failure.
     - medium
     - Fixed in release 1.4. A flushing failure poisons every open walk at
       every level, and the walks of reads still in the lookup stages, as a
       write's clear poisons the walks that it overlaps. Their later fills
       are installed untrusted, and their failures answer ``RETRY``. None in
       release 1.3.1, where the field does what a write of
       ``CTRL.INVALIDATE`` does, as asked, because poisoning every entry at
       every level is wide new logic and no metal-only change.
     - ``test=registers +also=flush``, flush parts ``walks`` (walks open
       across a flushing failure install untrusted), ``lookup`` (reads taken
       from ``f-2`` to ``f+3``) and ``install`` (good leaf fills at ``f+2``
       and ``f+3``), and the scoreboard in every ``+flush=both`` pass
   * - E-2
     - With the bit set, ``fab_rst_n`` alone clears ``CTRL`` at once, but
       the ``mc_clk`` copy keeps the old value until the reset values are
       captured, so a failing fill in that window still flushes.
     - low
     - None. The extra sweep errs on the safe side, and the interface states
       it.
     - ``test=registers +also=flush``, flush part ``fab_reset``
   * - E-3
     - The interface said that a sweep is pending for more than one cycle
       only behind a trust clear or a tag write. Behind a running sweep it is
       pending for up to 64 cycles.
     - low
     - The interface now names the running sweep too.
     - ``test=registers +also=flush``, flush part ``close`` (second failing fill, ports low from
       ``f+4`` to ``f+132``)
   * - E-4
     - The interface said that a transfer under way delays the bit until it
       is acknowledged. The next transfer starts only once the handshake is
       idle again.
     - low
     - The interface now says so.
     - ``test=registers +also=flush``, flush part ``capture`` (bit changed at 14 offsets around
       the capture)
   * - E-5
     - No document said which layout and netlist the change is made on.
     - low
     - Release 1.3 is release 1.2's RTL on a layout with spare cells, and the
       change is made on release 1.3's routed layout (Chatham-ITC
       specification, section Spare cells).
     - Sign-off's frozen, equiv and rtl checks of the ECO layout
   * - E-6
     - The three new flops are spare flops with scan enable and scan input
       tied low, so they stand outside the scan chains and the new logic is
       not reached by scan test. Each flop's clock must be named.
     - low
     - Fixed in release 1.4, whose RTL holds the three registers as
       ordinary flops, so they are scan flops on the chains like every
       other. The decision on the spare flops is recorded in Chatham-ITC
       specification, section Spare cells. In release 1.3.1, none for scan:
       restitching a chain would change the base's scan order and its chain
       check. Each flop takes the clock net of the register beside it
       (``ctrl_enable``'s ``fab_clk`` leaf and the outputs of the transfer
       and capture clock gates), named in the ECO's edit list.
     - Release 1.4: scan insertion and the scan shift check
       (``make scan-shift``). Release 1.3.1: sign-off timing of the ECO
       layout at both grades (setup and hold on the changed clock nets)

Compact derivative outline
--------------------------

The derivative of release 1.6 keeps the RTL, testbench, macro block, pin
sides and targets, and changes only the outline. Its plan had one more
budget review: DR-13 and DR-14 come from a first draft at 70%, DR-15 to
DR-19 from the plan at 62%. The runs named are in the run records "Runs 34
to 37" and "Runs 38 to 43"; the release run is run 41 (Chatham-ITC release
1.6).

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 32 20

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-13
     - At 70% the middle band is 35.5 um, the 578 request and response pins
       fill 89.5% of the west slots along it, and the rows are 88% full. At
       74% the slots are fewer than the pins.
     - serious
     - Planned at 62%, with trials at 60% and 64%. The trials showed that
       62% is itself too tight: its band of 49.2 um overflowed no gcell at
       global route but did not close detailed routing with global
       placement seed 2 (17,016 violations, nearly all in the band), and 64% overflowed
       at global route and needed the response bus split into eight pin
       groups. The derivative is 60% (band 53.0 um).
     - Runs 34 to 36 (floorplans and global routes of each outline with
       both seeds), run 37 (detailed routing of 60% and 62% with both
       seeds)
   * - DR-14
     - The floorplan check held utilization to 56% and the stage margins
       were measured on the base, so a second outline fails CI's check or
       is held to margins that it never measured.
     - serious
     - The outline file (``flow/outline_OUTLINE.mk``) holds the targets,
       the base's frozen die, the placement density and the stage margins.
       The compact outline's margins (45, 55 and 55 ps) come from its own
       two seed runs.
     - CI's floorplan check on the base and on the compact outline (``make
       ci``); the stage margin check on run 37's two seeds and on release
       run 41
   * - DR-15
     - The plan's row fill used release 1.4's cell area; release 1.5's read
       bus buffers make 62% 69.6% full and 64% 74.0%.
     - serious
     - Row fill is measured from the cells at global route and reported,
       not used as a gate.
     - Run 36: 65.2 and 65.8% at 60%, 69.9 and 70.0% at 62%; 75.2 and 74.2%
       at 64% (run 35)
   * - DR-16
     - ``PLACE_DENSITY`` 0.55 is shared by the slice placement, and the
       movable cells fill more of the free rows on a smaller die, so global
       placement stops.
     - serious
     - Each outline file sets its own density: 0.55 for the base, 0.63,
       0.66 and 0.70 for 60%, 62% and 64%, about four points above what
       global placement reads (57.8, 61.6 and 65.7%; the base 51.6%). Global
       placement read 65.7% at 64%, above the review's estimate of 57%.
     - Every trial reached global route (runs 34 to 36). A clean ``make
       layout`` of the base gave run 32's DEF and final netlist byte for
       byte (runs 39 and 42)
   * - DR-17
     - The base read +21.6 and +8.2 ps at global route with seeds 1 and 2,
       so one seed can rank two outlines wrongly.
     - serious
     - Each trial ran seeds 1 and 2 to global route and was judged on the
       worse; the passing ones were also routed with both.
     - The table of runs 36 and 37
   * - DR-18
     - The release 1.5 layer RC p90 of 21.6 ps comes from the walk table's
       ends, and the east region narrows, so a refit after the final run
       would void the base, the derivative's margins and its final run.
     - serious
     - The layer RC check ran on both routed seed runs of the chosen outline
       before the margins were set. Both met 30 ps (16.4 and 14.9 ps), so
       the shared set was not fitted again and the base keeps it.
     - Run 37 (both seeds) and release run 41
   * - DR-19
     - 1.6 applied to the core gives dies 1.583 times as tall as wide, where
       the floorplan check allows 0.008 off 1.6.
     - medium
     - No outline file of a trial or of the derivative carries a written
       ``DIE_AREA``; the floorplan hook derives the die at 1.6 on the die.
       The dies came out at 1.5999 (60%), 1.6001 (62%) and 1.5996 (64%).
     - CI's floorplan check on the compact outline (``make
       ci-compact-floorplan``)

Checks of the testbench that FLUSH_ON_FAIL changed
--------------------------------------------------

The release 1.3.1 testbench adds the field's checks and changes only these
existing ones. The flush test runs after ``test=registers``
(``+also=flush``), and the runs whose checks the bit changes run a second
pass with it set (``+flush=both``), so the bench keeps release 1.2's twelve
runs.

Release 1.4 changes the flush checks below that the E-1 fix moves, and adds
two flush parts. Part ``lookup`` takes a read of a line whose level-1 node is
cached at each edge from ``f-2`` to ``f+3`` of a failing fill. Up to ``f+2``
the read must stop at that node and install its leaf untrusted, or answer
``RETRY`` when the leaf is bad. At ``f+3`` it must walk from the top after
the sweep and install trusted, or answer ``INTEGRITY_FAIL`` with a sweep of
its own. Part ``install`` takes a good leaf fill of an open walk at ``f+2``
and at ``f+3`` and expects it installed untrusted.

The scoreboard poisons every walk that it saw open by ``f+2`` of a flush.
Whether a read taken by ``f+2`` looked up before the sweep depends on stalls
of its tag read that the ports do not show, and after a sweep these can
last well over 16 cycles. Its walk is therefore poisoned when its first miss
comes by ``f+72``, since no tag read starts during the sweep, or when it
stops at a node that was trusted only before the flush. Otherwise the
scoreboard accepts both outcomes. A failure that may or may not have flushed
is settled by ``fill_ready``, which a flush holds low from ``f+4`` to
``f+68``, when no other sweep comes near it, or by the failing read's answer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - change and reason
   * - ``CTRL`` read-back of random writes (``test=registers``)
     - Bit 2 reads the last value written, not 0, since it is now a
       read-write field.
   * - ``req_ready`` low with the block enabled and idle (``quiesce``)
     - Skipped for 240 cycles after a failure that may have flushed, since a
       flush holds admission low for up to 129 cycles. It matters only with
       the bit set.
   * - ``CTRL`` writes of ``enable_block`` and ``invalidate_all``
     - They carry the bit as the run configures it. With the bit clear they
       still write 1 and 3.
   * - ``enable_block`` and random traffic in ``+flush=1`` runs
     - ``enable_block`` also waits for ``STATUS.CONFIG_PENDING`` to clear, and
       random traffic tampers with at least 1% of the nodes so that failures
       happen.
   * - Flush part ``walks`` (E-1)
     - Changed in release 1.4. Walks held open across a flushing failure
       must install their later nodes untrusted, so a later read of each
       line walks from the top and the miss port asks for every level again,
       and the walk whose level-1 node is bad must answer ``RETRY`` with no
       sweep. Release 1.3.1 expected these nodes trusted and a later read to
       hit. The E-1 fix poisons every walk open at the failure. The same
       walks with the bit clear must still install trusted and answer
       ``INTEGRITY_FAIL``.
   * - Flush part ``close`` (E-3)
     - Changed in release 1.4. Only a second failing fill taken at ``f+2``,
       whose failure is decided before the first poison edge at ``f+3``,
       still answers ``INTEGRITY_FAIL`` and gives a second sweep. One taken
       at ``f+3``, and a third one taken after the sweeps, answers ``RETRY``
       and gives none, because its walk was open at the failure.
   * - Flush part ``fab_reset`` (E-2)
     - Changed in release 1.4. The failure after the reset values are
       captured comes from a walk held in a round of its own. In release
       1.3.1 it came from a walk held across the first round's flush, which
       release 1.4 poisons, so its ``RETRY`` would not show whether the bit
       still flushes.
   * - ``EVENT(6)`` range (flush part ``write``, and every ``+flush=both``
       pass)
     - Changed in release 1.4. A walk that a flush poisoned is not counted
       when a write finds it later, since the counter counts walks that a
       write poisons first. With a write taken within two cycles of the
       failing fill, either count is accepted.
