Chatham-ITC interface
=====================

Chatham-ITC is the integrity-tree shortcut cache of one DDR5 channel. It sits
between the protection pipeline (request and response ports, west edge), the
MAC engine (miss and fill ports, east edge) and the fabric (AHB-Lite, south
edge). This note gives what can be seen at those ports and in the registers.
It is the reference for the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``mc_clk``
     - 1.0 GHz, or 1.1 GHz in the faster speed grade. Every port except
       AHB-Lite is sampled on its rising edge. Behaviour in cycles is the same
       at both grades.
   * - ``fab_clk``
     - 400 MHz, asynchronous to ``mc_clk``. The AHB-Lite port uses it.
   * - ``mc_rst_n``
     - Active low, asynchronous at the pin. Minimum low time 10 ns.
   * - ``fab_rst_n``
     - Active low, asserted and released synchronously to ``fab_clk``, as
       the fabric's AHB reset is. Minimum low time 10 ns (four ``fab_clk``
       cycles).
   * - ``scan_en``, ``test_mode``
     - Held low in functional mode.

The minimum lengths cover the two-flop synchronizers in both domains: a reset
of 10 ns is seen by at least three edges of either clock, so each side also
sees the other side's reset and clears its handshake state.

Every ready and valid output is a register that the synchronized reset of its
own domain clears, on the same edge as the logic behind it. In the two or
three ``mc_clk`` cycles between the fall of ``mc_rst_n`` and the internal
reset, the ports behave as before and a transfer taken then is lost with the
rest of the state. No port accepts a transfer while the logic behind it is in
reset. ``ahb_hreadyout`` is high during ``fab_rst_n``.

Reset of ``mc_clk`` alone
  The walk table, the pipeline, the miss queue, the fill register and the
  event counters are cleared. ``req_ready``, ``rsp_valid``, ``miss_valid`` and
  ``fill_ready`` are low. After release the block writes every tag entry
  invalid (64 cycles), then asks the fabric side for the configuration, which
  answers with one full transfer of the current register values. ``req_ready``
  can rise only after that transfer, and only if ``CTRL.ENABLE`` is set.
  The first request can be accepted about 90 ``mc_clk`` cycles after release.

Reset of ``fab_clk`` alone
  The registers return to their reset values, which disables the block.
  Admission stops at once: the last request can be taken on the fourth
  ``mc_clk`` edge after the first ``fab_clk`` edge in reset (the fifth if a
  synchronizer flop goes metastable). The reset values follow as a transfer
  after the release. Walks already open finish and answer normally, on the old
  ``TREE_BASE`` and ``DEPTH``, which are replaced only once no walk is open.
  From release 1.3.1 the ``mc_clk`` side also keeps its last copy of
  ``CTRL.FLUSH_ON_FAIL`` until it takes the reset values (see section Flush
  on integrity failure).

Both resets together
  As for ``mc_clk`` alone, with reset register values.

Request port
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``req_valid``
     - 1
     - in
     - request present; once high, stays high with its fields unchanged
       until taken
   * - ``req_ready``
     - 1
     - out
     - request accepted when both are high at a rising edge
   * - ``req_addr``
     - 46
     - in
     - byte address of the protected data line
   * - ``req_write``
     - 1
     - in
     - 1 for a write notification, 0 for a read
   * - ``req_id``
     - 6
     - in
     - returned with the response

``req_ready`` is high when the block is configured and enabled, no tag sweep
or trust clear is running, the request register has room, a slot of the
four-node response queue is free, and a walk entry is free should the request
miss. It does not depend on ``req_valid``. At most one request is accepted per
cycle.

Tree geometry
-------------

With ``D`` the value of the DEPTH register (1 to 8):

- line ``= req_addr[34:6]`` (29 bits). The protected window holds
  ``32 x 8^D`` lines. A request with any of ``req_addr[45:3D+11]`` set is
  outside the window.
- Level ``L`` (0 is the leaf, ``D-1`` the top cached level) has node index
  ``index(L) = line[3D+4:3L+3]``. The child slot of level ``L`` inside its
  parent is ``index(L)[2:0]``.
