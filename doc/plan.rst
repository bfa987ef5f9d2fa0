Rockrose-WFE tile: implementation plan
======================================

The Rockrose-WFE tile walks the Barnes-Hut tree of an N-body tree code for
groups of 16 nearby particles and sends the resulting interaction lists to
its force pipelines. It fetches tree nodes from a remote memory through a
network stop, caches them, and runs four walk lanes in parallel. One tile
feeds one force-pipeline cluster, and a chip carries 16 tiles.

The tile is built in ASAP7 at 800 MHz, as four hardened lanes
(``wfe_lane``) under a shared top (``wfe_top``). The specification
estimates about 119,000 placed cells and 17 SRAM macros, and the measured
figures are given under Levels. The ports, registers and the outcome of every
collision are specified in the integration document *Rockrose-WFE tile:
interface*. This document gives the formats, the pipelines, the clocks,
resets and floorplan, and the derived sizes and margins.

Levels
------

============ ============ ===================== ============ ============ ===========================
level        module       instances             cells        cells        macros
                                                (estimate)   (measured)
============ ============ ===================== ============ ============ ===========================
lane         ``wfe_lane`` ``u_lane0`` (north)   26,000       15,340       2 ``fakeram_256x64``,
                          to ``u_lane3``                                  2 ``fakeram_32x46``
top          ``wfe_top``  one                   15,000 own   12,476 own   5 ``fakeram_256x128``
tile                                            119,000      73,836       21 (estimate 17)
============ ============ ===================== ============ ============ ===========================

