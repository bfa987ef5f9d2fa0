Flat timing of the tile
=======================

``make check-flat-timing`` timed the tile flat on the final build of
22 December (``build/wfe_lane/6_final`` written at 15:18 and
``build/wfe_top/6_final`` at 15:21, by the run of ``make top-gds``). Each
of four sessions (``func`` and ``shift``, slow and fast) read one corner's
Liberty, the top's final netlist with the lane's final netlist under its four
instances, the top's SPEF and the lane's once for each instance
(``read_spef -path u_laneN``), and the mode's SDC with propagated clocks.
Every item passed in every session, and no timing miss was found.

The tile linked as 87,054 timed cells, with 2,178,370 fillers and taps as
empty boxes. Of 155 drivers without parasitics, none has a load (unused
``CON`` and ``SN`` outputs of adders, macro outputs that nothing reads); no
driver reaches its loads only in part, so the top's nets join the lane's at
the lane pins. Every endpoint is constrained apart from 23 APB input bits that
drive nothing. All 21,808 register clock pins (17 of them SRAMs) are on
propagated clocks.

========== ======== ======== ========= ========= ======== =========== ====== ======
session    setup    hold     crossing  crossing  clk skew clk         run    peak
           (ps)     (ps)     setup     hold      (ps)     insertion   time   memory
========== ======== ======== ========= ========= ======== =========== ====== ======
func slow  78.7     26.6     228.3     41.0      31.1     353.2       16 s   1.28 GB
func fast  341.1    9.1      482.0     13.7      24.3     219.6       18 s   1.25 GB
shift slow 411.4    26.6     5,378.3   41.0      31.1     353.2       14 s   1.28 GB
shift fast 811.1    9.1      5,632.0   13.7      24.3     219.6       13 s   1.26 GB
========== ======== ======== ========= ========= ======== =========== ====== ======

The limits are 100 ps of skew and 595 ps of insertion. Skew is taken on the
arrival midway between early and late; insertion is the latest late arrival,
derate included (327.8 ps midway at slow). ``pclk`` reaches 63 flops of the
top with 3.9 ps of skew and 76.8 ps of insertion at slow (3.0 and 45.0 at
fast). The four sessions ran side by side with two threads each and took
17 s on the wall clock and held about 5 GB together (peak memory is each
session's ``VmHWM``, in units of 2^30 bytes).

Worst paths
-----------

Setup at slow is the lane's own worst path, in lane 3:
``u_lane3/units[2].u_otu.distance[25]`` to ``units[2].u_otu.sum[20]``, 78.7 ps,
the same figure as the lane's final report (``6_final.summary.txt``). Hold at
slow is a scan path in lane 2 (``units[5].u_otu.sum[21]`` to the scan input
of ``units[2].u_otu.sum[21]``, 26.6 ps, also the lane's own figure), and at
fast one in lane 1 (``u_group.slots[0].words[4].member_word[75]`` to the scan
input of ``units[1].u_otu.sum[13]``, 9.1 ps). Setup at fast is
``req_ready`` to ``u_req.req_data[38]``, and in shift mode the APB path
``u_apb.access_address[1]`` to ``u_apb.read_data[16]`` on ``pclk``.

The worst paths across a lane's edge, by kind, in ``func`` (no path runs from
one lane to another, or from the top through a lane back to the top):

============= ======= ======= ======= ======= ==========================================================
kind          setup   setup   hold    hold    worst path (hold at fast; setup at slow)
              slow    fast    slow    fast
============= ======= ======= ======= ======= ==========================================================
top to lane   482.8   816.9   121.2   46.8    hold ``u_xbar.g_lane[3].u_port.fill_index[7]`` to
                                              ``u_lane3/u_fill.word_index[7]``; setup
                                              ``lane_reset_n[0]`` to ``u_lane0/u_walker.address[14]``
lane to top   738.8   958.9   79.5    34.6    hold ``u_lane0/u_ctrl.cnt_credit_error`` to
                                              ``u_xbar.g_lane[0].u_port.count_pulses[4]``; setup
                                              ``u_lane0/u_ctrl.evt_slot`` to ``...event_valid[0]``
port to lane  334.7   539.9   41.0    13.7    hold ``il0_credit`` to ``u_lane0/u_il.credit``; setup
                                              ``scan_in[11]`` to a scan input in lane 3
lane to port  228.3   482.0   74.6    29.1    hold ``u_lane1/u_il.output_entry[0]`` to ``il1_data[0]``;
                                              setup ``u_lane3/u_fill.word_data[52]`` to ``scan_out[11]``
============= ======= ======= ======= ======= ==========================================================

The register-to-register crossings keep more hold margin flat than the lane's
port budget gives: the lane alone meets hold by 7.5 ps at fast from
``fill_slots[1]`` (input delay 0 from the mean arrival), while the top's
``fill_*`` registers reach the lane's with 46.8 ps or more.

Clock arrival at the flops of ``clk`` by level, in ps (midway between early
and late; late is the latest late arrival), from ``func_slow.rpt``::

    kind  level      pins      min    mean     max  spread     late
    flop  top        3772    296.6   312.4   327.3    30.7    350.7
    flop  u_lane0    4489    310.1   318.7   327.3    17.3    352.4
    flop  u_lane1    4489    304.0   312.5   321.2    17.3    346.1
    flop  u_lane2    4489    310.5   319.1   327.8    17.3    353.2
    flop  u_lane3    4489    307.8   316.4   325.1    17.3    350.7
    earliest flop u_req.req_data[4]$_SDFFE_PP0P_/CLK (296.6), latest u_lane2/u_fill.word_data[32]$_DFF_P_/CLK (327.8)
    SRAM clock pins (not judged): 17, 290.3 to 309.5 against the flops' mean of 315.9; latest late 331.0

and from ``func_fast.rpt``::

    flop  top        3772    180.0   188.5   201.0    21.0    214.7
    flop  u_lane0    4489    185.5   192.1   198.7    13.2    213.1
    flop  u_lane1    4489    181.5   188.1   194.7    13.2    209.1
    flop  u_lane2    4489    188.0   194.6   201.2    13.2    216.1
    flop  u_lane3    4489    191.1   197.7   204.4    13.2    219.6

The lanes' trees agree within 7 ps of mean at slow, and the top's spread
(30.7 ps) sets the tile's. ``report_clock_skew`` reads 137.4 ps for ``clk``
at slow, because it takes a clock gate's input as the target and adds 38 ps
of uncertainty (less 19.1 ps of CRPR); it is shown in the reports and not
judged.

Bad inputs
----------

``make bad-flat-timing-spef`` (267 nets of the lane's node buffer dropped from
its SPEF) failed ``tile_parasitics_func_slow`` with 1,068 loaded drivers
without parasitics. ``make bad-flat-timing-latency`` (an ideal 700 ps at
``u_lane2/clk``) failed ``tile_clock_propagated``, ``tile_skew`` (403.4 ps),
``tile_insertion`` (700.0 ps) and the four slack items, the worst hold
-303.4 ps at ``il2_credit`` to ``u_lane2/u_il.credit``. Both targets passed.

Not checked
-----------

The typical corner was not timed, and both corners read the one ASAP7
extraction with coupling grounded, so crosstalk is not in these figures. The
SRAMs have typical views only (with 10% derates). Only the top's SDC was read;
the lane's holds no exception of its own today. In ``func`` mode the scan
inputs keep their hold checks, so the worst hold is a scan path. The SRAM
clock pins are listed and not judged. The sessions ran while others used the
machine (load about 6 of 15 cores), so the run times are a rough guide: a
second run took 17 to 18 s a session.