- The root above level ``D-1`` is held by the MAC engine as 32 counters, one
  for each top-level node, and is always trusted.
- Node layout (512 bits): counter ``i`` in bits ``56i+55:56i`` (i = 0 to 7),
  MAC in bits 511:448.
- Node byte address: ``TREE_BASE + offset(L) + (index(L) << 6)``, with
  ``offset(L)`` the sum over ``k < L`` of ``2^(3D+8-3k)``. The sum is taken
  modulo 2^46.
- The counter that verifies a node of level ``L < D-1`` is counter
  ``index(L)[2:0]`` of its parent at level ``L+1``.

Response port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``rsp_valid``
     - 1
     - out
     - response present
   * - ``rsp_ready``
     - 1
     - in
     - response taken when both are high at a rising edge
   * - ``rsp_id``
     - 6
     - out
     - the request's ``req_id``
   * - ``rsp_status``
     - 3
     - out
     - see below
   * - ``rsp_node``
     - 512
     - out
     - the leaf node for ``READ_DONE``, zero otherwise

.. list-table::
   :header-rows: 1

   * - code
     - status
     - meaning
   * - 0
     - ``READ_DONE``
     - the leaf node of the line, verified
   * - 1
     - ``WRITE_DONE``
     - the write's trust clear has finished
   * - 2
     - ``INTEGRITY_FAIL``
     - a node of the line's path failed verification
   * - 3
     - ``RETRY``
     - a node failed verification while its path was being rewritten; send
       the read again
   * - 4
     - ``OUTSIDE``
     - the address is outside the protected window; no walk was made

Every accepted request gets exactly one response. Responses of different
requests may leave in any order. Once valid, a response holds its fields until
it is taken.

Read
----

A read looks up the line's path from the leaf upwards and stops at the first
level held as trusted. A hit at level 0 answers with the cached leaf. With no
other traffic and ``rsp_ready`` high, the response is taken four ``mc_clk``
edges after the request handshake (request taken at edge 0, response taken at
edge 4); the specification's limit is six. Back-to-back level-0 hits are
accepted at one per cycle.

A read that does not find level 0 trusted becomes a walk. If the first trusted
level is ``S`` (``S = D`` when none is trusted and the root is the parent), the
walk sends misses for levels ``S-1``, ``S-2`` down to 0, one at a time; each
miss is sent only after the fill of the one before it has been accepted. The
level-0 fill is the response's node. Walks with a miss ready are served in
turn, so none waits for more than WALKS-1 other misses at the pick. At the
ports, while no write or sweep holds the banks, at most WALKS+3 misses of
other walks are taken from the edge after a walk's fill handshake up to
that walk's next miss handshake. Walks with an
answer ready leave in turn too, so a read is answered within a bound that
does not depend on how long newer requests keep arriving.

Miss port
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``miss_valid``
     - 1
     - out
     - miss present; fields stable until taken
   * - ``miss_ready``
     - 1
     - in
     - miss taken when both are high
   * - ``miss_addr``
     - 46
     - out
     - byte address of the node
   * - ``miss_level``
     - 3
     - out
     - level ``L`` of the node
   * - ``miss_walk``
     - 5
     - out
     - walk entry number, 0 to WALKS-1
   * - ``miss_counter``
     - 56
     - out
     - parent counter that the node must verify against; zero when
       ``miss_root`` is set
   * - ``miss_root``
     - 1
     - out
     - the parent is the root: the MAC engine uses its own root counter for
       top-level node ``index(D-1)``

Fill port
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``fill_valid``
     - 1
     - in
     - fill present; once high, stays high with its fields unchanged until
       taken
   * - ``fill_ready``
     - 1
     - out
     - fill taken when both are high
   * - ``fill_node``
     - 512
     - in
     - the node read from memory
   * - ``fill_addr``
     - 46
     - in
     - the ``miss_addr`` that it answers
   * - ``fill_verified``
     - 1
     - in
     - the node's MAC verified with ``miss_counter`` (or the root counter)
   * - ``fill_walk``
     - 5
     - in
     - the ``miss_walk`` that it answers
   * - ``fill_rewriting``
     - 1
     - in
     - set by the MAC engine on a failed node that lies on a path which it is
       rewriting, from the first memory update of that path until the write
       notification's response. The MAC engine sets it when it presents the
       fill, and the value at the handshake counts