The measured counts are the synthesized netlists' cells at the frozen RTL,
as the sign-off counts them (runs: *make signoff of release 1.2 at commit
acdb07c*, the same as release 1.1's). They lie below the estimates because each
opening-test unit builds its three squares from symmetric partial products,
and because the stacks, valid bits and queues came out smaller than planned
(runs: *Sizing: opening-test units per lane*). No logic was added to reach
an estimate. The lane holds its node buffer in two banks rather than one
macro, so the tile has four macros more than the estimate (see Floorplan).

The lane is instantiated four times with no parameter override, so the
unique logic is one lane and the top. The sizing parameter is
``OTU_COUNT`` in ``lane_pkg``. It is 8 or 4, the two values that divide the
16 members into whole beats. A node takes ``16 / OTU_COUNT`` beats in the
opening-test array.

Data flows from west to east. Response flits enter at the top's west edge,
are unpacked and cached in the top's west strip, cross to a lane through
the crossbar, and leave as interaction-list entries at the lane's east
edge, which faces the top's east edge across a 9 um strip of port buffers.

Formats
-------

All multi-bit fields are unsigned and little-endian within their word
(bit 0 is the least significant bit of the word) unless marked signed.
Coordinates are 16-bit unsigned fixed-point values. A position or center is
48 bits with x in bits 15:0, y in 31:16 and z in 47:32.

Node IDs
~~~~~~~~

A node ID is 24 bits. The children of a node have consecutive IDs,
starting at its first-child ID. The node buffer and the cache index a node
by ``id[7:0]`` and hold ``id[23:8]`` as its tag. ID arithmetic
(first ID plus position) is modulo 2\ :sup:`24`.

Node record (128 bits)
~~~~~~~~~~~~~~~~~~~~~~

========= ============== =====================================================
bits      field          meaning
========= ============== =====================================================
47:0      center         node center (x, y, z)
63:48     mass           passed to the interaction list
79:64     threshold      opening threshold, in squared level-shifted units
103:80    first_child    ID of the first child
106:104   child_count_m1 number of children less one (1 to 8 children)
110:107   level          right shift applied to the member distances (0 to 15)
111       leaf           1 for a leaf (its children field is unused)
127:112   tag            ``id[23:8]`` of this node
========= ============== =====================================================

Group descriptor
~~~~~~~~~~~~~~~~

A group has a 16-bit group ID, a 24-bit root node ID, a 16-bit member valid
mask and 16 member positions of 48 bits. Member ``m`` is at bits
``48m+47:48m`` of the 768-bit member vector.

Response flits (256 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 255 of every flit tells a header (1) from a body flit (0). A header
starts every response and carries its kind in bits 254:253. The flits of
one response are not interleaved with those of another response, and idle
cycles may fall between them. Responses to different requests may arrive
in any order.

======= ===================== ====================================================
kind    response              flits
======= ===================== ====================================================
0       node response         one header and ``ceil(count/3)`` (compressed) or
                              ``ceil(count/2)`` (full) body flits
1       group descriptor      one header and three body flits
2       resynchronization     one header, no body
        echo
3       reserved              a header of this kind is dropped and counted
======= ===================== ====================================================

Node response header:

========= ============== =====================================================
bits      field          meaning
========= ============== =====================================================
255       header         1
254:253   kind           0
252:250   entry          miss-table entry named by the request
249:226   first_id       ID of the first record (the missed node)
225:223   count_m1       records in the response less one (1 to 8 records)
222       format         0: three compressed records a flit, 1: two full
221:218   level          level of every record (compressed format)
217:170   base           center base (x, y, z) for the compressed offsets
169:0     zero
========= ============== =====================================================

A compressed record is 85 bits. Record ``k`` of a body flit lies at bits
``85k+84:85k`` (k = 0 to 2), and bit 255 is 0. Record ``j`` of the response
is record ``j mod 3`` of body flit ``j / 3``. The unused records of the
last flit are zero and are ignored.

========= ============== =====================================================
bits      field          meaning
========= ============== =====================================================
7:0       offset_x       signed offset from base x
15:8      offset_y       signed offset from base y
23:16     offset_z       signed offset from base z
39:24     mass
55:40     threshold
79:56     first_child
82:80     child_count_m1
83        leaf
84        zero
========= ============== =====================================================

The unpacker forms record ``j`` as: center = base + sign-extended offset
(modulo 2\ :sup:`16` in each axis), level from the header, tag =
``(first_id + j)[23:8]``. Every record takes its tag from its own ID, so a
block of siblings that crosses a multiple of 256 is tagged correctly.

A full record is bits 111:0 of the node record. Record ``k`` of a body flit
lies at bits ``112k+111:112k`` (k = 0 or 1), and bits 255:224 are zero.
The unpacker adds the tag ``(first_id + j)[23:8]``; the level is the
record's own. The network stop sends the full format whenever the records' levels
differ, or any center of the block lies more than 128 below or 127 above
the base in some axis (differences taken without wrap), so no center or
level is ever lost. It may send the full format for any block, and the
header's level and base are then ignored.

Group descriptor header (three members travel in it):

========= ============== =====================================================
bits      field          meaning
========= ============== =====================================================
255       header         1
254:253   kind           1
252:251   lane           lane that asked for the group
250       slot           slot that asked for the group
249:234   group_id
233:210   root           root node ID
209:194   valid_mask     members that take part
193:144   zero
143:0     members 0-2    member ``m`` at bits ``48m+47:48m``
========= ============== =====================================================

The three body flits carry members 3 to 7, 8 to 12 and 13 to 15, member
``3+5f+k`` of body flit ``f`` at bits ``48k+47:48k``, with bit 255 and all
unused bits zero.

Resynchronization echo header: bit 255 = 1, kind = 2, all other bits zero.

Requests (64 bits)
~~~~~~~~~~~~~~~~~~

========= ====================== ============================================
bits      node fetch (kind 0)    group request (kind 1) / marker (kind 2)
========= ====================== ============================================
63:62     kind = 0               kind = 1 or 2
61:59     entry                  group request: lane in 61:60, slot in 59
58:35     first_id               zero
34:32     count_m1               zero
31:0      zero                   zero
========= ====================== ============================================

The network stop answers a node fetch with one node response of
``count_m1 + 1`` records starting at ``first_id``, naming the same entry.
It answers a group request with one group descriptor naming the same lane
and slot, whenever it has a group to give. It answers a marker with an
echo, after the last flit of every response to a request that it received
before the marker.

Interaction-list entry (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============== =====================================================
bits      field          meaning
========= ============== =====================================================
15:0      group_id
31:16     mask           members that the entry concerns
55:32     node           node ID (zero for an end entry)
103:56    center         node center (zero for an end entry)
119:104   mass           node mass (zero for an end entry)
121:120   kind           0 node, 1 leaf, 2 end of group, 3 error end
127:122   zero
========= ============== =====================================================

Stack entry (46 bits)
~~~~~~~~~~~~~~~~~~~~~

========= ============== =====================================================
bits      field          meaning
========= ============== =====================================================
15:0      mask           members that opened the parent
39:16     next_id        next sibling to visit
42:40     remaining      siblings after ``next_id``
45:43     zero           spare
========= ============== =====================================================

The walk
--------

A lane holds two group slots. A descriptor fills a free slot, whose stack
then holds the single entry {valid mask, root, 0}. The slot visits the
node named by its top entry, with that entry's mask as the parent mask P.

Opening test
~~~~~~~~~~~~

For each member m and each axis, with member coordinate p and node center
c (16-bit unsigned):

1. d = p - c, as a signed 17-bit difference;
2. a = \|d\|, a 16-bit magnitude;
3. s = a >> level, which rounds toward zero;
4. q = min(s, 1023), saturated to 10 bits.

The sum of the three squares, q\ :sub:`x`\ :sup:`2` + q\ :sub:`y`\ :sup:`2` +
q\ :sub:`z`\ :sup:`2` (22 bits), is compared with the threshold. The
member's test says open when the sum is less than the threshold. Taking the
magnitude before the shift makes every step round toward zero, so the
distance is never overestimated and a node in doubt opens. A member at
-17 and one at +17 from the center at level 4 both get q = 1.

Visit
~~~~~

With the open vector T from the test array:

* open mask O = P and T, accept mask A = P and not T;
* the top entry advances: if its ``remaining`` is 0 it is popped, else
  ``next_id`` increments and ``remaining`` decrements;
* if A is not zero, an entry of kind node with mask A is sent;
* if O is not zero and the node is a leaf, an entry of kind leaf with mask
  O is sent after it;
* if O is not zero and the node is not a leaf, {O, first_child,
  child_count_m1} is pushed after the advance, so children are visited
  before the remaining siblings.

The stack holds at most 32 entries. A push that would make it 33 ends the
group with an error-end entry and raises the lane's overflow pulse. When
the stack is empty after a visit, the group ends with an end-of-group
entry (mask = valid mask), the lane sends a done event, and the slot is
free. The entries of one group therefore leave in depth-first order,
whatever the misses, replays and the other slot do.

Visit loop
~~~~~~~~~~

At 8 units the loop is seven cycles and serves one node at a time. Nothing
is committed before stage M.

===== ===== ======================================================================
cycle stage work
===== ===== ======================================================================
1     A     next-node address from its register to the node buffer's pins
2     R     record read (macro clock to output 218 ps) into the record register;
            center register duplicated for each half of the array
3     H     tag and valid compare; beat 0 deltas, magnitude, shift, saturation
4     S     beat 0 squares and sum; beat 1 deltas
5     C0    beat 0 compare; beat 1 squares and sum
6     C1    beat 1 compare; 16-bit open vector registered
7     M     mask AND, reductions, entry decision, push or pop, stack pointer and
            next-node address registered
===== ===== ======================================================================

With B = 16 / ``OTU_COUNT`` beats the loop is 5 + B cycles: 7 at 8 units
and 9 at 4. A tag or valid miss at H parks the slot, sends a miss event
with the node ID and ``remaining`` of the top entry, and lets the other
slot walk from the next cycle. When both slots are ready they take turns,
one visit each.

The array is shared by beats, so a node can enter H at most every B
cycles. A replayed record (a record that wakes a parked slot) enters H
from the lane's fill register through the bypass and never waits for the
walker: a walker node that would enter H in a cycle claimed by a replay,
or that is in H or S when the replay enters, is abandoned and its address
is issued again after the replay. A walker node in C0 or later completes.
A second replay follows the first after B cycles, and a replay is never
abandoned. A record whose ``fill_slots`` names both slots is replayed for
each, lower slot first.

Precisely, a walker node is abandoned when it is in A or R as a replay
enters H, or entered H less than B cycles before the replay. An abandoned
node raises no miss and is read again, and keeps its slot's turn. After
each visit the other slot goes next if it is ready. ``fill_slots`` bits
of slots that are not parked are ignored, though the record is still
written. A descriptor header is taken only by a free slot.

The end-of-group or error-end entry is written after the visit's own
entries, in a cycle in which no node is at M and the queue has room, and
the done event and ``slot_free`` follow a cycle later. An overflowing
visit still sends its node entry for the accepting members, then the
error-end entry with the valid mask. The walker starts a visit only when
the queue can take the entries of every visit in flight, two each.

Every record that reaches the lane, replayed or not, is written to the
node buffer at its ``fill_index`` and sets that index's valid bit. A write
takes the node buffer's port from the walker, whose address waits a
cycle.

Response path
~~~~~~~~~~~~~

The response path runs from a body flit's transfer at the west edge to the
first interaction-list entry that one of its records produces. When the
record finds stage H free it takes 8 + B cycles (10 at 8 units, 12 at 4),
against the specification's bound of 12.

===== ================ ================================================================
cycle place            work
===== ================ ================================================================
1     top west edge    flit registered at the pins
2     top              first record unpacked; waiting slots of its entry read and the
                       entry closed to merging, in the same cycle
3     top spine        crossbar register beside the lane
4     lane, by banks   fill register, beside the banks' write-data pins
5-9   lane             stages H, S, C0, C1 and M
10    lane east edge   interaction-list output register (queue bypassed when it is
                       empty and a credit is held)
===== ================ ================================================================

A replay that follows another into the same lane waits for H, at most B
cycles (B when one record wakes both slots, B - 1 for a second record in
the next cycle). Its entry can then take up to 8 + 2B - 1 cycles. At 8
units that is 11, within the bound. At 4 units it is 15, and the bench run
``hit_follow`` measures 14 for a record that reaches the lane just behind
a replay from the cache, so the bound of 12 is missed at 4 units. The
tile is built with 8.

Fetch protocol
--------------

Events
~~~~~~

A lane sends one event at a time: a miss (slot, node, remaining siblings)
or a done (slot). A slot has at most one event outstanding, because it
parks on a miss until a replay wakes it, and is free after a done until a
descriptor fills it. The top therefore keeps one event register per
lane and slot (eight in all) that always accepts, and the event port has
no ready. A miss waits in its register until the lookup takes it.

Lookup
~~~~~~

The tag word of a set holds way w at bits ``17w+16:17w`` (valid at
``17w+16``, tag below it) and the pseudo-LRU tree at bits 70:68: bit 68
chooses between ways 0-1 and 2-3, bit 69 between 0 and 1, bit 70 between
2 and 3. A way that is used gets its bits set to point away from it. The
rest of the word is zero.

The lookup arbiter takes the event registers round robin. A lookup reads
the tag word of set ``node[7:0]`` (four ways of valid and 16-bit tag, and
3 pseudo-LRU bits).

* Hit: the way's data macro is read and the record is replayed to the lane
  with ``fill_slots`` naming the slot and ``fill_index = node[7:0]``. The
  pseudo-LRU bits are updated.
* Miss, and a miss-table entry for the same node is open to merging: the
  slot is added to the entry's waiting slots.
* Miss, and an entry for the same node is closed (its first record has
  left the unpacker): the event stays in its register and is looked up
  again after that entry is freed. By then the record is in the cache,
  unless another fill has evicted it, in which case a new fetch is made.
* Miss, no entry for the node, and an entry is free: the entry takes the
  node, the count ``remaining + 1`` and the waiting slot, and a node fetch
  is requested.
* Miss and the table is full: the event stays in its register. A busy
  entry frees on response flits and tag-port cycles alone, so this cannot
  deadlock.

Fill and replay
~~~~~~~~~~~~~~~

The header selects the entry. Record 0 of a node response is always the
missed node. As record 0 leaves the unpacker, the entry's waiting slots
are read and the entry is closed to merging, in the same cycle, so a merge
is either in that read or sees the entry closed. Record 0 is sent to every
lane that has a waiting slot, with ``fill_slots`` naming those slots.
Records 1 and later go to the same lanes with ``fill_slots`` zero; the
lanes only write them to the node buffer at their own index.

Every record also fills the cache. A fill reads the tag word and writes
it with the record's tag, valid bit and updated pseudo-LRU bits (in the
way of an existing copy of its node, else the lowest-numbered empty way,
else the pseudo-LRU victim), and writes the data macro, so it takes two
tag-port cycles a record. Fills have priority over lookups on the tag port,
and the replay never waits for a fill. The entry is freed when the fill of
its last record has written the tag word. ``rsp_ready`` is withdrawn while the
fill queue cannot take the records of one more body flit.

Model checking
~~~~~~~~~~~~~~

The rules above were checked in two Murphi models before the RTL of the
miss table, cache, unpacker and crossbar was written, at two lanes with
three slots, two miss-table entries and one cache set of two ways. Their
properties, runs, counterexamples and what they leave out are recorded in
*Protocol model results*. Writing the pipeline model settled these
points, which the RTL follows:

* A lookup holds the tag port for two cycles, the read and then the
  compare with a hit's pseudo-LRU write, and no fill starts between them.
  The tag macro has no write mask, so a pseudo-LRU write of its own could
  restore an evicted tag over new data.
* The lookup reads the four data macros with the tag word, and a fill
  writes its data macro in its tag-write cycle.
* A compare in the cycle in which record 0 leaves the unpacker sees the
  entry closed.
* A miss held on a closed entry, or on a full table, is released when that
  entry (or any entry) is freed, and is looked up again.
* A lookup starts only in a tag-port cycle that no fill wants, taking the
  next event register round robin that holds a miss not held.
* A lane's crossbar register takes the unpacker's word first. A cache hit
  for the same lane in that cycle is not completed, and its miss is looked
  up again. The unpacker never waits.
* A fill overwrites an existing copy of its node, else the lowest-numbered
  empty way, else the pseudo-LRU victim.
* ``rsp_ready`` is withdrawn unless the fill queue can take the records of
  the flit in the response register and of one more flit, which at three
  records a flit needs a queue of 6 records, and one flit more because
  ``rsp_ready`` comes from a register.

Invalidation
~~~~~~~~~~~~

The invalidation starts once the miss table and the fill queue are empty
and the tag port is idle. One invalidate word goes to every lane, the tag
words are swept, and ``CTRL.invalidate`` clears when both are done.

Node IDs are reused when the tree is rebuilt at each time step, so cached
records of the old tree must not be used afterwards. Writing 1 to
``CTRL.invalidate`` starts an invalidation once the miss table is empty.
It clears every lane's 256 valid bits, sweeps the 256 tag words of the
cache (lookups are held meanwhile), and then clears the bit. Software
stops new group requests (``CTRL.run`` = 0), waits until every slot is
free, invalidates, and only then releases the next step's descriptors.

Clocks, resets and modes
------------------------

===== ========== ========== =========
mode  ``clk``    ``pclk``   ``scan_en``
===== ========== ========== =========
func  1.25 ns    10 ns      0
shift 10 ns      10 ns      1
===== ========== ========== =========

The core clock ``clk`` runs both levels at 1,250 ps at SS, 0.63 V, 100 C,
and hold is met at FF. ``pclk`` is 100 MHz and asynchronous to ``clk``.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, and every flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. The top sends
the synchronized core reset to each lane through a register at the lane's
edge. Every clock gate in front of registers that hold state is enabled
during reset, so the synchronous reset reaches them.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, ``rsp_ready``, ``req_valid`` and every
``il*_valid`` are low, and APB accesses end with ``pslverr``. The miss
table, event registers, slot states, lanes (valid bits, stacks, queues and
credit counters), configuration and counters return to their reset
values. The cache tags are not reset by the flops. After the reset the
top sweeps the 256 tag words and holds lookups until the sweep ends. The
sweep writes one tag word a cycle and ends 256 cycles after the core reset
ends.

The core domain shows its reset to the APB domain on a level of its own.
It raises the level in reset and holds it until the APB domain returns it
through a second two-flop synchronizer. While the APB domain sees the
level high, it ends every access with ``pslverr``, including one whose
setup phase it saw the level in. It cuts a request in progress in the
cycle in which it returns the level. The core domain takes requests only
after it has seen the returned level fall again, so it never takes a
request that the APB domain raised before it saw the reset. A reset that
comes after the level has fallen, while the returned level is still high,
is held as pending and raises the level again once the returned level
falls. These two registers are set by the reset rather than cleared by it.
An access can therefore end with ``pslverr`` until 11 ``pclk`` and 11
``clk`` cycles after the reset, plus the two cycles of the access. This
is at most 15 ``pclk`` cycles.

The first request after a core reset is a resynchronization marker. Every
flit that arrives before its echo is accepted and dropped (and counted),
so no answer to a request made before the reset is used. Group requests
start after the echo, the sweep, and ``CTRL.run`` = 1. The force pipelines
share the core reset, and each lane's credit count restarts with nothing
outstanding. A credit that arrives with nothing outstanding, and no entry
sent in that cycle or the next, is dropped and counted as an error.

APB reset alone
~~~~~~~~~~~~~~~

While the APB domain alone is in reset, the core keeps walking with its
configuration, and ``pready`` is low (*Rockrose-WFE tile: interface*,
*APB port*). An APB reset clears the returned reset level, so a core reset
still being acknowledged is acknowledged again once the APB reset ends.
The crossing between the domains is a four-phase request and acknowledge
handshake, so a reset of either side returns both sides to idle: the core
side drops its acknowledge when the request falls, and the APB side starts
no access until the acknowledge is low.

Scan
~~~~

Scan is full and every chain stays in one clock domain. Scan flops replace
the flops after the floorplan and are stitched by placement. ASAP7's scan
flop has only an inverted output, so chains invert. Clock gates are
``ICGx*`` cells behind a wrapper with the test enable on ``scan_en``. They
gate the member registers of each slot, the record registers, the queue
entries and the miss-table entries.

=================== ====== ==============================================
chain               domain path
=================== ====== ==============================================
top 0               pclk   top ``scan_in[0]`` to ``scan_out[0]``
top 1 to 3          clk    top ``scan_in[3:1]`` to ``scan_out[3:1]``
lane n, chain k     clk    top ``scan_in[4+2n+k]`` through lane n's
                           ``scan_in[k]`` and ``scan_out[k]``
=================== ====== ==============================================

Floorplan
---------

Lane
~~~~

The lane is 2:1, wider east-west, at 53% starting utilization. At the
floorplan its cells take 2,536 um\ :sup:`2` and its four macros
1,541 um\ :sup:`2`, so the core is 124.96 x 61.56 um (7,692 um\ :sup:`2`,
228 rows) and the die 127.12 x 63.72 um (8,100 um\ :sup:`2`, under the
8,300 um\ :sup:`2` outline goal of the lane's sign-off limits). The
floorplan derives both from the netlist's area and the settings
``utilization`` and ``aspect``.

The node buffer holds its 256 records of 128 bits in two
``fakeram_256x64`` banks (16.72 x 42 um), written and read together, one
64-bit half of each record in each bank. ``u_bank_low`` holds bits 63:0
(center and mass) and ``u_bank_high`` bits 127:64 (threshold, first child,
child count, level, leaf and tag). Both share the address, chip enable and
write enable, and the kit's macros have no write mask, so a record is always
written whole and read in one cycle. The clock-to-output of a bank is that
of the 256x128 macro (218 ps), so the visit loop and the response path keep
their cycles. A single ``fakeram_256x128`` is 84 um tall upright, taller
than a 2:1 core at 53%. Turned R90 it would fit
along the north edge, but its pins then lie along a face parallel to the
kit's M4, which is right-way and rectangles only, and no kit via fits
inside the 24 nm pins. Both R90 trials left hundreds of router violations
against that macro's own M4 obstruction and rails (runs: *Lane floorplan
trial: node buffer turned R90* and its second attempt), so release 1.0 kept
the upright macro in a 172.85 x 86.40 um die at 28.3%. The banks stand
upright, so their pins are reached as the upright macro's were. The lane
then has four macros and the tile 21, against the specification's estimate
of three a lane and 17 in all.

Each bank has every signal pin on M4 along one 42 um edge. The banks stand
near the west edge at mid-height, where records come in. ``u_bank_high`` is
mirrored (MY) 4 um from the west edge with its pins facing east, and
``u_bank_low`` stands in R0 across a 10 um channel with its pins facing
west, so both pin faces look into the one channel. The address, enables and
clock of both banks cross it. Its 6 um of rows between the halos hold the
address multiplexer (fill index or walker address) and the enables, and
take their supply from the M5 strap pair that falls in the channel (straps
every 5.4 um). The fill register sits in the channel and in the rows north
and south of the banks. The data leave the channel on M3 and M5 at its
north and south ends and on M6 over the banks, which block M1 to M4 alone.
The lane's west pins are on M6, so they pass over the banks, and the
rows between the west edge and the first bank hold their port buffers. The stacks sit
in one column at the middle of the free area east of the banks, beside the
walker, with the
test array around them in two rows of four units with their member
registers. The interaction-list queue and output register line the east
edge. The lane routes on M1 to M6, with supply straps on M5 and M6 and
supply pins on M6. Each bank is taken at 4 mW for IR analysis: the
specification's two macro powers (6 mW for 32,768 bits and 1.5 mW for
1,472 bits) fit 1.29 mW a macro and 0.144 uW a bit, which gives 3.64 mW for
16,384 bits.

Top
~~~

The taller of the top's two columns sets its height. The east cache column
holds three upright macros of 84 um with two 6 um gaps between a 20 um APB
band and a 24 um request band, 308 um in all. The lane column takes four
lanes of 63.72 um, three 6 um channels and at least 6 um at each end,
284.88 um. The core is therefore 308.07 um (1,141 rows of 0.27 um) and the
die 310.23 um tall. With 127.12 um of lane, a 9 um east strip, a 68 um west
strip and 1.08 um margins, the die is 206.28 um wide, 1.50:1. The lanes
stay 6 um apart and the spare height, 35.2 um in all, lies at the ends of
the lane column, 17.6 um at each. Spreading it into the channels instead would make them
13.7 um, over the 12 um limit.

The west strip holds two columns of upright cache macros (16.72 um each)
whose pins face one shared 18 um channel, and a 16.5 um spine beside the
lanes. The four lanes stand in one column against the east edge,
``u_lane0`` to the north, with no cells in the channels. The east strip
holds a tap column and the 520 buffers of the interaction-list ports. In
the west strip the data macros take the north and south ends of both
columns, the west column mirrored and the east column in R0, between the
APB band along the north edge and the request band along the south edge.
The tag macro stands in the east column midway between its data macros,
beside the cache control. The response register sits at the middle of the
west edge, with the unpacker and miss table east of it. The crossbar's
registers run north-south in the spine, each lane's beside it. The request
register sits in the south band at the south-west corner, and the APB slave
in the north band under its pins. The top routes on M1 to M7. M7 is
vertical, so no top net crosses a lane east-west, and M7 straps across the
tile join the lanes' M6 supply pins.

======= ========================= ================== ==================
level   die (um)                  estimate basis     measured basis
======= ========================= ================== ==================
lane    127.12 x 63.72            145 x 73 (26,000   53% of the
                                  cells at 53%)      measured area, 2:1
top     206.28 x 310.23           262 x 380          cache column and a
                                                     68 um west strip
tile    206.28 x 310.23           about 262 x 380    the top's outline
======= ========================= ================== ==================

In the revised chip floorplan the request pins move to the west third of
the south edge, beside the request register. Every other pin, the macros
and both outlines stay. The revision is made on the routed base of the
release that it belongs to, so release 1.1 rebuilds it on its own base with
the two-bank lanes and the smaller top. That base is frozen with its RTL.

Timing budgets
--------------

The functional budgets of the top's ports are the specification's. A
handshake signal that flows against its port takes its port's budget.

=============================== ======== ========= ==========================
port                            dir      budget    revision (ECO)
=============================== ======== ========= ==========================
``rsp_valid``, ``rsp_data``     in       500 ps    680 ps
``rsp_ready``                   out      500 ps    500 ps
``req_valid``, ``req_data``     out      600 ps    600 ps
``req_ready``                   in       600 ps    600 ps
``il*_valid``, ``il*_data``     out      500 ps    625 ps
``il*_credit``                  in       500 ps    500 ps
APB                             in, out  4 ns      4 ns
=============================== ======== ========= ==========================

The revision raises the response input delay alone. ``rsp_ready`` is an
output of the response port, and the specification leaves its budget at
500 ps in the revised chip floorplan.

The response inputs go straight into flops at the pins, so the revision's
680 ps leaves 570 ps less setup, clock skew and uncertainty for a few
microns of wire. The interaction-list registers are within about 10 um of
the top's pins, so the revision's 625 ps output delay leaves 625 ps for the
clock-to-output, lane pin, strip buffer and top pin.

The lane's budgets are derived from the top's and are the project's own.

======================================== ====== ========= =================================
lane port                                dir    budget    derivation
======================================== ====== ========= =================================
``fill_*``, ``cfg_il_depth``, ``rst_n``  in     400 ps    top register beside the lane:
                                                          clock to output and a short wire
``evt_*``, ``slot_free``, ``cnt_*``      out    400 ps    top register at the spine
``il_valid``, ``il_data``                out    685 ps    top's 625 ps (revision) plus
                                                          60 ps for the strip buffer
                                                          and wire
``il_credit``                            in     560 ps    top's 500 ps plus 60 ps
``scan_in``, ``scan_en``                 in     4 ns      shift clock of 10 ns
``scan_out``                             out    4 ns      shift clock of 10 ns
======================================== ====== ========= =================================

Every budget counts from the mean clock arrival at the registers. The
derates are 5% early and late on cells and nets, and 10% on the SRAM
macros, which have only a typical timing view. Uncertainty is 38 ps for
setup and 8 ps for hold. The crossings between ``pclk`` and ``clk`` and
the asynchronous resets are bounded by ``set_max_delay`` of one core
period.

Sizes and margins
-----------------

* Visits: 4 lanes at one node per 7 cycles and 800 MHz give about 457
  million visits a second.
* Tag port: a fill takes two tag-port cycles a record, so the cache takes
  an eight-record response in 16 cycles, and a compressed body flit every
  6 cycles at most.
* Cache: 4 ways x 256 sets = 1,024 nodes. The tag word uses 71 of its 128
  bits (4 x 17 for valid and tag, 3 for pseudo-LRU).
* Miss table: 8 entries for 8 slots (4 lanes x 2 slots). An entry can
  outlive its slot's wake-up, so all 8 can be busy while a slot misses.
* Static IR drop: 3% shared as 1.5% for the lane and 1.5% for the top,
  because their drops add.
* Macros for IR analysis: 6 mW per 256x128 macro, 4 mW per 256x64 node
  buffer bank and 1.5 mW per 32x46 macro.

900 MHz grade
-------------

Release 1.3 adds a speed grade of the same tile: 900 MHz, 1,111 ps at SS,
0.63 V, 100 C, with hold met at FF. It is built from the same RTL (frozen
at e590d63), with the same outlines, macro places, pins, grid and clock
structure in both revisions, so that it drops into the same chip
floorplan. Release 1.2 stays as it is: ``make signoff`` builds and signs it
off unchanged, and ``make signoff-900`` builds and signs off the grade in
``build/900``.

Its limits are the release's with the core clock and the longest max delay
at 1.111 ns. The uncertainties (38 ps setup, 8 ps hold) and the port budgets
stay in ps, so each budget leaves less time inside the tile:

=============================== ======== ========= ================ ================
port                            dir      budget    left at 1,250 ps left at 1,111 ps
=============================== ======== ========= ================ ================
``rsp_valid``, ``rsp_data``     in       500 ps    750 ps           611 ps
the same, revision              in       680 ps    570 ps           431 ps
``rsp_ready``                   out      500 ps    750 ps           611 ps
``req_valid``, ``req_data``     out      600 ps    650 ps           511 ps
``req_ready``                   in       600 ps    650 ps           511 ps
``il*_valid``, ``il*_data``     out      500 ps    750 ps           611 ps
the same, revision              out      625 ps    625 ps           486 ps
``il*_credit``                  in       500 ps    750 ps           611 ps
APB (``pclk``, 10 ns)           in, out  4 ns      6 ns             6 ns
=============================== ======== ========= ================ ================

The time left counts before the uncertainty and the derates. The lane's own
budgets stay as derived above: 400 ps at the fill, event and counter ports
leave 711 ps, the interaction-list output's 685 ps leaves 426 ps, and the
credit's 560 ps leaves 551 ps. The crossings between ``pclk`` and ``clk``
and the asynchronous resets are bounded by 1,111 ps in both modes.

The macro powers, which the specification gives at 800 MHz, scale with the
clock by 9/8: 6.75 mW a ``fakeram_256x128``, 4.5 mW a node buffer bank and
1.69 mW a stack.

Release 1.2's routed layouts timed under the grade's constraints (the
project's own timing of the final databases, *900 MHz grade*, section
Release 1.2 at 1,111 ps) set the plan, class by class:

* Lane, distance adders: -58.6 ps over 832 endpoints, from
  ``u_group.operand`` and ``units[*].u_otu.distance`` to the units'
  ``distance`` and ``sum`` registers, through ripple chains of 16 full-adder
  cells. Synthesis chooses each adder's carry structure by the time it
  has, and at 1,250 ps it met its estimate with ripple chains. The grade
  gives synthesis the 1,111 ps clock and an aim of 90% of it, so that the
  adders whose estimate has less than 111 ps to spare get a parallel carry,
  adder by adder, and the rest stay small.
* Vt: synthesis takes both flavours, so that the late cones are built in
  SLVT from the start; the timing repair after the clock tree returns the
  cells that have slack to LVT. The limit is 35% of the cells at each level
  and in the tile.
* Top, response to the unpacker (+47.6 ps), cache fill to the crossbar
  (+81.0 ps), ``req_ready`` to the request registers (+85.3 ps) and the
  revision's response inputs (+141.8 ps at 680 ps): positive already, and
  left to the same synthesis choices and the release's sizing and
  placement.
* Hold: +7.1 ps in the lane and +10.4 ps at the top at FF, with the
  release's 10 ps repair margin.

No class needs a change of the RTL. The grade is a settings layer over the
release's flow (``grade/900/``): its constraints, the two synthesis choices
above, and layout settings arranged by stage:

* floorplan: the lane keeps its core of 124.96 x 61.56 um, where the
  grade's larger netlist starts at 53.8%, inside the 53% band;
* pins: every pin of the lane and the top where release 1.2 has it, from
  pin files written from release 1.2's routed layouts, and the revised
  request pins from release 1.2's x = 8.076 um, so that nothing at a
  boundary moves;
* repair after placement: each port buffer joins the region under its pin,
  so that the request port buffers stand beside their west-edge pins from
  the start, which release 1.2's frozen base could not do (*Request port
  buffers beside their pins*);
