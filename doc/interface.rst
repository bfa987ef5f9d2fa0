Rockrose-WFE tile: interface
============================

This document specifies what is seen at the ports and registers of the
tile (``wfe_top``) and of its lane (``wfe_lane``), fully enough to verify
the design from. Record, flit, request and entry formats are given in
*Rockrose-WFE tile: implementation plan*, section *Formats*, and the walk
in its section *The walk*. All ports are sampled and driven on the rising
edge of their clock. A valid/ready transfer happens in a cycle in which
both are high.

Tile ports
----------

=================== ===== ====== ===========================================================
port                dir   width  function
=================== ===== ====== ===========================================================
``clk``             in    1      core clock, 800 MHz
``rst_n``           in    1      core reset, active low, asynchronous at the pin
``rsp_valid``       in    1      response flit valid
``rsp_ready``       out   1      tile accepts a flit
``rsp_data``        in    256    response flit
``req_valid``       out   1      request valid; held with its data until accepted
``req_ready``       in    1      network stop accepts the request
``req_data``        out   64     request
``il<n>_valid``     out   1      lane n sends an interaction-list entry this cycle
``il<n>_data``      out   128    the entry
``il<n>_credit``    in    1      force pipeline n returns one credit this cycle
``pclk``            in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         in    1      APB reset, active low, asynchronous at the pin
``psel``            in    1      APB3
``penable``         in    1      APB3
``pwrite``          in    1      APB3
``paddr``           in    12     APB3 byte address; bits 1:0 are ignored
``pwdata``          in    32     APB3
``prdata``          out   32     APB3
``pready``          out   1      APB3
``pslverr``         out   1      APB3
``scan_en``         in    1      scan shift enable; 0 in functional mode
``scan_in``         in    12     scan chain inputs
``scan_out``        out   12     scan chain outputs
=================== ===== ====== ===========================================================

``n`` is 0 to 3, and port group ``il<n>`` belongs to lane ``u_lane<n>``.

Response port
~~~~~~~~~~~~~

``rsp_ready`` is low while the core is in reset. It comes from a
register and the pins feed only registers, so it is never high in two
cycles running. It stays low while the fill queue or the descriptor
buffer cannot take one more flit. It never depends on a walk
ending. The network stop holds ``rsp_valid`` and
``rsp_data`` until the transfer. A flit may follow the previous one in the
next cycle or after any number of idle cycles.

After a core reset the tile accepts and drops every flit until the
resynchronization echo, which it also consumes. After the echo it
expects a header. A header of kind 3, a node response whose entry is not
waiting, and a descriptor for a slot that did not ask for one are dropped
with their body flits (up to the next header) and set the matching
``ERROR`` bit. An entry is waiting from the cycle in which its fetch is
formed at the request port until its header arrives, so a second header
for one entry is an error. While ``req_ready`` is low, a formed fetch can
wait behind at most one other request before it is presented (see
*Request port*). A
further echo, or a body flit where a header is expected, is dropped
without an error bit.

Request port
~~~~~~~~~~~~

``req_valid`` is low while the core is in reset. A request, once valid,
holds its data, bit for bit, until the cycle in which ``req_ready`` is
high. Requests leave in the order in which they were formed, and none is
lost or repeated. The order of forming is:

1. after each core reset, one resynchronization marker, first;
2. node fetches, in the order their entries were taken;
3. group requests, for each lane and slot that is free, not yet asked for,
   with ``CTRL.run`` set, the echo received and no sweep running (a
   pending invalidation does not hold them back). Slots are taken round
   robin.

A slot that has been asked for is not asked for again until a descriptor
has filled it and the group has ended.

The port holds two requests: the one presented on ``req_valid`` and
``req_data``, and one in a skid register behind it. A request is formed
only in a cycle in which the skid register is empty, so ``req_ready``
reaches no state outside the port in the cycle in which it is sampled.

=============================== =============================================
state at a rising edge          next state
=============================== =============================================
nothing presented               a newly formed request is presented
presented, ``req_ready`` high   the skid request is presented, else a newly
                                formed request, else nothing
presented, ``req_ready`` low,   a newly formed request enters the skid
skid register empty             register; the presented request stays
presented, ``req_ready`` low,   no request is formed; both stay
skid register full
=============================== =============================================

With ``req_ready`` held high the port presents one request a cycle, each
in the cycle after it is formed. After ``req_ready`` falls, at most one
more request is formed. Forming resumes in the cycle after the skid
register empties, which is the first cycle after the presented request
has been taken. A core reset empties both.

Interaction-list ports
~~~~~~~~~~~~~~~~~~~~~~

Each lane counts the entries it has sent and not had credited. It sends
an entry (``il<n>_valid`` high for one cycle) only while that count is
below ``IL_DEPTH``. Each cycle with ``il<n>_credit`` high lowers the count
by one. A credit that arrives when the count is zero, with no entry sent
in that cycle or the next, is dropped, counted in ``ERROR.credit`` and the
lane's error pulse. ``il<n>_valid`` is low while
the core is in reset, and the count restarts at zero after it.