Fills may return in any order and with any latency. A fill is matched to the
walk named by ``fill_walk`` if that walk is waiting for a fill and
``fill_addr`` equals its outstanding ``miss_addr``. Otherwise it is accepted,
dropped and counted as a dropped fill.

A matched fill with ``fill_verified`` set is installed in the cache and the
walk goes on to the next level down, with the counter for its child taken from
the fill's node. A fill at a level that the walk holds as poisoned (see
Writes, and from release 1.4 Flush on integrity failure) is installed with
its trusted bit clear.

A matched fill with ``fill_verified`` clear ends the walk; nothing is
installed. The status is ``RETRY`` if ``fill_rewriting`` is set or the walk is
poisoned at the fill's own level, and ``INTEGRITY_FAIL`` otherwise. A write
that shares only higher levels with the line does not turn a failure at a
lower level into a retry.

Writes
------

A write request tells the block that the MAC engine has already rewritten the
line's path in memory. The protection pipeline sends the write only after that
update, and sends no read of the same line between the write request and its
response. Other lines, also those that share nodes with it, can be read at any
time.

The write takes the trust clearer. It is accepted only while the clearer is
free, and no request is accepted while the clear runs. The clear reads the
tag of every cached level of the line and writes it back with the trusted bit
clear where it is present; valid and pinned bits are kept. It takes
``2 x ceil(D/2)`` cycles of both banks (eight at ``D = 8``). The clear's
first slot waits for an install that is already writing its tag and for reads
still in the lookup stages. An install not yet started waits for the clear and
takes the poison that the clear sets. ``fill_ready`` stays low from the cycle
after the write is taken until ``WRITE_DONE`` is ready to leave. The response
``WRITE_DONE`` leaves when the clear is done, up to about three cycles later
than the slots alone would give.

When the write starts, every open walk whose line shares an ancestor with the
write's line at level ``Lc`` or above is poisoned at levels ``Lc`` to
``D-1``. A read accepted before the write counts as an open walk, also while
its lookup is still in the pipeline. Its fills at those levels are installed untrusted, since they may
carry nodes read before the update. A walk that the write finds is counted
once as a poisoned walk.

Install and replacement
-----------------------

Each bank has 64 sets of four ways. The set of a level-``L`` node is
``index(L)[5:0]``, its tag ``index(L)[25:6]``, and its bank
``L[0] xor line[3D]``. An install first looks for the node in its set: if it
is present, that way is updated in place. Otherwise the victim is the lowest
invalid way, else the pseudo-LRU way among the unpinned ways. A node is
installed pinned when the lines that it covers (``index(L) << (3L+3)`` to
``((index(L)+1) << (3L+3)) - 1``) overlap an enabled pinned range; if three
ways of the set are already pinned, it is installed unpinned. A pinned node is
never chosen as a victim. Hits and installs update the pseudo-LRU state.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two reads of lines under one leaf, both missing
     - Both walk and both may send misses for the same nodes. Each fill is
       installed; the second updates the first in place. Both answer
       ``READ_DONE`` with the leaf. Their response order is free.
   * - A read of a line whose walk is open, hitting after an install
     - The read hits once the install's tag write is done; before that it
       walks. Either way its node is the installed one.
   * - A write while walks are open
     - Walks that share a level at or above ``Lc`` are poisoned as above;
       the others are not touched.
   * - A fill accepted before a write starts, installed after it
     - The install sees the poison and writes the node untrusted.
   * - A write and a fill in the same cycle
     - The fill is taken (installs have priority over lookups). If its walk
       is poisoned by the write, the install is untrusted.
   * - A write while a trust clear runs
     - Not accepted until the clear is done.
   * - Two fills for one miss
     - Not allowed: the MAC engine sends exactly one fill for each miss. A
       copy could match a later miss of a reused walk entry at the same
       address and install an old node as trusted.
   * - A fill whose walk entry is free or waits at another address
     - Dropped and counted.
   * - Reads while an install or clear holds a bank
     - They wait; installs and clears never wait for reads.
   * - Configuration change with walks open
     - ``CTRL.ENABLE`` takes effect at once. ``TREE_BASE`` and ``DEPTH``
       take effect only when no walk is open and the pipeline is empty.
   * - Counter read while ``mc_clk`` is in reset
     - Ends at once with an AHB error.

