Rockrose-WFE tile: design review
================================

The plan was reviewed before design work by reading it against the
specification, once for ordinary operation, once for limits, errors and
mode changes, and once for budgets. A second review of the plan read it
for collisions at the ports and in the formats. A third review read the
changed floorplan (the top at 1.5:1, the lane's outline from measured
figures) and the revision's pins and budgets against the specification. A
fourth review read the node buffer in two banks, the lane at 53% and the
top around the smaller lanes, first against the locked limits and then
afresh from the specification and the changed plan alone, with the kit's
macro views to check the numbers. A fifth review read the release 1.4
change (the request port's skid slice as an ECO) with the request port and
miss table RTL, the revision script, the scan and clock stages and the
grade's routed base top. Each finding below was
shown with a concrete failing case. A row is closed only when the test or
run that covers it has passed, and the state names that run.

Findings
--------

======= ======== ===============================================================
id      severity failing case
======= ======== ===============================================================
DR-1    serious  Slot 0 parks on X while slot 1 walks. X's record reaches stage
                 H while slot 1's node is in S. Holding the replay waits out
                 slot 1's run of hits, far beyond the 12-cycle response bound,
                 and a single ``fill_slot`` cannot wake two slots waiting on X.
DR-2    serious  All eight slots are parked, so all eight entries are busy. Entry
                 0's response wakes slot 0, whose next child misses while entry
                 0 is still draining. A ninth entry is needed and the plan had no
                 back-pressure.
DR-3    serious  Lane 0 waits on X in entry E. X is replayed at the header. Lane
                 2 then misses X, its lookup runs before the tag write and
                 misses, and it merges into E, which is draining. X is never sent
                 again and lane 2's group hangs.
DR-4    serious  The response path was 9 cycles plus one a beat, 13 at 4 or 5
                 units against the bound of 12.
DR-5    serious  Shifting the signed difference before the magnitude rounds
                 toward minus infinity: -17 at level 4 gives 2 where +17 gives
                 1, so with a threshold of 2 one member accepts a node that its
                 mirror image opens.
DR-6    serious  After a core reset alone, an old answer for entry 0 is replayed
                 into a new miss's group, an old descriptor fills a slot asked
                 for again, and old credits push a counter past its depth.
DR-7    serious  Cache valid bits in the tag macro are unknown after reset, so
                 the first lookup makes ``req_valid`` unknown. Registers behind a
                 clock gate that is off during reset never see the reset.
DR-8    serious  26,000 cells at 53% need a 2:1 lane of about 145 x 73 um, 11 um
                 lower than the upright node buffer.
DR-9    serious  The 520 interaction-list port buffers had no legal place: the gap
                 east of the lanes was 2 to 4 um, too narrow for tap rows.
DR-10   moderate The crossbar spine is about 280 um, not 180.
R2-1    serious  Slot 0 parks on 0x000110. A sibling record 0x113 of the same
                 response arrives late, after slot 0 has parked again on
                 0x000180. The fill port carried only the tag (0x0001), which
                 also matches 0x180, so the lane walks 0x113 as 0x180 and stores
                 it at index 0x80.
R2-2    serious  Lane 0 waits on N in entry 3, and the waiting slots are read at
                 the header. The network holds the first record for six cycles,
                 lane 2 misses N in between and merges. The record goes only to
                 the slots read at the header, and lane 2 is never woken.
R2-3    serious  With ``evt_valid`` and ``evt_ready`` registered on both sides of
                 the lane's edge, the lane counts a miss as sent in the cycle in
                 which the top drops ready, and the top ignores it. The group
                 stays parked. When ready rises again one event can be taken
                 twice.
R2-4    serious  A compressed block starting at 0x0001FE gave records 0x200 to
                 0x205 the shared tag 0x0001. Two children at x = 0x2000 and
                 0xC000 cannot share a base with 8-bit offsets, so centers were
                 truncated.
R2-5    serious  The tree is rebuilt at each time step with the same node IDs.
                 Step 1's records stay valid in the node buffers and the cache,
                 and step 2's groups use them. Only a core reset cleared them.
R2-6    serious  Both slots of a lane wait, A's record reaches H two cycles
                 before B's. The plan's rule drops A, which reaches the
                 interaction list in cycle 19 against the bound of 12.
R3-1    minor    The node buffer's pins were said to lie on a short edge, but
                 upright a short edge is 16.72 um and faces north or south, so
                 they could face neither the lane's logic nor the top's
                 channel.
R3-2    minor    The request register was placed in the south-west corner,
                 which the west column's southern data macro covers
                 (x 1.08 to 17.80, y 1.08 to 85.08) when no band is stated.
R3-3    minor    The plan gives a handshake signal its port's budget, which
                 would give ``rsp_ready`` 680 ps in the revision, while the
                 table keeps 500 ps.
R3-4    minor    Four lanes of 86.40 um, three channels and two ends of 6 um
                 make 375.60 um, not the stated core of 375.84 um.
R4-1    serious  With 2:1 lanes at 53% (127.44 x 63.72 um) a core sized from the
                 lane column (284.9 um) leaves the tag macro, centred between the
                 east column's data macros, overlapping them by 7.44 and
                 3.44 um. The cache column needs about 308 um.
R4-2    minor    3 mW a bank lies below the specification's own scale, which
                 fits 1.29 mW a macro and 0.144 uW a bit, 3.64 mW a bank.
R4-3    minor    The locked comment gave the 53% +- 1% core as 7,690 to
                 7,840 um2, which is 52% to 53%, not 7,548 to 7,838 um2.
R4-4    minor    The views put every signal pin on M4 along the long edge, so a
                 bank in R0 against the lane's west edge would face only the
                 die margin.
R4-5    minor    The banks with their halos cover 46 um of the 63.72 um west
                 edge and block M1 to M4, leaving 17.72 um of M4 edge for about
                 185 west pins, and the response path still placed the fill
                 register at the lane's west edge.
R4-6    minor    The channel's 6 um of rows are boxed in by the banks' M1 to M4
                 blockage, so their rails reach supply only through an M5 strap
                 pair inside the channel, which the plan did not state.
R4-7    minor    The plan let data leave over the banks on M5, which runs
                 north-south and so cannot carry a net east or west over a bank.
R4-8    minor    The plan did not say which record bits each bank holds and
                 named a read multiplexer that does not exist, since both halves
                 are read together.
R4-9    minor    The wrapper and both outlines change after release 1.0's RTL
                 freeze, and the revision may move no macro or outline, so a
                 revision built on the 1.0 base does not carry over.
R4-10   minor    "The spare height, 17.6 um" is the figure at each end. The
                 total is 35.2 um.
R4-11   minor    The 8,300 um2 outline goal had no stated source.
R4-12   minor    The lanes were said to lie against the top's east edge, but the
                 9 um east strip lies between them.
R5-1    serious  Each new scan flop adds about 0.7 fF to its leaf. All 33 on one
                 of the output register's four leaves move it by about 10.7 ps,
                 and on two by 5.6 and 7.8 ps, over the 5 ps rule for existing
                 arrivals.
R5-2    serious  ``fetch_pulse`` and ``group_pulse`` take ``req_ready`` and
                 stand 77 and 137 um north of the request region, so the worst
                 ``req_ready`` path would end at ``group_pulse`` and the long
                 route would stay.
R5-3    serious  An ECO run on the base and another on the revision legalize
                 and repair differently, so the revision would no longer differ
                 from its base by the request pins and their buffers alone.
R5-4    minor    The size left out the 33 hold multiplexers and the inverters
                 that keep a flop's polarity, about 150 cells.
R5-5    minor    The scan-enable leaves over the output register already drive
                 24 sinks, the flow's limit.
R5-6    minor    The request registers lie in two chains (41 and 24 flops), and
                 33 more in one chain would make it the longest.
R5-7    minor    The revision clocks check and the sign-off's frozen clock-tree
                 comparison meet flops present in one database alone.
R5-8    minor    A functional-mode equivalence proof does not see the
                 restitched chains.
R5-9    minor    The testbench never checks request order, so a skid that
                 swapped two beats would pass.
R5-10   minor    The interface document said that an entry waits from the
                 transfer of its fetch, but the RTL marks it when the fetch
                 enters the port, and the skid widens that gap by one beat.
======= ======== ===============================================================

Fixes and coverage
------------------

The bench runs are those of the tile testbench (``+test=NAME``), run by
the sign-off command at commit b427fb7 and later. The models are the two
Murphi models of *Protocol model results*. The rows R4-1 to R4-12 rest on
the checks and sign-off runs of *make signoff of release 1.1 at commit
cce7ac9*, except R4-2. That row rests on the sign-off's own power and drop
of the same lane under the corrected lane limits (*Lane power and static
drop from the sign-off*). The rows R5-1 to R5-10 rest on the checks and
sign-off runs of *make signoff of release 1.4 at commit 5ed3f9a* at both
grades, and on the bench runs of *Request port testbench of release 1.4*.
The bench runs ``apb_cut`` and ``hit_follow`` in DR-4 and DR-6 are those of
*APB access cut by a short core reset*.

======= ================================================================== ================================================ ==========
id      fix                                                                covered by                                       state
======= ================================================================== ================================================ ==========
DR-1    A replay takes stage H; the walker's node before C0 is abandoned   bench run ``replay``; pipeline model             closed
        and reissued; ready slots alternate; ``fill_slots`` is a mask.
DR-2    One event register per slot holds a miss while the table is full;  bench run ``contention``; message model          closed
        fills take two tag-port cycles a record.
DR-3    No merge once record 0 has left the unpacker; a later miss is held bench run ``contention``; pipeline model         closed
        until the entry frees and looked up again.
DR-4    Waiting slots read with record 0, ``OTU_COUNT`` of 8 or 4: 8 + B   bench figure ``flit_to_il_cycles`` (10); bench   closed at 8,
        cycles alone. A record behind a replay from the cache takes 11 at  run ``hit_follow`` (11 at 8 units) and ``make    open at 4
        8 units and 14 at 4, so the bound is missed at 4 units.            bench-units-4`` (14 at 4 units, a listed miss)
DR-5    Magnitude, then shift, then saturation.                            reference model check; bench run ``mirror``      closed
DR-6    Resynchronization marker and echo; flits before the echo dropped;  bench run ``core_reset``, with its ``apb_cut``    closed
        force pipelines share the reset; excess credits dropped and        trials
        counted. The core reset is held visible to the APB domain until
        it is acknowledged, so an APB access that it cuts ends with
        ``pslverr`` and is never carried out after it.
DR-7    Tag sweep after each core reset with lookups held; clock gates     own check ``xprop`` at both levels; sign-off     closed
        enabled during reset.                                              gatesim at both levels (synthesized and final
                                                                           netlists from three random starts and all ones)
DR-8    Node buffer turned R90 at 53% in a 2:1 lane, else 2:1 at the       run record *Lane floorplan trial*; floorplan     closed
        upright height with the utilization listed.                        check (utilization pending)
DR-9    An 8 to 10 um strip at the east edge with a tap column and the     top floorplan check; top sign-off placement,     closed
        port buffers.                                                      electrical and slack (run record *First full
                                                                           pass*)
DR-10   Each lane's crossbar register sits beside that lane.               top placed timing (+74 ps); flat timing of the   closed
                                                                           tile (crossings met by 482.8 ps at slow)
R2-1    ``fill_index`` on the fill port; only the missed record names      bench run ``tags``; message model                closed
        slots, later siblings are written at their own index.
R2-2    Waiting slots read as record 0 leaves the unpacker, in the cycle   bench run ``contention``; both models            closed
        that closes the entry.
R2-3    ``evt_ready`` removed; one always-accepting event register per     bench run ``contention``; message model          closed
        slot at the top.
R2-4    Tag from each record's own ID; a header format bit selects two     bench runs ``tags`` and ``wide``                 closed
        full records a flit.
R2-5    ``CTRL.invalidate`` clears the lanes' valid bits and sweeps the    bench run ``invalidate``                         closed
        cache tags, with a completion status.
R2-6    Replays are never abandoned; a second follows B cycles behind the  bench run ``replay``; pipeline model             closed
        first.
R3-1    Text fixed: the pins lie on one long (84 um) edge on M4.           top and lane floorplan checks (macro             closed
                                                                           orientation, pins toward their logic)
R3-2    A 20 um APB band at the north edge and a 24 um request band at     top floorplan check (halos, pins); run record    closed
        the south edge are stated; the macros stand between them.          *Top outline trial at 1.5:1*
R3-3    The specification raises the response input delay alone, so        revision sign-off ``sdc`` (``rsp_ready`` at      closed
        ``rsp_ready`` keeps 500 ps; the plan now says so.                  500 ps in the locked limits)
R3-4    The column rounds up to 1,392 rows of 0.27 um, so the core is      top floorplan check (aspect 1.500:1)             closed
        375.84 um; the plan now says so.
R4-1    The core height is the taller of the cache column (308 um) and     top floorplan check (halos, aspect 1.504:1,      closed
        the lane column (284.9 um); the spare height lies at the ends of   channels 5.98 um); top sign-off macros; run
        the lane column, the lanes 6 um apart, the tag macro midway.       record *Top around the two-bank lanes*
R4-2    4 mW a bank in the locked limits and the plan.                     lane sign-off power and ir (24.219 mW; 0.49%     closed
                                                                           and 0.45% of 1.5%); run record *Lane power
                                                                           and static drop from the sign-off*
R4-3    The locked comment gives 7,548 to 7,838 um2.                       floorplan check ``lane_utilization`` (53.0%,     closed
                                                                           7,692 um2); sign-off goals (8,100 um2)
R4-4    The plan names each bank's face: ``u_bank_high`` MY with pins      lane floorplan check (macro orientation, faces   closed
        east, ``u_bank_low`` R0 with pins west, one shared channel.        into the banks' channel); lane sign-off routing
R4-5    The west pins are on M6 over the banks, their port buffers in      lane floorplan check (pins); lane sign-off       closed
        rows 4 um wide west of the banks, the fill register in and         routing (0 violations); run record *Lane
        beside the channel.                                                floorplan with the node buffer in two banks*
R4-6    The channel's rows take supply from the M5 strap pair inside it;   lane sign-off grid                               closed
        the plan says so.
R4-7    Text fixed: data leave over the banks on M6 and out of the         lane sign-off routing                            closed
        channel's ends on M3 and M5.
R4-8    The plan names the bits of each bank; no read multiplexer,         bench (all runs, both levels); lane              closed
        records written whole.                                             equivalence; lane sign-off equiv and rtl
R4-9    Release 1.1 rebuilds the revision on its own base and freezes      revision sign-off frozen at both levels; own     closed
        that base with its RTL.                                            checks of the revision
R4-10   Text fixed: 35.2 um in all, 17.6 um at each end.                   top floorplan check (lane column, channels)      closed
R4-11   The plan cites the lane's sign-off limits for the goal.            lane sign-off goals                              closed
R4-12   Text fixed: the lanes face the east edge across the 9 um strip.    top floorplan check (lane column 10.08 um from   closed
                                                                           the east edge)
R5-1    No allotment over the four leaves kept every leaf 0.5 ps inside 5  ECO clock check on the placed database at SS and closed
        ps, so the new flops take one new leaf buffer under the leaves'    FF (existing flops 2.52 / 2.67 ps at most, 800
        parent, beside its sibling; the moved pulse registers take a leaf  MHz / grade); sign-off clocks
        near their new place (*Skid-slice ECO of release 1.4*).
