Chatham-ITC specification
=========================

Chatham-ITC caches verified nodes of the integrity tree for one DDR5 channel.
A read walks up from the leaf counter node of its line and stops at the first
ancestor that the cache holds as trusted, so only the levels below that
ancestor go to the MAC engine. A write clears trust on every cached ancestor
of its line. The block also pins hot subtrees in the cache.

The block is one hardened level, ``chatham_itc``, laid out flat on ASAP7 and
placed twelve times on the die, once per channel. It runs on ``mc_clk``
(1.0 GHz, and 1.1 GHz in a faster speed grade of the same layout) with an
AHB-Lite register slave on ``fab_clk`` (400 MHz). It holds
about 49,000 cells and 24 SRAM macros: eight ``fakeram7_64x28`` for the tags
and sixteen ``fakeram_256x64`` for the node data.

What is seen at the ports and in the registers is given in Chatham-ITC
interface, which is binding for the testbench. This note gives the structure
of the RTL behind it, the timing plan and the sizes. Cell counts come
from the first synthesis and hit figures from the testbench. Figures marked
planned or estimated have not been given by a run, and every figure that
includes an SRAM path is an estimate.

Tree geometry
-------------

The node index, node address, protected window and child slot are defined in
Chatham-ITC interface, section Tree geometry. With ``D`` the value of DEPTH,
the cache maps a node of level ``L`` as follows.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - note
   * - set
     - ``line[3L+8:3L+3]``
     - ``index(L)[5:0]``, does not depend on ``D``
   * - tag
     - ``line[3D+4:3L+9]``, zero-extended to 20 bits
     - ``index(L)[25:6]``, 20 bits at ``L = 0``, ``D = 8``
   * - bank
     - ``L[0] xor line[3D]``
     - ``line[3D]`` is bit 0 of the top-level index
   * - data address
     - ``{way, set}``
     - 8 bits into every data macro of the bank
   * - data slice ``j``
     - node bits ``64j+63:64j``
     - one ``fakeram_256x64`` for each ``j`` in each bank

The top cached level has ``index(D-1) = line[3D+4:3D]``, five bits, so it
always holds 32 nodes. The MAC engine keeps one root counter for each of them.
That gives a window of ``2^(3D+5) = 32 x 8^D`` lines, 32 GiB at ``D = 8``.

The second term of the bank is common to every level of one walk. Neighbouring
levels of a walk therefore always sit in different banks, so one probe pass can
read two levels, and leaves fall in both banks, so both 512-bit read buses
feed the response.

In the byte address of a node the level offset lies above the index bits
(the smallest term of ``offset(L)`` is ``2^(3D-3L+11)``, and ``index(L) << 6``
ends at bit ``3D-3L+7``). The miss address is therefore a concatenation and
one 46-bit add of ``TREE_BASE``.

The tag entry is 28 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - tag
   * - 22:20
     - level
   * - 23
     - valid
   * - 24
     - trusted
   * - 25
     - pinned
   * - 27:26
     - reserved, written as zero

A lookup matches a way when tag, level and valid agree. It stops on the way
only if trusted is also set.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - planned cells
   * - ``itc_front``
     - request register and its one-entry skid register, window check,
       bank bit of the top level, admission credits and ``req_ready``
     - 2,500
   * - ``itc_lookup``
     - bank arbiter, set and tag of each level, tag read, four-way compare
       and way encode, data read, install register with victim choice and
       pinned check, pseudo-LRU (3 bits a set, in flops), tag sweep
     - 6,000
   * - ``itc_datapath``
     - fill and install node registers, bank mux, four-node response skid
       queue, ``OUTSIDE`` register, response arbiter and response register
     - 8,000
   * - ``itc_walks``
     - walk table of ``WALKS`` entries with node buffers, hazard compare,
       miss pick register and miss port, fill register and fill match, node
       addresses, walk response register
     - 22,000
   * - ``itc_clear``
     - trust clearer, one write at a time, its line register and the
       ``WRITE_DONE`` register
     - 2,500
   * - ``itc_regs``
     - AHB-Lite slave, configuration registers and their transfer to
       ``mc_clk``, event counters and their snapshot to ``fab_clk``
     - 6,000
   * - ``itc_tag_ram``, ``itc_data_ram``, ``itc_clock_gate``, ``itc_sync``
     - wrappers round the macros, the ICG cells and the synchronizers
     - 500

The plan put the units at about 47,500 cells at ``WALKS = 16``. The first
synthesis counted 44,360 logic cells there, and ``WALKS`` is 20 (see Walk
table size). Each bank has four tag macros (one for each way) and eight data
macros. A walk entry holds its state, request ID, line, stop level, eight
poison bits, the next parent counter (56 bits), the outstanding miss address,
its answer status and a 512-bit node buffer.

Pipeline
--------

Admission
~~~~~~~~~

``req_ready`` is a register. It is set for the next edge when all of these
hold:

- the configuration has been taken and ``CTRL.ENABLE`` is set
- no tag sweep is pending or running
- no write is in the request or skid register, no trust clear runs, and no
  ``WRITE_DONE`` waits for the response register
- the skid register is empty
- fewer than four response slots and fewer than ``WALKS`` walk entries are
  claimed

Admission therefore stays low from a write's handshake until its
``WRITE_DONE`` is in the response register.

Walk entries and response slots are credits. A read inside the window takes
one of each at its handshake. Writes and requests outside the window take
none. A hit gives its walk entry back in the cycle after its tag compare, and
its response slot when its node enters the response register, at once or
later from the skid queue. A walk gives its response slot back when its entry
is written and keeps its walk entry until its answer is loaded into the
response register. Walk responses wait in their node buffers and hold no
response slot. Hits therefore keep their full rate while walks wait on the MAC
engine, as long as a few entries stay free (see Budgets, section Hit latency
and throughput).

The arbiter grants one tag operation a cycle to both banks together, in this
order:

#. tag sweep
#. trust clear
#. install
#. re-probe of an open walk
#. new request

An operation already granted is never cut short. An install's tag write slot
and an active clear keep the banks from every other operation. A lookup's
data read follows its tag read by one cycle.

Hit at level 0
~~~~~~~~~~~~~~

Edges are counted in ``mc_clk`` after the request handshake at edge 0.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - request taken into the request register
   * - 1
     - both tag banks capture the set of levels 0 and 1 (bank chosen by
       ``line[3D]``)
   * - 2
     - compare and way encode done, the data macros of the hit bank capture
       ``{way, set}``
   * - 3
     - data read and bank mux into the response register, ``rsp_valid``
       high. The walk entry and the response slot are returned, in time for
       admission at edge 4.
   * - 4
     - response taken with ``rsp_ready`` high

The path from the tag macros to the data macros' address pins is the fixed
one-cycle path of this design. It holds only the compare and the way encode.
The install's victim choice is kept out of it. When the response register is
busy the node goes into the skid queue, so the SRAM outputs never need to
hold.

A request outside the window takes no credit and makes no tag or data access.
It answers ``OUTSIDE`` from its own one-entry register, loaded at edge 1, and
the response is taken at edge 3 at the earliest.

Walk
~~~~

A read that does not find level 0 trusted becomes a walk. Probe pass ``p``
(``p = 1`` to ``ceil(D/2)``) reads levels ``2p-2`` and ``2p-1``, one in each
bank, with both banks' data in the same pass. Pass 1 is the request's own
lookup, and each later pass is a re-probe that takes four edges.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``4p-3``
     - pass ``p`` tag read
   * - ``4p-2``
     - pass ``p`` compare done, data macros capture where a level is trusted
   * - ``4p-1``
     - stop level and parent counter (slot ``index(S-1)[2:0]`` of the
       stopping node) written into the walk entry. In pass 1 the entry is
       taken (ID, line, state), the walk is counted and the response slot is
       returned. With no trusted level and levels left, the walk waits for a
       re-probe.
   * - ``4p``
     - miss pick register loaded with a ready walk, taken in turn: the
       search starts above the walk picked last, so a ready walk waits for
       at most WALKS-1 others. Re-probes are picked the same way
   * - ``4p+1``
     - miss port register loaded, ``miss_valid`` high
   * - ``4p+2``
     - earliest miss handshake