Registers
---------

AHB-Lite slave on ``fab_clk``: 32-bit word accesses (``ahb_hsize = 2``,
``ahb_haddr[1:0] = 0``). Register accesses have no wait states, with two
exceptions. A write to DEPTH has one wait state, because its value is checked
in the data phase, where the write data arrives. A counter read has wait
states until the snapshot from ``mc_clk`` arrives. An access
that is not a word, an unmapped address, a write to a read-only register and
the rules below end with a two-cycle ``ERROR`` response; an erroneous write
changes nothing. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not
used.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] INVALIDATE (write 1 to invalidate every tag entry;
       reads 0), [2] FLUSH_ON_FAIL (release 1.3.1 on)
   * - 0x004
     - DEPTH
     - RW
     - 8
     - [3:0] cached levels, 1 to 8; another value in [3:0] is an error,
       and bits [31:4] are ignored
   * - 0x008
     - TREE_BASE_LO
     - RW
     - 0
     - [31:6] base address bits 31:6; [5:0] read 0
   * - 0x00C
     - TREE_BASE_HI
     - RW
     - 0
     - [13:0] base address bits 45:32
   * - 0x010
     - STATUS
     - RO
     - 0x6
     - [0] MC_READY, [1] MC_IDLE, [2] CONFIG_PENDING
   * - 0x040 + 16n
     - PIN_BASE(n), n = 0 to 7
     - RW
     - 0
     - [28:0] first line of the pinned range
   * - 0x044 + 16n
     - PIN_LIMIT(n)
     - RW
     - 0
     - [28:0] last line of the pinned range. An enabled range must have
       PIN_BASE at most PIN_LIMIT; otherwise which nodes it pins is free
   * - 0x048 + 16n
     - PIN_CTRL(n)
     - RW
     - 0
     - [0] enable
   * - 0x100 + 4k
     - EVENT(k), k = 0 to 7
     - RO
     - 0
     - 32-bit counter, wraps

Bits that a register does not list read 0, and writing them has no effect.
In releases 1.2 and 1.3 this holds for CTRL bit [2] as well. From release 1.3.1 bit
[2] is FLUSH_ON_FAIL, a read-write bit with reset value 0 (see section Flush
on integrity failure). Every CTRL write sets ENABLE and FLUSH_ON_FAIL
together, so software that wants both writes 0x5. A CTRL read returns both
bits, also when it directly follows the write.

Event counters: 0 hits (reads answered from a level-0 hit), 1 walks started,
2 misses sent, 3 fills installed, 4 integrity failures, 5 trust clears
(writes), 6 poisoned walks, 7 dropped fills. They are cleared by ``mc_rst_n``.
Counter 6 counts the walks that writes poison. From release 1.4 a flush
poisons walks too and is not counted there (see section Flush on integrity
failure).

STATUS
  MC_READY is set once ``mc_clk`` logic is out of reset, has swept the tags
  and has taken the configuration. MC_IDLE is set when no walk is open and the
  miss queue and fill register are empty. While ``mc_clk`` is in reset and
  until it has taken the configuration, MC_READY reads 0 and MC_IDLE reads 1.
  CONFIG_PENDING reads 1 from the data phase of a register write, and from
  the release of ``fab_rst_n``, until ``mc_clk`` has taken the values.
  MC_READY and MC_IDLE are synchronized into
  ``fab_clk`` and lag by a few cycles.