``il<n>_data`` is zero from the core reset until the lane's first entry.
After that it holds the last entry sent until the next one.

The entries of one group leave the lane that walks it in the depth-first
order of *The walk*, ending with one end-of-group or error-end entry.
Entries of the two groups on one lane interleave in any order.

APB port
~~~~~~~~

APB3 with wait states. An access takes several ``pclk`` cycles, because it
crosses to the core domain and back by a four-phase handshake. Every
register lives in the core domain. ``pclk`` may stop between accesses.

* While the core domain is in reset, as seen in the APB domain, an access
  ends with ``pready`` and ``pslverr`` high and ``prdata`` zero, and a
  write has no effect. The APB domain sees every core reset, however
  short, because the core domain holds its reset visible until the APB
  domain has acknowledged it. An access that is in progress, from its
  setup phase on, when the core reset is seen ends in the same way and is
  never carried out later. An access that the core carried out before the
  reset was seen in the APB domain may complete without ``pslverr``, and
  the reset then undoes a write.
* Accesses can end with ``pslverr`` until 15 ``pclk`` cycles after
  ``rst_n`` rises, or after ``presetn`` rises where that is later, counting
  only cycles in which ``pclk`` runs. A core reset while ``pclk`` is
  stopped is seen once ``pclk`` runs again.
* ``pready`` is low from the third ``pclk`` edge after ``presetn`` falls
  until the third edge after it rises. An access that is in its access
  phase when the reset ends is carried out normally.
* Reads of unmapped addresses return zero and writes to them or to
  read-only registers are ignored, without error.

Tile registers
--------------

All registers are 32 bits. Bits that the table does not list read as
zero. Reset values apply after every core reset.

======= ================ ====== ========== =============================================
offset  name             access reset      fields
======= ================ ====== ========== =============================================
0x000   ``ID``           RO     0x57464531 identification
0x004   ``CTRL``         RW     0          bit 0 ``run``: issue group requests;
                                           bit 1 ``invalidate``: write 1 to start,
                                           reads 1 until the invalidation is done;
                                           a write of 1 while one is pending or
                                           running joins it, except in the cycle
                                           in which it ends, when another follows
0x008   ``STATUS``       RO     --         bit 0 tag sweep running; bit 1 echo received;
                                           bit 2 invalidation pending or running;
                                           bit 3 miss table full;
                                           bits 11:4 slot free (bit 4+2n+s for lane n,
                                           slot s); bits 19:12 miss-table entries busy
0x00C   ``IL_DEPTH``     RW     8          bits 3:0 credit depth for every lane
0x010   ``ERROR``        W1C    0          bits 3:0 credit error, lane n;
                                           bits 7:4 stack overflow, lane n;
                                           bit 8 response for an entry not waiting;
                                           bit 9 descriptor for a slot not asked for;
                                           bit 10 header of kind 3
0x014   ``DROPPED``      RO     0          flits dropped while waiting for the echo
0x020   ``VISITS<n>``    RO     0          visits completed by lane n (at 0x020+16n)
0x024   ``MISSES<n>``    RO     0          node-buffer misses of lane n (0x024+16n)
0x028   ``ENTRIES<n>``   RO     0          entries sent by lane n (0x028+16n)
0x02C   ``GROUPS<n>``    RO     0          groups ended by lane n (0x02C+16n)
0x060   ``CACHE_HITS``   RO     0          lookups that hit the cache
0x064   ``CACHE_MISSES`` RO     0          lookups that missed the cache
0x068   ``FETCHES``      RO     0          node fetches issued
0x06C   ``RESPONSES``    RO     0          node responses received
0x070   ``DESCRIPTORS``  RO     0          group descriptors received
0x074   ``GROUP_REQS``   RO     0          group requests issued
======= ================ ====== ========== =============================================

Counters are 32 bits and wrap. ``VISITS`` counts visits that reach stage
M, replays included. ``CACHE_MISSES`` counts every lookup that misses,
repeats of held misses included. ``RESPONSES`` and ``DESCRIPTORS`` count
every header of kind 0 and 1 after the echo, also those that set an
``ERROR`` bit. ``FETCHES`` and ``GROUP_REQS`` count at the transfer. The
lane counters pass a register beside their lane, so they lag the lane's
ports by a cycle. ``IL_DEPTH`` of 0 stops the lane's output. Changing
it while entries are outstanding takes effect at once against the
current count.

Lane ports
----------

The lane's ports other than the interaction list and scan face the top's
crossbar and registers. The lane registers every port on both sides of its
edge. ``rst_n`` is synchronous and comes from a top register.