The stop level ``S`` is the lowest trusted level found. When no pass finds one,
``S = D``, the miss carries ``miss_root`` and a zero counter and needs no data
read. A walk that stops in pass 1 raises ``miss_valid`` at edge 5 at the
earliest. These walk figures are not seen as a bound at the ports.

Fill and install
~~~~~~~~~~~~~~~~

Edges are counted after the fill handshake at edge ``f``.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``f``
     - fill taken into the fill register
   * - ``f+1``
     - match known (entry ``fill_walk`` waiting and ``fill_addr`` equal to
       its miss address). A matched, verified fill is loaded into the install
       register. An unmatched fill is dropped and counted. A failed fill ends
       the walk.
   * - ``f+2``
     - install tag read in the level's bank, pinned check done against the
       eight ranges. Next parent counter (slot ``index(L-1)[2:0]`` of the
       fill node) written into the walk entry, or the node buffer loaded for
       a leaf.
   * - between ``f+2`` and ``f+3``
     - hit check, victim choice, trusted bit from the install's poison
   * - ``f+3``
     - tag write, fill counted as installed, next miss in the pick register
       (for a leaf, the walk response register)
   * - ``f+4``
     - eight data writes and pseudo-LRU update, next ``miss_valid`` high (for
       a leaf, the answer in the response register when it is free)

The tag write comes one cycle after the tag read, and the data writes one
cycle after the tag write, with the way registered between them. The victim
choice thus stays off the tag-to-data path. The install's tag read waits
while a sweep or a trust clear holds the banks. The fill register waits while
the install register is busy, and ``fill_ready`` is low while the fill
register is full. A leaf fill goes to the walk's own node buffer, so it never
waits for the response port. Walk answers leave through one walk response
register that takes the walks with their answer ready in turn, as the miss
pick does. Its node select is registered, so the walk-table read into the
response register (``WALKS`` to 1, 512 bits) gets a full cycle. While hits and other answers both wait, the
response arbiter alternates between them, and among the other answers
``WRITE_DONE`` goes first, then ``OUTSIDE``, then a walk answer.

Trust clear
~~~~~~~~~~~

A write is taken at edge 0. The clear starts in the first cycle in which the
banks are free of a sweep and of an install's tag write, and no new request is
in the two lookup stages (edge ``s``, ``s = 1`` at the earliest). Edges below
are counted from ``s``, for ``c = ceil(D/2)`` level pairs.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - write taken. ``req_ready`` and ``fill_ready`` go low.
   * - ``s``
     - write's line and ID copied into the clear register, read slot of
       levels 0 and 1
   * - ``s+1``
     - write slot of levels 0 and 1, hazard compare done and poison bits set
       in every walk and in a waiting install that share an ancestor
   * - ``s+2p``
     - read slot of levels ``2p`` and ``2p+1`` (``p = 0`` to ``c-1``)
   * - ``s+2p+1``
     - write slot of the same levels, trusted cleared where a way matched
   * - ``s+2c-1``
     - last write slot, ``WRITE_DONE`` register set
   * - ``s+2c``
     - ``WRITE_DONE`` loaded into the response register when it is free.
       ``req_ready`` and ``fill_ready`` rise.
   * - ``s+2c+1``
     - earliest response handshake and earliest next request

At ``D = 8`` and ``s = 1`` the clear holds both banks for the eight edges 1
to 8, the write answers at edge 10 at the earliest, and the next request is
taken at edge 10 at the earliest. At ``D = 7`` the last pair has one level,
and its slot in the other bank stays idle, so the clear still takes eight
cycles. Reads admitted just before the write and an install in its tag write
slot can delay ``s`` by up to about three cycles.

Walks, installs and trust
-------------------------

Walks
~~~~~

- A walk has at most one miss outstanding. Each miss is sent after the fill
  of the level above has been matched.
- A fill matches only the entry that ``fill_walk`` names, while that entry
  waits, and only at its outstanding miss address.
- A matched fill with ``fill_verified`` set is installed. The walk takes the
  counter for the next level down from the fill's node.
- The level-0 fill is installed and also kept in the node buffer, which is the
  response's node. The entry is freed when the response is loaded into the
  response register.
- A walk that is poisoned is counted once as a poisoned walk.

Installs and replacement
~~~~~~~~~~~~~~~~~~~~~~~~

- The install's tag read checks whether the node is present (tag, level and
  valid agree). If it is, that way is rewritten in place with the new node and
  trusted bit, and its pinned bit is kept.
- Otherwise the victim is the lowest invalid way, else the pseudo-LRU choice
  among unpinned ways.
- A new node is pinned when the lines that it covers overlap an enabled pinned
  range and fewer than three ways of the set are pinned. Pinned bits are set
  only at install, so a change of the pinned ranges applies to nodes installed
  after it.
- The trusted bit of an install is set unless the walk is poisoned at the
  node's level. The install register holds its own poison bit, which the
  hazard compare and, from release 1.4, a flush also set, and the bit is read
  at the tag write.

The pseudo-LRU state is three bits a set in each bank. Bit 0 points to a pair
of ways (0 for ways 0 and 1, 1 for ways 2 and 3). Bit 1 points to a way of the
first pair and bit 2 to a way of the second pair. A hit that stops a lookup
(level 0 for a hit, level ``S`` for a walk) and every install make the bits
point away from the way used. The victim search follows the bits, takes the
other pair when both ways of the chosen pair are pinned, and takes the partner
when the chosen way is pinned. At most three ways are pinned, so the search
always ends on an unpinned way.

Trust clears and poison
~~~~~~~~~~~~~~~~~~~~~~~

A write tells the block that the MAC engine has already rewritten its path in
memory. Every walk admitted after the write therefore fetches new nodes. The
danger lies in walks already open and in old trusted nodes already cached.

- The clear reads the tag of every cached level of the write's line in fixed
  slots and writes it back with trusted clear where a way matched. Valid and
  pinned bits are kept.
- The hazard compare sets poison bits ``Lc`` to ``D-1`` in every open walk
  whose line shares an ancestor with the write's line from level ``Lc`` up.
  A read still in the lookup stages when the write arrives counts as an open
  walk. The clear does not start until such a read has written its walk
  entry, so the compare at edge ``s+1`` sees it.
- The trust clear has priority over an install not yet issued. An install
  that waits at the clear, or is loaded in the compare's cycle, takes the
  poison and is written untrusted.
- An install already issued keeps its slots, and the clear starts after its
  tag write, so the clear then finds the node. No install is ever between
  its tag read and its tag write across the start of the clear.
- ``fill_ready`` is low from the write's handshake until ``WRITE_DONE`` is in
  the response register, so no fill arrives while the clear runs.
- No lookup runs during the clear.