Rules
  - A write to TREE_BASE_LO, TREE_BASE_HI or DEPTH ends with ERROR unless
    CTRL.ENABLE is clear and STATUS.MC_IDLE is set. The next time ENABLE is
    set after ``mc_clk`` has taken a TREE_BASE or DEPTH different from the
    one it held, every tag entry is invalidated first.
  - While MC_READY is clear, a counter read ends at once with ERROR.
    Register writes are kept on the ``fab_clk`` side and sent when
    ``mc_clk`` logic asks for the configuration after its reset.
  - Register writes while a transfer is under way have no wait states. The
    newest values follow in the next transfer.
  - The bus never waits on a domain that is in reset.

Flush on integrity failure
--------------------------

This field is new in release 1.3.1. Releases 1.2 and 1.3 do not have it.
Release 1.3 is release 1.2's RTL on a layout with spare cells, and release
1.3.1 adds this field to release 1.3's layout in the metal layers alone.
Release 1.4 has the field in its RTL and adds one behaviour: a flushing
failure also poisons the walks that it finds open (see Walks across a flush).
Everything else in this section holds for both releases.

While ``CTRL.FLUSH_ON_FAIL`` is set, every ``INTEGRITY_FAIL`` answer also
invalidates every tag entry, as a write of ``CTRL.INVALIDATE`` does: a tag
sweep of 64 cycles, with ``req_ready`` and ``fill_ready`` low meanwhile. An
integrity failure may mean that memory was tampered with, and a platform's
security policy may then refuse to trust any node cached before it. A
``RETRY`` answer and a dropped fill never flush. ``EVENT(4)`` still counts the
``INTEGRITY_FAIL`` answers, so while the bit is set it counts flush
requests, not sweeps.

With the bit clear the block behaves exactly as release 1.2. With the bit set
and no failure nothing changes either: a level-0 hit is still taken four
edges after its request, requests are still accepted at one per cycle, and a
trust clear still takes ``2 x ceil(D/2)`` cycles.

Taking effect
~~~~~~~~~~~~~

The bit reaches ``mc_clk`` in the configuration transfer, on exactly the path
of ``ENABLE``. It is loaded on the ``fab_clk`` edge that ends the write's data
phase. With the handshake idle, the transfer is loaded and requested on the
next ``fab_clk`` edge, and ``mc_clk`` captures it on the third edge after the
request (the fourth if a synchronizer flop goes metastable). That is 4.5 to
6.5 ns after the data phase at 1.0 GHz. A transfer already under way delays
it until that transfer's handshake is idle again (request and acknowledge
both low on the ``fab_clk`` side), which a waiting ``TREE_BASE`` or ``DEPTH``
change holds off until no walk is open.
``STATUS.CONFIG_PENDING`` reads 0 only after the capture, so software can
poll it to know that the new value acts.

The bit acts from the capture edge itself, one edge before ``ENABLE`` does. A
failure follows the new value when its fill is taken on the edge before the
capture or later, and the old value when its fill is taken earlier.

Timing
~~~~~~

Edges are counted in ``mc_clk`` from the handshake of the failing fill at
edge ``f``. The fill is matched, ``fill_verified`` and ``fill_rewriting`` are
clear, and the walk is not poisoned at the fill's level. No trust clear runs
and no install is in its tag write slot.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``f``
     - fill taken. ``fill_ready`` is low for one cycle, since the fill
       register is full.
   * - ``f+1``
     - failure decided, walk answer set to ``INTEGRITY_FAIL``, ``fill_ready``
       high again
   * - ``f+2``
     - sweep requested, ``EVENT(4)`` counted, answer in the walk response
       register
   * - ``f+3``
     - sweep pending, ``req_ready`` and ``fill_ready`` low.
       ``INTEGRITY_FAIL`` in the response register if it is free. Release
       1.4: the first of three edges that poison every walk entry and the
       install register at all levels.
   * - ``f+4``
     - first sweep write (set 0), pseudo-LRU state cleared, earliest
       handshake of the ``INTEGRITY_FAIL`` response
   * - ``f+5``
     - release 1.4: the last edge that poisons
   * - ``f+67``
     - last sweep write (set 63)
   * - ``f+68``
     - ``req_ready`` and ``fill_ready`` rise
   * - ``f+69``
     - earliest request and fill handshake

