Reading of the base before the freeze
=====================================

The routed base (the lane of commit fcb4504 and the top at 1.5:1 of commit
e7a0657) was read as a block's reviewer would: the worst paths of each level
and of the flat tile, the port registers against their pins, and the clock
tree. It was then timed with the revision's budgets, to find what the
revision has to fix. Figures are the flow's own (its extraction and the
slow and fast corners) unless a line names the flat timing check.

Worst paths
-----------

=========== ========= ================================================================ =========
level       check     path                                                             slack
=========== ========= ================================================================ =========
lane        setup     ``units[2].u_otu.distance[25]`` to ``units[2].u_otu.sum[20]``    +78.7 ps
lane        hold      ``fill_index[4]`` to ``u_fill.word_index[4]``                    +7.5 ps
top         setup     ``u_cache.fill_head[1]`` to lane 0's ``fill_data[115]`` register +202.9 ps
top         hold      ``pwdata[9]`` to ``u_apb.access_write_data[9]``                  +12.2 ps
tile, flat  setup     the lane's opening-test path above, in ``u_lane0``               +78.7 ps
tile, flat  hold      a scan-in pin in ``u_lane3``'s test array (func mode, fast)      +9.1 ps
=========== ========= ================================================================ =========

The lane's setup path is the opening-test unit's distance-to-sum step,
which the plan fixes at one cycle. The lane's hold path is an input with
the budget's 0 ps minimum; at the top the same pin is driven by the
crossbar register beside the lane, and the flat check reads that crossing
at +55.1 ps. Nothing here needed a change.

Port registers
--------------

The farthest register on each port's timing paths, measured from the pin's
centre to the register's centre (Manhattan):

================ ========= ============ =========================================
port group       base      revision     farthest register (base)
================ ========= ============ =========================================
``rsp_data``     31.2 um   31.2 um      ``u_rsp.flit_data[250]``
``rsp_valid``    35.8 um   35.8 um      the response clock gate
``rsp_ready``    42.4 um   42.4 um      ``u_rsp.rsp_ready``
``req_data``     35.6 um   38.5 um      ``u_req.req_data[32]``
``req_valid``    6.4 um    49.5 um      ``u_req.req_valid``
``req_ready``    220.6 um  223.7 um     ``u_req.slot_state[8]``
APB              51.6 um   51.6 um      ``u_apb.access_address[2]``
``rst_n``        11.2 um   11.2 um      the core reset synchronizer
================ ========= ============ =========================================

The interaction-list ports and scan ports connect to the lanes directly,
so their figure is the distance to a lane's centre and says nothing about
registers. One finding stands out: ``req_ready`` is not captured at the
pin. It feeds the request register's enables and the slot and miss state
across the west strip, 220 um away. It meets its 600 ps budget with
226.6 ps to spare in the base and 226.6 ps in the revision, so the base is
left as it is, because the RTL is frozen. A later RTL revision should
register it at the pin.

Clock tree
----------

At the top, the skew report's worst pair is a crossbar register (353 ps of
latency) against lane 2's clock pin (143 ps). The lane's own tree adds
about 177 ps behind that pin, which the top's tree allows for, so the flat
check reads 34.7 ps of skew over 21,728 flops of the top and the four
lanes at the slow corner and 22.2 ps at the fast corner, with 359.8 ps of
insertion. In the lane, the worst pair is a clock gate's clock pin, which
sits early in the tree, and its registers. Neither is a defect.

The top carries 1,497 hold buffers in 17,639 cells. Their cause was not
traced here.

Timed with the revision's budgets
---------------------------------

The routed top was timed with the revision's constraints (response in
680 ps, interaction lists out 625 ps), and the flat tile with its flat
timing check in both corners of the functional mode.

=================================== ============= =================
paths                               base budgets  revision budgets
=================================== ============= =================
``rsp_valid``, ``rsp_data`` in      +457.3 ps     +277.3 ps
``il*_valid``, ``il*_data`` out     +481.4 ps     +356.4 ps
worst of the top                    +202.9 ps     +202.9 ps
flat tile, setup at slow            +78.7 ps      +78.7 ps
flat tile, hold at fast             +9.1 ps       +9.1 ps
=================================== ============= =================

No path fails with the revision's budgets, at the top or flat. The response
register sits at the pins, and the lane's interaction-list outputs were
already budgeted with the revision's 625 ps. The revision's work list is
therefore the request bus alone: its pins move to the south edge, and its
port buffers follow them.

The base figures in the first column are the revision's figures plus the
change of budget (180 ps and 125 ps), not a separate run.