R5-2    Both pulse registers move into the request region; ``req_ready``   request cone check (36 endpoints, farthest 37.1  closed
        reaches 36 registers, all in the port.                             / 36.2 um); sign-off slack
R5-3    The ECO runs on each grade's base alone; each revision is made     revision sign-off frozen and own disturbance     closed
        from the new base by the unchanged revision script.                check at both grades
R5-4    Plan corrected: the patch adds 173 cells.                          record *Skid-slice ECO of release 1.4*           closed
R5-5    The new flops take two new scan-enable buffers.                    sign-off electrical                              closed
R5-6    The new flops join the chains that hold the output register, so    scan shift of the final netlists (chain lengths  closed
        that those chains end within one flop of each other.               in the integration notes)
R5-7    The revision clocks check names flops present in one database      revision clocks check and its one-sided case;    closed
        alone; the ECO clock check declares the skid register's flops new  ECO clock check (33 new flops named); sign-off
        and the pulse registers moved.                                     frozen
R5-8    The scan shift is simulated on the ECO's final netlists.           scan shift of the final netlists                 closed
R5-9    A scoreboard of the requests in the order formed.                  bench; its deliberate swap fails                 closed
R5-10   The interface document follows the RTL (*Response port*, *Request  interface                                        closed
        port*).
======= ================================================================== ================================================ ==========