``req_ready`` and ``fill_ready`` are low for 65 cycles. The ``INTEGRITY_FAIL``
response does not wait for the sweep and normally leaves before it is done.
Reads taken up to edge ``f+2`` can still read the tags before the first sweep
write, and one that hits answers ``READ_DONE`` with a node cached before the
failure, after the ``INTEGRITY_FAIL`` answer. A read taken at edge ``f+3``
waits in the request register and looks up after the sweep. A fill can still
be taken at edge ``f+2`` or ``f+3``.

The sweep ends no walk. A walk open at the failure keeps its parent counter,
which may come from a node cached before the failure, and its later fills are
verified against that counter. A fill taken at ``f+2`` or ``f+3`` and an
install waiting for the banks are also written after the sweep. In release
1.3.1 all of these are installed trusted after the sweep, so a later read can
stop at a node that was verified against a counter from before the failure.
Release 1.4 installs them untrusted.

Walks across a flush
~~~~~~~~~~~~~~~~~~~~

This behaviour is new in release 1.4. A flushing failure poisons walks as a
write's trust clear does (see Writes), but every walk at every level, with
no compare of lines. The poison is set on the edges ``f+3``, ``f+4`` and
``f+5`` of the Timing table and reaches:

- every walk open at edge ``f+2``, in whatever state, the failing walk
  included
- every walk opened by a read still in the lookup stages, that is a read
  whose tag read falls on edge ``f+3`` or earlier and that does not hit at
  level 0. Its walk entry is written on edge ``f+3``, ``f+4`` or ``f+5``
  and is poisoned from the start. Such a read was taken on edge ``f+2`` or
  earlier.
- the install register, for an install that waits in it on one of those
  edges. No install is issued while the sweep is pending, so the install of
  a fill taken at ``f+2`` or ``f+3`` still waits on the edge after its load
  and is poisoned there.

No read starts its tag read while the sweep is pending or running, so a read
taken at ``f+3`` or later, or taken earlier but not sent to the tag banks by
edge ``f+3``, looks up after the sweep. It finds only nodes installed after
the sweep and opens an unpoisoned walk.

A poisoned walk is not ended. It sends its misses with the counters that it
holds, and each later fill of the walk is treated as follows:

.. list-table::
   :header-rows: 1

   * - fill
     - outcome
   * - matched, ``fill_verified`` set
     - installed valid and untrusted. The walk goes on, and its level-0
       fill is answered ``READ_DONE`` with the node, as under a write's
       poison.
   * - matched, ``fill_verified`` clear, taken at ``f+3`` or later
     - ``RETRY``, whatever the level and ``fill_rewriting``. Not counted in
       ``EVENT(4)``, and it does not flush.
   * - matched, ``fill_verified`` clear, taken at ``f+2``
     - decided before the first poison edge, so answered as without the
       poison (see Two failures close together)
   * - not matched
     - dropped and counted, as always

The failure answers ``RETRY`` because the rule of a write's poison applies
unchanged: a failure at a poisoned level is a retry. The node was checked
against a counter cached before the flush, which the policy no longer
trusts. The read sent again is taken after the sweep, is verified without
any node from before it, and answers ``INTEGRITY_FAIL``, with a flush of its
own, if the node is still bad. Failures of walks already open therefore give
no further sweeps.

``EVENT(6)`` counts a walk when a write's clear poisons it and it held no
poison yet. The flush counts none, so a walk that the flush poisoned is not
counted when a write finds it later.

Release 1.4 still answers from nodes cached before the failure in two cases.
A read taken up to edge ``f+2`` that hits at level 0 answers ``READ_DONE``
with the cached leaf, as above. A walk open across the flush answers
``READ_DONE`` with a leaf that was verified, through its untrusted
ancestors, against a counter cached before the failure. Neither leaves a
trusted node behind.