Flush poison (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A flushing failure leaves walks open whose parent counters may come from
nodes cached before it. From release 1.4 it poisons them at every level, so
that none of their nodes is installed trusted. ``itc_regs`` registers the
flush decision (the ``INTEGRITY_FAIL`` event while the captured
``CTRL.FLUSH_ON_FAIL`` is set) beside the sweep request, and holds it for
three cycles, so the poison acts on edges ``f+3`` to ``f+5`` from the failing
fill's handshake at ``f``.

- While it is high, every walk entry sets all eight poison bits, free
  entries included, and an entry allocated then starts with them set. A
  free entry's bits have no effect, and allocation overwrites them.
- A read whose tag read falls on ``f+3`` or earlier writes its walk entry by
  ``f+5`` at the latest, since the lookup stages have a fixed length. The
  sweep request sets the pending flag on ``f+3``, and no read is issued while
  a sweep is pending or running, so every later walk reads only tags written
  after the sweep. Three cycles therefore cover exactly the reads that
  looked up before the sweep.
- The install register takes the poison while it holds an install. A fill
  taken at ``f+2`` is matched before the entry's bits are set and loads the
  install register at ``f+3``. No install is issued while the sweep is
  pending, so it takes the poison at ``f+4``, before its tag write.
- The hazard compare, the tag-to-data path and the fill match are not
  touched. The poison comes from three registers and adds one OR term before
  each poison flop.
- ``EVENT(6)`` keeps counting walks that a write poisons first. The flush is
  not counted.

Chatham-ITC interface, section Flush on integrity failure, gives what a
poisoned walk does with its later fills.

Verification failures
~~~~~~~~~~~~~~~~~~~~~

A matched fill with ``fill_verified`` clear ends the walk, and nothing is
installed. The status is ``RETRY`` when ``fill_rewriting`` is set or the walk
is poisoned at the fill's own level. Otherwise it is ``INTEGRITY_FAIL``.
``EVENT(4)`` counts the ``INTEGRITY_FAIL`` answers only, so a failure
answered ``RETRY`` is not counted. From release 1.3.1 the registered event of
an ``INTEGRITY_FAIL`` answer also requests a tag sweep while
``CTRL.FLUSH_ON_FAIL`` is set (see Tag sweep). From release 1.4 the flush
poisons every open walk at every level (see Flush poison), so a walk open
across it answers ``RETRY`` when a fill of it taken at ``f+3`` or later
fails.

Poison of higher levels alone does not turn a failure into a retry. A write
that shares levels ``Lc`` and up with the line changes no node below ``Lc`` on
the line's path and no counter that verifies one, so a failure below ``Lc`` is
real.

Tag sweep
~~~~~~~~~

After ``mc_rst_n``, on ``CTRL.INVALIDATE`` and before the first enable after a
change of ``TREE_BASE`` or ``DEPTH``, the block writes all 64 sets of all eight
tag macros to zero, which takes 64 cycles. The sweep waits for an active clear
and an install's tag write. Admission and ``fill_ready`` are held low
meanwhile, and the pseudo-LRU flops are cleared.

A sweep is requested by a one-cycle register in ``itc_regs``. The request
sets a pending flag in the lookup unit, and both hold admission and
``fill_ready`` low. The sweep starts in the first cycle in which the flag is
set, no sweep runs, no trust clear is active and
no install or clear is in its tag write slot. Its start clears the flag
unless a request arrives in the same cycle. A request that comes while the
flag is still set therefore shares the sweep, and one that comes in the start
cycle or while the sweep runs leaves the flag set, so a second full sweep
follows at once. Every request is thus followed by a complete sweep.

New in release 1.3.1: the request is also raised one edge after the
registered ``INTEGRITY_FAIL`` event (``EVENT(4)``) while the captured
``CTRL.FLUSH_ON_FAIL`` is set. The flush adds nothing to the sweep itself or
to the hit, walk and clear paths, and with the bit clear the block behaves
as release 1.2. From the failing fill's handshake at edge ``f``, the request
is high in the cycle after edge ``f+2``, the first sweep write is at
``f+4`` and the last at ``f+67``. A second failing fill, taken at ``f+2``
or ``f+3`` before ``fill_ready`` falls, requests after the first write and
gives a second sweep. In release 1.4 only one taken at ``f+2`` does, since
a failing fill taken at ``f+3`` finds its walk poisoned and answers
``RETRY``. The sweep leaves the walk table alone, so open walks go
on after it with the parent counters that they hold. In release 1.3.1 they
install their later nodes trusted. Release 1.4 poisons them (see Flush
poison), which adds a term to the poison bits and nothing to the sweep. The
timing and every case are given in Chatham-ITC interface, section Flush on
integrity failure.

Order decisions
~~~~~~~~~~~~~~~

The outcome wherever requests meet on one address or one resource is given in
Chatham-ITC interface, section Where requests meet. These decisions differ from
the first plan that the design review examined (Chatham-ITC design review,
rows R2-1 to R2-6 and M-1 to M-3):

- The fill port has a sixth signal, ``fill_rewriting``.
- Every ready and valid output is a register cleared by the synchronized
  reset of its own domain. No raw reset gates an output.
- ``fab_rst_n`` is synchronous to ``fab_clk``.
- A change of ``TREE_BASE`` or ``DEPTH`` waits in ``mc_clk`` until no walk is
  open.
- The block accepts no request while it is disabled.
- The MAC engine sends exactly one fill for each miss.
- ``fill_ready`` is low from a write's handshake until its ``WRITE_DONE`` is
  in the response register.
- A read still in the lookup stages when a write arrives counts as an open
  walk.

The protocol models (``make model``) check these decisions. The message model
explored 502,986 states and the pipeline model 43,511 states, both without
error.

Registers
---------

The register map, fields, errors and wait states are given in Chatham-ITC
interface, section Registers. The table gives where each register lives and
when it acts in ``mc_clk``.

A write to ``DEPTH`` has one wait state. Its range is checked on
``ahb_hwdata``, which arrives only in the data phase, and ``ahb_hresp`` comes
from a register. Every other register write has none.

.. list-table::
   :header-rows: 1

   * - register
     - held in
     - acts in ``mc_clk``
   * - ``CTRL.ENABLE``
     - ``fab_clk``, sent by transfer
     - at once when the transfer is taken
   * - ``CTRL.INVALIDATE``
     - flag bit of a transfer
     - starts a tag sweep
   * - ``CTRL.FLUSH_ON_FAIL`` (release 1.3.1)
     - ``fab_clk``, sent by transfer
     - from the capture edge, without waiting for the apply step. Each
       ``INTEGRITY_FAIL`` then requests a tag sweep, and from release 1.4
       poisons the open walks.
   * - ``DEPTH``, ``TREE_BASE``
     - ``fab_clk``, sent by transfer
     - held pending with admission off until no walk is open, then loaded
       and acknowledged. The next enable sweeps first.
   * - ``PIN_BASE``, ``PIN_LIMIT``, ``PIN_CTRL``
     - ``fab_clk``, sent by transfer
     - at once, for later installs
   * - ``STATUS``
     - ``MC_READY`` and ``MC_IDLE``: ``mc_clk`` levels synchronized into
       ``fab_clk``; ``CONFIG_PENDING``: ``fab_clk``, from the transfer's
       dirty flag, request and write data phase
     - read only
   * - ``EVENT(k)``
     - ``mc_clk``, cleared by ``mc_rst_n``
     - copied to the snapshot register on a counter read

Clock domains and crossings
---------------------------

``mc_clk`` and ``fab_clk`` are asynchronous. Only ``itc_regs`` holds logic of
both. Every crossing goes through ``itc_sync``, two flops with no reset, or is
data held stable by a four-phase handshake.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``mc_rst_n``
     - pin
     - ``mc_clk``
     - two-flop synchronizer, raw pin instead in ``test_mode``
   * - ``mc_rst_n``
     - pin
     - ``fab_clk``
     - two-flop synchronizer (the fab side's view of the mc reset)
   * - ``fab_rst_n``
     - pin
     - ``mc_clk``
     - ``fab_clk`` register, then two-flop synchronizer
   * - configuration request, snapshot request
     - ``fab_clk``
     - ``mc_clk``
     - two-flop synchronizer, four-phase
   * - configuration acknowledge, snapshot acknowledge, configuration ask
     - ``mc_clk``
     - ``fab_clk``
     - two-flop synchronizer, four-phase
   * - ``MC_READY``, ``MC_IDLE``
     - ``mc_clk``
     - ``fab_clk``
     - two-flop synchronizer, level
   * - transfer register (about 520 bits)
     - ``fab_clk``
     - ``mc_clk``
     - held from before the request rises until the acknowledge falls
   * - snapshot register (256 bits)
     - ``mc_clk``
     - ``fab_clk``
     - held while the acknowledge is high

Configuration transfer
  The mc side raises its ask for the configuration after its sweep and keeps
  it high. The fab side sets a dirty flag on every register write and when it
  sees the mc reset; ``fab_rst_n`` sets it too. When the flag is set, the handshake is idle and the ask
  is high, the fab side loads
  the transfer register with every configuration register and raises the
  request. The mc side captures the whole register when it sees the request,
  applies it and raises the acknowledge. The fab side drops the request when
  it sees the acknowledge, and the mc side drops the acknowledge when it sees
  the request fall. A pending ``TREE_BASE`` or ``DEPTH`` change delays the
  acknowledge until it is loaded. ``CONFIG_PENDING`` reads 1 from a write,
  and from the release of ``fab_rst_n``, until the acknowledge of a
  transfer that carries it.

Flush bit in the transfer (release 1.3.1)
  ``CTRL.FLUSH_ON_FAIL`` is a ``fab_clk`` register cleared by ``fab_rst_n``
  and loaded by the CTRL write that loads ``ENABLE``. It goes into the
  transfer register beside ``ENABLE`` and is captured with it. The transfer
  and captured copies have no reset, like the other bits there. The
  captured copy drives the sweep request directly, and from release 1.4 the
  flush poison beside it, so the bit acts from the capture edge, one edge
  before ``ENABLE``. It keeps its value through
  ``mc_rst_n``, where no walk is open until the next capture replaces it.
  Through ``fab_rst_n`` it also keeps its value, and open walks that fail
  before the transfer of reset values is captured still flush.

Counter snapshot
  A counter read raises the snapshot request and holds the bus with wait
  states. The mc side copies all eight counters into the snapshot register
  and raises the acknowledge. The fab side returns the addressed word, ends the
  bus transfer and drops the request.

Rules for both handshakes:

- A side starts a new phase only when its copy of the other side's line shows
  the idle level, so a stale copy after a reset can only delay it.
- The transfer register is loaded only at the start of a transfer, and no
  reset loads it, so its bits never change while the mc side may capture them.
- The held data are used at least two edges of the receiving clock after the
  request or acknowledge that they go with was launched (at least 2 ns into
  ``mc_clk``, 5 ns into ``fab_clk``). The constraints hold each held-data path
  to 1.0 ns, the specification's bound for a crossing, which leaves at least
  1 ns.

Estimated latencies are about 20 ns for a configuration transfer (two
synchronizer crossings each way) and five or six ``fab_clk`` wait states for
a counter read.

Resets
------

Both resets are active low. ASAP7 scan flops have no asynchronous reset, so
every flop takes a synchronous reset or none. ``mc_rst_n`` is asynchronous at
the pin and reaches the ``mc_clk`` logic through ``itc_sync``. ``fab_rst_n`` is
asserted and released synchronously to ``fab_clk``, as the fabric's AHB reset
is, and the fab side uses it directly. Each side also synchronizes the other
side's reset and holds its handshake state clear while it sees it. The mc side
takes ``fab_rst_n`` from a ``fab_clk`` register ahead of its synchronizer. The
pin carries the whole AHB input budget, so the crossing's bound of 1.0 ns
could not hold from the pin itself.

Every ready and valid output is a register that the synchronized reset of its
own domain clears, on the same edge as the logic behind it. In the two or
three ``mc_clk`` edges before that, the ports act as before, and a transfer
taken then is lost with the rest of the state. ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY during ``fab_rst_n``.

.. list-table::
   :header-rows: 1

   * - case
     - ``mc_clk`` side
     - ``fab_clk`` side
   * - ``mc_rst_n`` alone
     - walk table, pipeline, miss registers, fill register, pseudo-LRU and event
       counters cleared, ``req_ready``, ``rsp_valid``, ``miss_valid`` and
       ``fill_ready`` low. After release a 64-cycle sweep, then the ask for
       the configuration. ``req_ready`` can rise only after one full transfer,
       and only with ``CTRL.ENABLE`` set, about 90 cycles after release.
     - ``MC_READY`` clears, a waiting counter read ends with ERROR, later
       counter reads end with ERROR at once, register writes are kept and go
       in the transfer that answers the ask
   * - ``fab_rst_n`` alone
     - handshake state cleared. The transfer of reset values disables
       admission at once. Open walks finish on the old ``TREE_BASE`` and
       ``DEPTH``, which are replaced when no walk is open. Event counters
       are kept.
     - registers to reset values, AHB slave idle, reset values sent as a
       transfer
   * - both together
     - as for ``mc_rst_n`` alone. The transfer waits for the fab side's
       release, so the order of release is free.
     - as for ``fab_rst_n`` alone

Minimum length
~~~~~~~~~~~~~~

A reset must last until each side has cleared its handshake lines and the
other side's copies of them show the cleared level before that other side
leaves its own hold. With two-flop synchronizers and one edge lost to
metastability, a synchronized copy shows a change at most three edges after
it, and logic acts on it at the fourth.

.. list-table::
   :header-rows: 1

   * - term
     - ``mc_rst_n`` alone
     - ``fab_rst_n`` alone
   * - own lines cleared
     - 4 ns (four ``mc_clk`` edges)
     - 2.5 ns (first ``fab_clk`` edge in reset)
   * - other side's copies cleared
     - 11.5 ns (4 ns plus three ``fab_clk`` edges)
     - 5.5 ns (2.5 ns plus three ``mc_clk`` edges)
   * - other side's hold ends at the earliest
     - ``T`` + 2.5 ns
     - ``T`` + 3.5 ns (one ``fab_clk`` edge to the register, then one
       ``mc_clk`` edge)
   * - least length ``T``
     - 9 ns
     - 2 ns

The ``mc_clk`` side's copies of the fab lines need no term, because the mc side
waits for its 64-cycle sweep before it looks at them. A ``fab_clk`` side copy
of an acknowledge that is still high after a short ``fab_rst_n`` only delays
the next transfer, by the rule on phases above.

We set the minimum of each reset at 10 ns, four ``fab_clk`` cycles. That leaves
1 ns over the ``mc_rst_n`` term and 8 ns over the ``fab_rst_n`` term, and a
10 ns reset is seen by at least three clean edges of either clock. The same
length holds with both resets together, each overlapping the other in any
way. In ``test_mode`` the ``mc_clk`` logic takes the raw pin, and each side
takes the other side's raw pin as its view of that reset, so a reset there
must span one ``mc_clk`` rising edge with setup and hold.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH). Scan is inserted after synthesis. The flops
become SDFH cells at the floorplan, and the chains are stitched after global
placement in placement order. There are 16 chains, and no chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 14
     - ``mc_clk``
     - about 19,100 in all, about 1,280 a chain
   * - 15
     - ``fab_clk``
     - about 1,100 (estimate)

The first synthesis counted 20,218 registers at ``WALKS = 20``, and the mc
figure is that count less the fab estimate. It is mostly the walk table
(about 670 flops an entry, 13,400 in all), the response register and skid
queue (about 2,600) and the fill and install registers (about 1,100). The fab
chain holds the configuration registers, the transfer register and the AHB
slave. One load takes about 1,280 shifts, or 13 us at the 100 MHz shift
clock.

The scan ports stand in the RTL with ``scan_out`` tied low, and the sign-off
configuration lists them as inserted. In shift mode both clocks run at 10 ns
with ``scan_en`` high. ``test_mode`` selects the raw ``mc_rst_n`` for the
``mc_clk`` logic so that a test controls the reset directly.

Clock gates are ICG cells of drive x2 or larger behind ``itc_clock_gate``,
with the test enable on ``scan_en`` so that every gate is open during shift.
They gate the node buffer of each walk entry (512 flops each), the fill and
install node registers, the skid queue entries, the event counters, the
snapshot register, the transfer register and the configuration registers, 58
gates in all. A gate of 512 flops gets its own buffer tree after it.

Spare cells
-----------

The layout carries spare cells so that a function change found after the
base layers are made can go into the metal masks alone. They are placed by
the flow (``flow/spares.tcl``, a hook before detailed placement), so the RTL,
the synthesized netlist and the logic cell count do not include them.

Each group holds one cell of each kind below, all regular-VT, and its own
tie-low cell. Every gate input and the flop's data input are tied to that
cell, and every gate output is left open. The group also holds one tie-high
and one tie-low cell of its own, so that a change can take a constant at any
group.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - use
   * - ``SDFHx1``
     - 1
     - the design's scan flop, for a new register
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic
   * - ``INVx1``, ``INVx2``
     - 1 each
     - inversion, the flop's ``QN`` included
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - gates of three inputs
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-input muxes and gates of four inputs
   * - ``XOR2x1``
     - 1
     - compare and parity
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - drive and delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants

The set keeps to the technology set-up's rules: drives below x1 and between
x1 and x2 are never used, and the delay cells stay with hold repair. The
ASAP7 library has no mux cell, so ``AOI22`` serves as one and ``XOR2`` takes
the mux's place in the group.

Groups go where they are needed. The stage bins the standard-cell rows at
4 um and places groups greedily, each on the free bin that reaches the most
registers and SRAM input logic cells not yet reached, until every one of
them lies within 19 um of a group's point. The input logic of an SRAM pin is
the first cell behind it that is neither a buffer, a delay cell nor an
inverter that repair inserted. Legalized cells stand up to 2.6 um from their
point and repair moves cells later, so the 6 um in hand keeps every register
within 25 um of a spare.

Spare flops are placed by clock domain, since a new register needs a flop
that its own clock can reach. A register's domain is the clock port that its
clock pin traces back to. Every register wants two spare flops of its domain
within the 19 um cover, so that a change that takes one still finds another,
and a register within the cover of a ``fab_clk`` register wants three:
release 1.3.1's change took two ``fab_clk`` flops and one ``mc_clk`` flop
there. The flop of a cover group takes the domain of most registers around
it, and flop groups of one ``SDFHx1`` with its tie cell go on the free bin
and domain that meet the most registers still short.

Spare cells are do-not-touch, so no repair step sizes, moves into a buffer
tree or removes them, and they count neither in the logic cells nor in the
hold or repair cells.

From release 1.4 the spare flops are clocked and scanned like every other
flop. Each is a sink of its domain's clock tree, takes its scan enable from
the nearest leaf of the scan enable tree, and sits on a chain of its domain
just ahead of the nearest chain flop; only its data input is tied. A change
that takes a spare flop then moves only its data input and its output, so
the new register is scan-tested and neither the chains nor the clock nets
change. This costs clock power and tree cells. Runs 27d and 27e built the
same netlist both ways, with the same 83 spare flops in the same places; the
power is from the flow's power report at 1.0 GHz on its own extraction at
the typical corner and is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - spare flops tied off (release 1.3's way)
     - spare flops clocked, on the chains (release 1.4)
   * - clock tree cells
     - 1,236
     - 1,401
   * - clock tree power
     - 3.96 mW
     - 4.60 mW
   * - clock power of the spare flops themselves
     - none
     - 94 uW
   * - hold delay cells (on the spare flops' own shift paths)
     - 3,468 (none)
     - 4,207 (35)
   * - chain lengths
     - 1,053 to 1,278 flops
     - 1,065 to 1,289 flops

The hold delay cells vary by several hundred between runs with the same
sinks, so only the few tens on the spare flops' shift paths are theirs. The
0.74 mW is 0.5% of the block's power on the workload. We take it, since
a register added by a metal-only change is otherwise untestable (design
review E-6) and the chains would have to be restitched by the change.
Release 1.3's spare flops stayed off the chains with every input tied.

In release 1.4 the three flush registers are ordinary flops of the RTL and
are scanned like the others.

Run 32 (release 1.5) placed 42 groups and 49 flop groups of one flop, 637
spare cells and 175 tie cells (1.3% of the 49,634 logic cells), with 91
spare flops, 79 on ``mc_clk`` and 12 on ``fab_clk``. Run 30 (release 1.4)
placed 662 spare cells and 178 tie cells with 90 spare flops. ``make views``
writes the spare map (``spare_map.txt`` and its picture) with the counts by
type, each group's unit region and clock domain, and the distances:

.. list-table::
   :header-rows: 1

   * - from
     - to the nearest free
     - largest distance, run 30
     - largest distance, run 32
   * - every register
     - spare flop
     - 18.6 um
     - 19.1 um
   * - every register
     - spare gate
     - 18.8 um
     - 18.8 um
   * - the input logic of every SRAM pin
     - spare gate
     - 18.4 um
     - 19.0 um
   * - every ``mc_clk`` register, as placed and after release 1.3.1's change
     - ``mc_clk`` spare flop
     - 18.6 um, 18.6 um
     - 19.1 um, 19.1 um
   * - every ``fab_clk`` register, as placed and after release 1.3.1's change
     - ``fab_clk`` spare flop
     - 16.1 um, 16.1 um
     - 18.0 um, 18.0 um

The change of release 1.3.1 is taken as its three registers, each taking the
nearest free spare flop of its domain beside the registers that release 1.4
holds in their place (``ctrl_enable``'s neighbours, the transfer registers
and the capture registers).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - mode
   * - ``mc_clk``
     - 1.0 ns
     - 30 ps
     - 10 ps
     - ``func``
   * - ``fab_clk``
     - 2.5 ns
     - 75 ps
     - 10 ps
     - ``func``
   * - ``mc_clk``, ``fab_clk``
     - 10 ns
     - 30 ps, 75 ps
     - 10 ps
     - ``shift``

- The 1.1 GHz speed grade times ``mc_clk`` at 909 ps in ``func`` (see Speed
  grades).
- Both clocks enter on the south edge, and each has its own tree. There is no
  generated clock and no clock mux. Gated branches come only from the ICG
  cells.
- The trees are built for the slow corner with no SLVT cell and no x1 drive
  on a clock net.
- The ``mc_clk`` tree reaches about 19,100 flops and the 24 macros. The
  ``fab_clk`` tree reaches about 1,100 flops.
- Port budgets count from the mean clock arrival at the registers, so the
  insertion delay is not charged to them. Skew among the port registers
  still counts against them.
- The fakeram pins need about 50 ps of hold at every corner (estimate), so the
  pin channels leave room for hold buffers on up to about 700 of the 1,472
  SRAM input nets.

The tree is bounded as below, at both corners and in both modes, and
``make check-clock-skew`` measures it on the final layout with sign-off's
extracted parasitics. Insertion delay is the latest arrival at a register or
SRAM clock pin, and skew is the latest less the earliest. Clock gates are
left out of both.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay
     - skew
   * - ``mc_clk``
     - 450 ps
     - 100 ps
   * - ``fab_clk``
     - 250 ps
     - 40 ps

- The tree builder aims at 30 ps among the registers. The SRAM clock pins are
  taken off the tree before it is built. Each then gets its own buffer beside
  its pin, and the buffers of one bank (four tag macros or eight data macros)
  hang on one bank driver, so that the macros of a bank are clocked together.
- Each bank has a planned arrival, set against the mean register arrival:
  the tag banks at the mean and the data banks 20 ps after it, which moves
  slack from data to response onto tag to data (see Speed grades). The bank
  driver taps a tree net whose arrival brings the bank within reach of the
  plan, and sits beside that net's driver, so the tap adds one pin to a net
  that the builder sized for its own loads. The sizes of the bank driver and
  of the bank's leaf buffers, all RVT buffers, then trim the arrival to
  the plan, once on the placement estimate and again on the global routes.
  Tree nets arrive in steps of 30 to 70 ps, so the tap alone left a bank up
  to 34 ps off in release 1.1.
- Release 1.0 hung the SRAM buffers on nets above the leaves, up to 73 um
  from their drivers, which slowed the registers behind those drivers by up
  to 45 ps and clocked the SRAMs up to about 70 ps after the registers round
  them.
- SRAMs clocked together per bank keep the tag to tag install path and the
  tag to data path free of skew between macros. Clocking the data banks
  later costs hold delay cells at their inputs for the 50 ps hold of their
  views (about 190 more in run 19e).
- The insertion delay bounds keep the latency that the chip's tree must
  match near the figures of the first routed runs.

First floorplan
---------------

Bank 1 sits in the north and bank 0 in the south. Each bank has its data
macros in two rows of four, as face-to-face pairs that share a pin channel of
about 10 um. Every signal pin of a ``fakeram_256x64`` lies on one 42 um edge on
M4, with the address, enable and clock pins at one end. The pairs face each
other across the channel, and each macro is flipped so that this end faces the
middle band. The read data pins then sit at the far end, which adds up to
42 um of wire to the data-to-response path, the path with the most slack.
Slice ``j`` of both banks lines up in x, so its bank mux and response slice
sit between them in the middle. From release 1.5 the flow holds each response
slice (its response register and skid queue bits and the gates between them
and the slice's macros) in its column of the middle band, and every read bus
bit has a buffer beside its macro pin (Chatham-ITC flow notes, section
Response slices and read bus buffers).

- Each bank's four tag macros, its compare and its way encode sit on the
  bank's inner edge. No data address pin is then more than about 100 um of
  wire from the way encoder.
- The middle band carries the request front end, the lookup pipeline and the
  response register from west to east, with no macro in the way.
- The walk table, miss registers and fill register sit in the east third over the
  full height, next to the miss and fill pins.
- West-to-east buses cross the macro groups only where they must, on M5 to
  M7. M1 to M4 are blocked over the macros.
- Signals use M1 to M7. M8 and M9 carry only the power grid, which is fed over
  the block's own M9 pins.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - request (55), response (523)
     - 578
   * - east
     - miss (113), fill (567)
     - 680
   * - south
     - AHB-Lite (94), clocks, resets and test (38)
     - 132

The side edges are about 243 um long, about 5,000 M4 tracks each, so the east
edge uses one track in seven.

A pin channel serves the four macros of one column of a bank and carries about
4 x (64 + 64 + 10) = 552 read, write and control wires towards the middle
band. Its 10 um give about 280 M3 and 200 M5 tracks, so about half of those
wires must climb to M5 to M7 over the macros, where a pair's 33 um width gives
about 690 M5 and 520 M7 tracks. This is the congestion that the trial
placement must show. Its global route used 30.5% of the resources, with 52
gcell edges one track over their adjusted capacity (run record, trial
placement).

The trial placement tests this floorplan. A change is made with a run record
that shows why.

Power grid
~~~~~~~~~~

The grid is fed over the block's M9 straps, which are its supply pins. Every
strap below carries one VDD and one VSS wire at the pitch given.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - 0.018 um
     - row
     - cell rails
   * - M5
     - 0.12 um
     - 3.6 um
     - takes the rails up, and the macros' M4 bars through one cut each
   * - M6
     - 0.288 um
     - 5.4 um
     -
   * - M7
     - 0.544 um
     - 10.8 um
     - lies under M9
   * - M8, M9
     - 1.6 um
     - 10.8 um
     - power only, M9 as pins

The tag macros set the grid. Sign-off adds the specification's figure to each
macro's own Liberty power, which gave 4.3 mW for a tag macro and 7.0 mW for a
data macro in the workload of run 08 (estimates, from typical-only SRAM
views). A tag macro takes its supply through eight M4 bars of 14.4 um. With
M5 at 5.4 um and M7 to M9 at 21.6 um, only two VDD straps crossed such a bar
and no M7 strap lay over the two inner tag macros, so most of the 33 mV drop
of run 08 sat in the bars, their single cuts and the M5 runs next to the
macro, and in the M7 runs to the next M8 strap.

- M5 at 3.6 um puts four VDD straps across each tag macro. The offset keeps
  every strap clear of the macro edges, where a strap that covers only the end
  of a bar gets no cut.
- M7 at 10.8 um halves the M6 runs. M7 lies under M9 at the same pitch, so
  the two cuts stack at every M8 crossing and no current runs along M8.
- The straps cover 6.7% of the M5 area and 10% of the M7 area, against
  usage of 26% and 28% at global route (run 09).

Sign-off's static analysis of run 09 gave 1.69% on VDD and 1.75% on VSS,
against the limit of 3% (estimates, as the macro power rests on typical-only
views).

Budgets
-------

The SRAM views are typical only, so the constraints of both modes time the
macros at the kit's own SS to TT ratio of about 1.4, and the flow's repair
reads the same constraints:

.. list-table::
   :header-rows: 1

   * - SRAM timing
     - derate
     - typical
     - as timed
   * - clock to output, late
     - 1.47 (1.4 and the 5% OCV of the other cells)
     - 218 ps
     - 320 ps
   * - clock to output, early
     - 0.90
     - 218 ps
     - 196 ps
   * - setup check
     - 1.40
     - 50 ps
     - 70 ps
   * - hold check, every corner
     - 1.40
     - 50 ps
     - 70 ps

The derates leave the output transition of the views typical, which the
first gate after a macro sees. ``make sram-margin`` scales the whole view
instead, transition included, and gives the difference for each SRAM path
class. The hold check at 1.4 is pessimistic at the fast corner, where the
macros would be faster than typical, and covers a fast view whose hold is no
longer than 1.4 times the typical one. Release 1.0 added only 10% to the
clock to output. Every figure below that includes an SRAM path is an estimate
resting on typical-only SRAM views.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - result
   * - data macros
     - 16 x (16.72 x 42.0)
     - 11,236 um2
   * - tag macros
     - 8 x (14.63 x 6.0)
     - 702 um2
   * - macros
     - sum
     - 11,938 um2
   * - synthesized cells
     - estimate at ``WALKS = 16``
     - about 8,800 um2
   * - core at 56% utilization
     - (11,938 + 8,800) / 0.56
     - about 37,000 um2
   * - width ``W`` at height 1.6 ``W``
     - sqrt(37,000 / 1.6)
     - about 152 um
   * - height
     - 1.6 x 152
     - about 243 um

The outline is fixed at RTL freeze from the synthesized area. The block repeats
twelve times, so utilization stays at the high end of what routes. The first
synthesis gave 7,840 um2 of cells at ``WALKS = 16`` and 8,916 um2 at
``WALKS = 20`` (run record, first synthesis).

Compact derivative outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block repeats twelve times, so release 1.6 adds a derivative on a
smaller outline: the same RTL, testbench, level name, macro block (89.56 x
184.32 um with halos and channels), pin sides and targets, with the targets
of ``flow/outline_compact.mk``. The floorplan hook derives the die from the
synthesized area, as for the base; no die is written.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - result
   * - cells and macros as synthesized
     - 9,013.0 + 11,938.1 (release 1.8's netlist)
     - 20,951.1 um2
   * - core target at 60% utilization
     - 20,951.1 / 0.60
     - 34,918.5 um2
   * - die width ``w``
     - (w - 2 x 2.16)(1.6 w - 2 x 2.16) = 34,918.5
     - 151.242 um
   * - core width
     - round((151.242 - 4.32) / 0.054) = 2,721 sites of 0.054 um
     - 146.934 um
   * - core height
     - round((1.6 x 151.254 - 4.32) / 0.270) = 880 rows of 0.270 um
     - 237.600 um
   * - die
     - core plus 2.16 um on every side
     - 151.254 x 241.920 um, 36,591.4 um2, 1.5994 times as tall as wide
   * - utilization of the core
     - 20,951.1 / (146.934 x 237.600)
     - 60.01%
   * - middle band
     - between the banks' tag macros
     - 53.28 um (base 61.38 um)
   * - row fill at global route
     - cells over the core less the macro block, tap cells aside (run 49)
     - 66.4% (base 57.9%)
   * - die over twelve blocks
     - 12 x 36,591.4
     - 439,096 um2, 29,607 um2 (6.3%) less than the base's 468,703 um2

The plan was 62% (148.662 x 237.870 um, 35,362.2 um2, band 49.23 um). It
passed global route on both seeds but did not close detailed routing with
global placement seed 2, and 64% (146.340 x 234.090 um) overflowed at
global route (run record "Runs 34 to 37"). The placement density is 0.63,
the stage margins 45, 55 and 55 ps, the spare tie nets keep to M2 and M3,
and slew is repaired once more on the routed layout (Chatham-ITC flow notes,
section Outlines). The die-area goal of the
derivative's sign-off is 36,592 um2, the derived area rounded up to the
next um2 (``signoff/compact_goal.toml``).

Tag to data address (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1,000 - 30 (uncertainty) - 320 (tag clock to output at 1.47) - 70 (data
setup at 1.4) leaves about 580 ps, less 5% OCV on the logic, for the four-way
compare, the way encode and the drive to eight macros up to about 100 um
away. We expect about 320 ps at SS in RVT. The trial placement gave +201.6 ps
with 10% on the SRAM views and about +135 ps with the 1.4 ratio (run record,
trial placement). Release 1.1, whose constraints carry the 1.4 ratio, signs
it off at +56.4 ps (run 17). At 909 ps the same budget leaves about 490 ps,
and release 1.2 signs it off at +43.6 ps, +134.6 ps at 1.0 GHz (run 21).

Data to response register (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1,000 - 30 - 320 leaves about 650 ps, less OCV, for the bank mux, about
100 um of wire and the response register's setup. The plan expected about
500 ps of slack. The trial placement gave +139.8 ps with 10% on the SRAM
views (run record, trial placement). Release 1.1 signs the data to response
paths off at +134.7 ps to any end and +196.4 ps to the response register
(run 17). Release 1.2 clocks the data banks after the registers and signs
them off at +118.7 ps and +147.9 ps at 1.1 GHz (run 21).

Ports
~~~~~

Budgets count from the mean clock arrival at the port registers. Outputs use
106 ps of SS clock to output (SDFHx1 at 3 fF) and about 20 ps of OCV.

.. list-table::
   :header-rows: 1

   * - port group
     - outside
     - derivation
     - left inside
     - placement
   * - request and ``rsp_ready`` in
     - 400 ps
     - 1,000 - 400 - 30
     - 570 ps before setup and OCV
     - input flops in the west part of the middle band
   * - response and ``req_ready`` out
     - 450 ps
     - 1,000 - 450 - 30 - 106 - 20
     - about 390 ps of wire
     - response register in the middle band
   * - miss and ``fill_ready`` out
     - 550 ps
     - 1,000 - 550 - 30 - 106 - 20
     - about 290 ps of wire
     - flops within about 60 um of the east edge
   * - fill and ``miss_ready`` in
     - 550 ps
     - 1,000 - 550 - 30
     - about 420 ps before setup and OCV
     - flops within about 60 um of the east edge
   * - AHB-Lite in
     - 1,250 ps
     - 2,500 - 1,250 - 75
     - about 1,175 ps
     - near the south edge
   * - AHB-Lite out
     - 1,250 ps
     - 2,500 - 1,250 - 75 - 106 - 20
     - about 1,050 ps
     - near the south edge

Other paths
~~~~~~~~~~~

- The hazard compare takes the write's line from the clear register beside
  the walk table, and the walk-table read into the response register has a
  full cycle with its select registered.
- Placed slack at SS, with scan flops, clock gates, 5% OCV and the uncertainty
  in, must be within 50 ps of the period before the netlist goes further.
  Long paths are fixed in the RTL.

Walk table size
~~~~~~~~~~~~~~~

The count that sets ``WALKS`` is the synthesized netlist's logic cells,
buffers, ties and macros aside. The placed count is reported beside it, split
into logic, clock tree, repair and hold buffers, taps and fill. The first
synthesis counted the cells at several depths (run record, first synthesis).

.. list-table::
   :header-rows: 1

   * - ``WALKS``
     - logic cells
   * - 12
     - 38,242
   * - 16
     - 44,360
   * - 19
     - 47,754
   * - 20
     - 49,172
   * - 24
     - 53,602

A walk entry costs about 1,200 logic cells, about 670 of them flops (node
buffer 512, parent counter 56, miss address 46, line 29, ID, stop level,
poison, status and state). ``WALKS`` is set, within 12 to 24, to the value
that comes nearest to 49,000. That is 20, which is 172 over, against 1,246
under at 19. Hit throughput does not depend on it. ``miss_walk`` has five
bits, so 32 entries would still fit.

Hit latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The response of a hit at level 0 is taken at edge 4 after its request, against
the specification's limit of six. The two spare cycles leave one stage each
for timing fixes on the request side and on the response side.

One request is admitted per cycle while the credits last:

- A walk entry is taken at edge 0 and returned at edge 3, where the
  registered ``req_ready`` counts it for edge 4. Four free entries
  therefore carry one admission per cycle, and the rate holds while fewer
  than ``WALKS - 3`` walks are open.
- A response slot is taken at edge 0 and returned at edge 3 when the node
  enters the response register, in time for edge 4. Four slots carry one
  admission per cycle with none spare.
- An install holds both banks for two cycles (tag read and tag write), so
  each install costs two admissions. A re-probe costs one, and a trust clear
  at least ``2 x ceil(D/2) + 1``. A walk answer uses no bank. It takes one
  cycle of the response register, which the arbiter shares in turns with
  hits.

The testbench's workload run (``test=workload``) measures both goals of the
specification at ``WALKS = 20``:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - specification's limit
   * - back-to-back level-0 hits
     - 1,000 hits per 1,000 cycles, latency 4 cycles
     - at least 1,000 hits per 1,000 cycles, at most 6 cycles
   * - 15% misses, MAC engine latency 60 cycles
     - 779 requests and 670 hits per 1,000 cycles, 86% hit rate, at most 15
       walks open
     - none

Power
~~~~~

We plan 4 mW for a data macro and 1.5 mW for a tag macro, 16 x 4 mW + 8 x
1.5 mW = 76 mW, plus the logic. Sign-off adds these figures to each macro's
own Liberty power (see Power grid), which gave 145.6 mW in the macros on the
workload of run 13 (estimate). The 1.1 GHz grade takes 4.4 mW and 1.65 mW,
and gave 176.5 mW on the workload at 909 ps, 159.9 mW of it in the macros,
and 1.92% of static drop on the worse rail (run 21, estimates). The static drop must stay within 3% on each
rail, the specification's limit for this level.

Wire parasitics
~~~~~~~~~~~~~~~

Placement, the tree and global routing estimate wires with a resistance and
capacitance for each of M1 to M7 and their cuts that were fitted on this
block (``make layer-rc``). The fit takes each net's global route, layer by
layer, and sign-off's slow extraction of the same routed layout, and solves
for the values by least squares on each net's error in fF and ohm. The long
nets therefore weigh most, and they are the ones whose small drivers repair
must see. A first fit on each net's relative error came out 12% low on nets
over 80 um, and repair then left such nets on x1 drivers, 22 to 65 ps short
once routed (run 09). The specification's bar is met when the global-route
slack of the 1,000 worst ``mc_clk`` endpoints is within 30 ps of the extracted
slack at the 90th percentile (``make check-layer-rc``). Short nets are
estimated up to 15% high, so global route reads slightly worse than the
extraction.

Stage margins
~~~~~~~~~~~~~

The routed worst setup slack must be no worse than any earlier stage's less
that stage's margin (``make check-stage-margins``). The margins come from the
drift of two runs of release 1.5's flow that differ only in the global
placement seed:

.. list-table::
   :header-rows: 1

   * - stage
     - loss to routed, run 31d (ps)
     - loss to routed, run 31e (ps)
     - margin (ps)
   * - placement
     - none (gain of 13.4)
     - none (gain of 39.0)
     - 10
   * - clock tree
     - 15.3
     - 18.1
     - 20
   * - global route
     - 9.9
     - none (gain of 2.1)
     - 15

The two seeds' routed slacks differ by 1.4 ps. Each margin is the largest
loss plus 1.4 ps, rounded up to 5 ps, and at least 10 ps. Repair after the
tree and at global route aims at its own setup slack (``CTS_SETUP_AIM``,
20 ps, and ``GRT_SETUP_AIM``, 10 ps), which the margins do not change.
Placement times the clocks as ideal, with each SRAM clock pin at its
bank's planned offset, and repairs only slew and load, so it gains most.
Before release 1.5 the response slices were not held in the middle band,
and placement read -107.8 ps against +23.7 ps routed (run 30); the former
margins of 25, 20 and 10 ps came from runs 11, 14 and 19 of an older flow
(run record, Runs 31a to 31e).

The compact outline of release 1.6 has margins of its own, by the same rule
from its two seed runs (run 37): 45, 55 and 55 ps, in
``flow/outline_compact.mk``. Its seeds' routed slacks differ by 20.8 ps,
and seed 2 lost 33.4 ps from the tree stage and 31.4 ps from global route
(Chatham-ITC flow notes, section Stage margins).

Speed grades
------------

The same layout is sold in two speed grades. The 1.0 GHz grade is the
product that the specification's limits describe. The 1.1 GHz grade runs
``mc_clk`` at 909 ps, so that the same silicon can be binned faster. The
layout is closed against the 1.1 GHz constraints and signed off at both
grades, each with its own configuration (``signoff/chatham_itc.toml`` and
``signoff/chatham_itc_1100.toml``) and the same routed database.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.1 GHz
   * - ``mc_clk`` in ``func``
     - 1,000 ps
     - 909 ps
   * - request inputs and ``rsp_ready``
     - 400 ps (40%)
     - 364 ps
   * - ``req_ready`` and response outputs
     - 450 ps (45%)
     - 409 ps
   * - miss and fill, both directions
     - 550 ps (55%)
     - 500 ps
   * - ``mc_rst_n`` to its synchronizers
     - 1,000 ps
     - 909 ps
   * - macro power for the IR drop check
     - 4.0 mW (256x64), 1.5 mW (64x28)
     - 4.4 mW, 1.65 mW

The ``mc_clk`` port budgets keep their share of the period, because the
protection pipeline and the MAC engine run on the same clock. The minimum
delays stay 0. Power scales with the clock. Everything else is the same at
both grades: the uncertainties and the 5% OCV, the SRAM derates, ``fab_clk``,
scan shift, the outline and pins, the layers, at most 25% SLVT cells, the
technology set-up's rules, 16 scan chains, the cell ceiling, the IR drop
limit of 3% per rail, the crossing bounds of 1,000 ps, hit throughput and
hit latency in cycles. A hit at its first probed level answers in four
cycles at either grade.

``constraints/func_1100.sdc`` sets the period and the three budgets and then
reads the functional constraints, which take them as variables. Synthesis
and every repair step read the 1.1 GHz file. Sign-off reads each grade's
file, and ``make signoff`` runs both configurations on the one layout. The
hand-off views carry the constraints and timing models of both grades.

Release 1.1's layout missed 909 ps at 101 endpoints, worst -37.8 ps, in
every class to which it had left less than the 91 ps between the periods.
Synthesis and repair against the 1.1 GHz constraints closed it without an
RTL change, with the planned SRAM bank arrivals of section Clocking. The
release run signs the layout off at both grades (run 21):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup slack at SS
     - +76.6 ps
     - +35.6 ps, the fill input
   * - hold slack at FF
     - +10.5 ps
     - +10.5 ps
   * - tag to data, data to response (estimates)
     - +134.6 ps, +209.7 ps
     - +43.6 ps, +118.7 ps
   * - worst port path, request and response interface
     - +110.9 ps (``rsp_ready``)
     - +55.9 ps (``rsp_ready``)
   * - power on the workload (estimate)
     - 160.8 mW
     - 176.5 mW
   * - static drop, worse rail (estimate)
     - 1.75%
     - 1.92%

Repair spent SLVT cells on the paths that it closed at 909 ps: 8.4% of the
placed cells against 2.1% in release 1.1, within the specification's 25%.

RTL freeze
----------

We froze the RTL at commit 6d6ede7, after the first whole sign-off runs had
called for their last RTL change (``fill_ready`` held low through a trust
clear). Later RTL changes need a reason from a report, a review or a failing
test. The 1.1 GHz grade closed without one, so the RTL is unchanged in
release 1.2, and release 1.3 adds only spare cells to the layout.

Release 1.3.1 changes the RTL once, for ``CTRL.FLUSH_ON_FAIL`` (Chatham-ITC
interface, section Flush on integrity failure). The platform's security
policy asked for it: after an integrity failure it may refuse to trust any
node cached before it. The change is made as a metal-only ECO on release
1.3's base layers, so ``rtl/`` stays as frozen and rebuilds the base, and the
change stands as a patch in ``eco/`` that ``make eco-sources`` applies to a
copy. The patch adds three registers (``ctrl_flush``, ``transfer_flush`` and
``incoming_flush``), a term of the sweep request and bit 2 of the ``CTRL``
read-back, and was shaped so that it maps onto spare gates without new
logic elsewhere.

Release 1.4 changes the RTL for the reason of Chatham-ITC design review, row
E-1. In release 1.3.1 a walk open at a flushing failure keeps a parent
counter that may come from a node cached before the failure, and installs
the nodes verified against it as trusted after the sweep, which the security
policy behind the field does not allow. Closing that needs a poison term in
every bit of every walk entry, which no metal-only change can add. The three
registers of release 1.3.1 therefore move into ``rtl/`` as ordinary scan
flops, which also settles row E-6, and the flush poisons the walks (see Flush
poison). The change adds three flops and the OR term before each poison bit,
and leaves the hazard compare, the fill match and the tag-to-data path as
they were. With ``CTRL.FLUSH_ON_FAIL`` clear the block behaves as release
1.2.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - WALKS
     - 20
   * - synthesized logic cells (buffers, ties and macros aside)
     - 49,734
   * - synthesized cell area
     - 8,961.2 um2
   * - macro area
     - 16 x (16.72 x 42.0) + 8 x (14.63 x 6.0) = 11,938.1 um2
   * - coverage of all runs
     - 100% of lines, 98.9% of branches

The outline follows from 56% starting utilization of cells and macros over
the core, with a height of 1.6 times the width and a 2.16 um margin on every
side:

- core area = (8,961.2 + 11,938.1) / 0.56 = 37,320 um2
- die width w from (w - 4.32) (1.6 w - 4.32) = 37,320, so w = 156.24 um
- on the site and row grid the core is 2,813 sites by 910 rows, 151.902 x
  245.700 um, and the die is 156.222 x 250.020 um (die_area_um2 39,058.6,
  height 1.6004 times the width), at 56.0% starting utilization

These figures are frozen in the base outline's file, ``flow/outline_base.mk``,
as ``DIE_AREA`` and ``CORE_AREA``, beside the targets that give them.

Release 1.7 changes the RTL for a failing test. Each pick among walks took
the lowest walk that was ready, so under sustained reads a walk in a high
entry could wait at the miss pick for as long as new reads kept arriving,
against the interface's rule that every accepted request gets exactly one
response. Each pick now keeps a mask of the walks above the one that it
took last (section Walk). The change adds four registers of ``WALKS``
bits, and the synthesized netlist has 49,784 logic cells and 9,002.1 um2 of
cells. The base keeps its frozen die, at 56.1% starting utilization.

Release 1.8 changes the RTL for a failing test. ``core_idle``, which
STATUS.MC_IDLE loads in every ``mc_clk`` cycle, was reset to 0, so MC_IDLE
read 0 for one cycle after every release of ``mc_rst_n`` and a geometry
write that met that cycle ended with ERROR (Chatham-ITC interface, section
Registers). It is now reset to 1, the value that its logic computes with
nothing open. The synthesized netlist has 9,013.0 um2 of cells, so the
compact derivative's die grows by one site column (section Compact
derivative outline), and the base keeps its frozen die.