* hold repair: the lane to 15 ps rather than 10, since the fixed pins left
  its final hold at +4.4 ps in the flow's timing.
* scan stitch: at the top, each leaf group of the scan-enable tree also
  ends at a half perimeter of 60 um, since one leaf of 24 flops in a sparse
  column of the grade's top spanned 284 um and broke the slew limit at
  sign-off (354.7 ps against 320 ps).

The results, class by class, are in *900 MHz grade*: the lane's distance
adders go from -58.6 ps to +36.8 ps in the flow's timing and the lane to
+43.8 ps at sign-off, and every top class keeps 100 ps or more. The grade
was signed off at all four configurations in *make signoff of release 1.3 at
commit 43bc853*.

Request port skid register
--------------------------

The request port holds a skid register behind its output register, so that
``req_ready`` reaches no state outside the port. Without it, ``req_ready``
would enable the output register and, through ``fetch_taken``, the group
choice and the marker, the miss table's queue and entry states and the
request port's slot states: 101 endpoints, which held the top's worst
setup path at 800 MHz in release 1.3. The behaviour at the pins is given in
*Rockrose-WFE tile: interface*, section *Request port*.

The skid register holds a request's meaningful bits, ``req_data[63:32]``
(kind, and entry, first ID and count, or slot), and a valid bit. The
output register loads when it is empty or taken
(``load = !req_valid | req_ready``). It then takes the skid register's
request if that is full, else a newly formed one. A request formed while
the output register holds is kept in the skid register. Forming takes a
beat only while ``!(req_valid & skid_valid)``, which is a function of
registers. The two pulse registers (``fetch_pulse``, ``group_pulse``)
still count transfers one cycle later and take ``req_ready`` too. The 32
constant bits of ``req_data`` clear whenever a beat may be formed, so
``req_ready`` reaches 36 registers: ``req_valid``, ``req_data[63:32]``,
``skid_valid`` and the two pulse registers, all in the request port. The
project's cone check holds it to them.

Release 1.4 added the skid register as an ECO on release 1.3's routed tops
(``eco/skid/``, which runs at commit 5ed3f9a, and the record *Skid-slice
ECO of release 1.4*). From release 1.5 both grades build the top from the
RTL, which holds the skid register and the APB port's reset handshake
(*Core reset alone*), and each revision is made from its grade's base by
the revision's own script.