Where a flush meets other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sweep request, from a flush, from ``CTRL.INVALIDATE``, from the first
enable after a ``TREE_BASE`` or ``DEPTH`` change or from ``mc_rst_n``, is
followed by a complete sweep. A request in a cycle before the one that ends
with a sweep's first write shares that sweep. A request in that cycle or
later, up to the last write, gives one more full sweep, which starts right
after the last write with no gap in ``req_ready`` or ``fill_ready``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two failures close together
     - The fill register takes a fill at most every second edge, so two
       failures are decided at least two cycles apart. A second failing fill
       taken at ``f+2`` or ``f+3`` requests after the first sweep has started
       and gives a second sweep: 128 sweep writes, ``req_ready`` and
       ``fill_ready`` low from ``f+3`` to ``f+132``. No fill is taken while
       a sweep is pending or running, so one burst of failures gives at most
       two sweeps. In release 1.4 this holds only for a second failing fill
       taken at ``f+2``, which is decided before the first poison edge and
       answers ``INTEGRITY_FAIL``. One taken at ``f+3`` belongs to a walk
       that was open at ``f+2``, is poisoned, and answers ``RETRY`` with no
       second sweep.
   * - A failure while a sweep is pending
     - One sweep for both. The sweep can be pending for more than one cycle
       only while a trust clear, an install's tag write or a running sweep
       holds it back.
   * - A failure while a sweep runs
     - ``fill_ready`` falls on the edge after a sweep is requested, so the
       last fill that can fail is taken on that edge. Its flush request comes
       after the sweep's first write and gives one more full sweep. In
       release 1.4, when the running sweep is itself a flush, that fill is
       the one taken at ``f+3`` above and answers ``RETRY``.
   * - A write taken at ``f`` to ``f+2``
     - Its trust clear can start before the sweep is pending, and the sweep
       waits for its last write slot. With a write taken at ``f`` and
       ``D = 8`` the clear has slots ``f+1`` to ``f+8``, the sweep writes at
       ``f+9`` to ``f+72`` and ``req_ready`` and ``fill_ready`` rise at
       ``f+73``. ``WRITE_DONE`` leaves while the sweep runs. The failure is
       decided before the clear's hazard compare and stays
       ``INTEGRITY_FAIL``.
   * - A write taken at ``f+3``
     - It waits in the request register. Its clear runs after the sweep and
       still poisons the open walks that share its path. In release 1.4
       these are already poisoned at every level by the flush.
   * - An install whose tag write falls at ``f+4``
     - The sweep waits for it and writes first at ``f+5``. The install's
       tag is written and then swept.
   * - ``CTRL.INVALIDATE`` or the sweep after a geometry change
     - Shared or added as above. No failure can meet the loading of
       ``TREE_BASE`` or ``DEPTH``, which waits until no walk is open and the
       fill register is empty.
   * - ``CTRL.ENABLE`` clear
     - Admission is off, but open walks go on and their fills are taken, so
       a failure still flushes. A CTRL write of 0x4 stops admission and keeps
       the flush. A write of 0x0 clears both, the flush bit at the capture
       and ``ENABLE`` one edge later.
   * - Bit cleared while a flush is requested or running
     - The sweep is completed. In release 1.4 the poison is also set on all
       three of its edges.
   * - ``mc_rst_n`` alone
     - A flush request is lost with the rest of the state. The ``mc_clk`` copy of
       the bit has no reset and keeps its value, but it is not used: the
       walk table is empty, and no walk opens before the transfer that
       answers the configuration ask, which carries the register's current
       value. Fills before it match no walk and are dropped. The reset's own
       sweep invalidates every entry.
   * - ``fab_rst_n`` alone
     - The register reads 0 at once. The ``mc_clk`` side keeps its last
       copy until it captures the transfer of reset values after the
       release, while open walks go on. A failure in that time still
       flushes if the bit was set. Admission, by contrast, stops at once (see
       Reset of ``fab_clk`` alone).
   * - Both resets together
     - As for ``mc_rst_n`` alone, with the bit clear.