==================== ===== ====== ===========================================================
port                 dir   width  function
==================== ===== ====== ===========================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronous reset, active low
``fill_valid``       in    1      a fill word is present
``fill_kind``        in    2      0 record, 1 descriptor header, 2 member word, 3 invalidate
``fill_slots``       in    2      record: slots to wake; descriptor: the slot filled
``fill_index``       in    8      record: node buffer index; member word: word number 0 to 5
``fill_data``        in    128    the word
``evt_valid``        out   1      an event this cycle (no ready: the top always accepts)
``evt_kind``         out   1      0 miss, 1 done
``evt_slot``         out   1      the slot
``evt_node``         out   24     miss: the missed node ID
``evt_count``        out   3      miss: siblings after the missed node
``slot_free``        out   2      slot s holds no group
``cfg_il_depth``     in    4      credit depth
``cnt_visit``        out   1      one pulse a visit reaching stage M
``cnt_miss``         out   1      one pulse a miss event
``cnt_entry``        out   1      one pulse an entry sent
``cnt_group``        out   1      one pulse a group ended
``cnt_credit_error`` out   1      one pulse a dropped credit
``cnt_overflow``     out   1      one pulse a stack overflow
``il_valid``         out   1      as the tile's ``il<n>_valid``
``il_data``          out   128    as the tile's ``il<n>_data``
``il_credit``        in    1      as the tile's ``il<n>_credit``
``scan_en``          in    1      scan shift enable
``scan_in``          in    2      scan chain inputs
``scan_out``         out   2      scan chain outputs
==================== ===== ====== ===========================================================

Fill words
~~~~~~~~~~

The lane never stalls a fill. One word arrives at most every cycle.

* Record (kind 0): ``fill_data`` is a node record and ``fill_index`` its
  ID's low 8 bits. It is written to the node buffer at ``fill_index`` and
  sets that valid bit. Each slot named in ``fill_slots`` must be parked on
  exactly this node; the record is visited for it through the replay
  bypass (*Visit loop*), and the slot walks on from there.
* Descriptor header (kind 1): ``fill_slots`` names one free slot.
  ``fill_data`` holds group ID (15:0), root (39:16) and valid mask
  (55:40).
* Member word (kind 2): the same slot; ``fill_index`` is word ``w`` (0 to
  5) and ``fill_data`` is bits ``128w+127:128w`` of the member vector. The
  six words follow the header in order, possibly with gaps. The slot
  starts its walk after word 5.
* Invalidate (kind 3): every valid bit of the node buffer is cleared.
  ``fill_slots`` and ``fill_data`` are zero.

Events
~~~~~~

The lane sends at most one event a cycle. A miss event parks its slot
until a record naming the slot in ``fill_slots`` arrives. A done event
follows the slot's end-of-group or error-end entry into the queue, and
``slot_free`` rises for that slot.

Every event output is zero in reset and in each cycle without an event.
A done event carries zero in ``evt_node`` and ``evt_count``.

Collisions and order
--------------------

=============================================== ===========================================================
case                                            outcome
=============================================== ===========================================================
Two lanes (or two slots) miss the same node     The first lookup takes an entry and fetches. A later miss
                                                merges into that entry until the entry's first record
                                                leaves the unpacker, and is then held until the entry is
                                                freed and looked up again (a cache hit, or a new fetch if
                                                the record was evicted). Every slot gets the record once.
                                                Which slot is looked up first is free (round robin).
A replay reaches the lane while the other slot  The replay takes stage H. The walking slot's node, if it
walks                                           has not reached stage C0, is abandoned and read again
                                                after; the group's entries and their order are unchanged.
Two replays reach one lane close together       Both are visited, the second B cycles after the first.
                                                Neither is abandoned.
One record wakes both slots of a lane           It is visited for slot 0, then for slot 1.
Later siblings of a response reach a lane       Written to the node buffer at their own index; no slot is
                                                woken. A slot parked on another node stays parked.
A fill and a lookup in one cache set            Serialised on the tag port, fill first. A lookup that
                                                reads the tag word before the fill's write misses and
                                                follows the miss rules; after it, it hits.
A miss arrives while its entry drains           Held in its event register until the entry is freed,
                                                then looked up again.
Every entry busy when a miss arrives            Held in its event register until an entry is freed.
A fill word and a walker read at the node       The write takes the port; the read waits a cycle.
buffer in one cycle
A record written to the index that a walker     The walker uses what it read. A stale or absent record is
has just read                                   a miss and is fetched again.
A credit and an entry in one cycle              Both take effect, also with nothing outstanding before; the
                                                count moves by zero.
Response flits before the echo after a core     Accepted and dropped, and counted in ``DROPPED``.
reset
An APB access during the core reset             Ends with ``pslverr``; a write has no effect.
An APB access during the APB reset              Held with ``pready`` low until the reset ends, then
                                                carried out.
An access in the first cycle after either       After the core reset, it ends with ``pslverr`` until the APB
reset ends                                      domain has seen the core out of reset (*APB port*). After the
                                                APB reset, it is held until the synchronized reset ends in
                                                the APB domain, and then carried out normally unless a core
                                                reset is still being acknowledged.
=============================================== ===========================================================

Timing of resets
----------------

The core domain's registers are in reset from the second ``clk`` edge
after ``rst_n`` falls to the second edge after it rises, and each lane one
cycle later than the top. From the fourth edge after ``rst_n`` falls until
``rst_n`` rises, ``rsp_ready``, ``req_valid`` and every ``il<n>_valid``
are low. The APB domain is in reset from the second ``pclk`` edge after
``presetn`` falls to the second edge after it rises.
