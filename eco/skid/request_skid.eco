# Release 1.4: the request port's skid slice, as a netlist patch on release 1.3's top.
#
# One patch serves release 1.3's synthesized netlist and its routed database at both grades (eco/skid/patch.py
# applies it to a netlist, and writes the same edits for the routed database). It names existing logic only by
# the request port's registers, the core reset synchronizer and the req_ready port, so it does not depend on how
# synthesis built the cones in between.
#
# The idea (plan, Release 1.4 change): the existing logic of the request port computes, for each register of the
# output register, its next state when it loads, with "load" = !req_valid | req_ready. Fed with !skid_valid in
# place of req_ready, the same logic loads when !(req_valid & skid_valid): formation takes a beat only while the
# skid register is empty. Its next states become the offered beat, which the new cells steer into the output
# register (when that loads and the skid register is empty) or into the skid register (when the output does not
# load), and the skid register empties into the output register when the output is taken. req_ready then reaches
# only the new select logic of the output register, the skid valid bit and the two pulse registers.
#
# Lines:
#   ref NET pin INSTANCE/PIN     the net on that pin before the patch (INSTANCE may end in *, one match)
#   ref NET port PORT            the net that the port drives, behind its port buffer where it has one
#   cell INSTANCE CELL PIN=NET.. a new cell; its output nets are new
#   loads FROM TO                every pin that the net FROM drives, except the new cells', moves to TO
#   connect INSTANCE/PIN NET     an existing pin moves to NET
#   sweep                        cells left driving nothing are removed
#   for VAR in FIRST..LAST       the indented lines once for each value; {VAR} and {VAR-32} are replaced
# Polarity: every flop is a DFFHQN (only QN out) that stores its register's value, as synthesis maps them, so a
# register's value is its QN inverted.

ref ready   port req_ready
ref reset   pin  u_core_reset_sync.stage2*/QN
ref valid_n pin  u_req.req_valid*/QN
ref offer_valid pin u_req.req_valid*/D
for bit in 32..63
    ref offer[{bit}] pin u_req.req_data[{bit}]*/D
    ref data_n[{bit}] pin u_req.req_data[{bit}]*/QN

# the skid valid bit: full while the output is not taken and it was full or a beat was offered
cell u_req.skid_valid DFFHQNx1_ASAP7_75t_L CLK=clk D=u_req.eco_skid_valid_d QN=u_req.eco_skid_empty
cell u_req.eco_skid_full_cell INVx2_ASAP7_75t_L A=u_req.eco_skid_empty Y=u_req.eco_skid_full

# load = !req_valid | req_ready; the output register's selects, reset folded in
cell u_req.eco_load_cell OR2x2_ASAP7_75t_L A=valid_n B=ready Y=u_req.eco_load
cell u_req.eco_hold_cell NOR2x1_ASAP7_75t_L A=valid_n B=ready Y=u_req.eco_hold
cell u_req.eco_skid_valid_next_cell AND2x2_ASAP7_75t_L A=u_req.eco_hold B=offer_valid Y=u_req.eco_skid_valid_d
cell u_req.eco_take_skid_cell NOR3x1_ASAP7_75t_L A=u_req.eco_hold B=u_req.eco_skid_empty C=reset Y=u_req.eco_take_skid
cell u_req.eco_take_offer_cell AND2x2_ASAP7_75t_L A=u_req.eco_load B=u_req.eco_skid_empty Y=u_req.eco_take_offer
cell u_req.eco_keep_cell NOR2x1_ASAP7_75t_L A=u_req.eco_load B=reset Y=u_req.eco_keep

# the output register's valid bit
cell u_req.eco_valid_cell INVx1_ASAP7_75t_L A=valid_n Y=u_req.eco_valid
cell u_req.eco_valid_next_cell AO222x2_ASAP7_75t_L A1=u_req.eco_take_skid A2=u_req.eco_skid_full B1=u_req.eco_take_offer B2=offer_valid C1=u_req.eco_keep C2=u_req.eco_valid Y=u_req.eco_valid_d

# the meaningful bits: the skid register and the output register's next state
for bit in 32..63
    cell u_req.skid_data[{bit-32}] DFFHQNx1_ASAP7_75t_L CLK=clk D=u_req.eco_skid_d[{bit-32}] QN=u_req.eco_skid_qn[{bit-32}]
    cell u_req.eco_skid_cell[{bit-32}] INVx1_ASAP7_75t_L A=u_req.eco_skid_qn[{bit-32}] Y=u_req.eco_skid_q[{bit-32}]
    cell u_req.eco_skid_next_cell[{bit-32}] AO22x1_ASAP7_75t_L A1=u_req.eco_skid_full A2=u_req.eco_skid_q[{bit-32}] B1=u_req.eco_skid_empty B2=offer[{bit}] Y=u_req.eco_skid_d[{bit-32}]
    cell u_req.eco_data_cell[{bit}] INVx1_ASAP7_75t_L A=data_n[{bit}] Y=u_req.eco_data[{bit}]
    cell u_req.eco_data_next_cell[{bit}] AO222x2_ASAP7_75t_L A1=u_req.eco_take_skid A2=u_req.eco_skid_q[{bit-32}] B1=u_req.eco_take_offer B2=offer[{bit}] C1=u_req.eco_keep C2=u_req.eco_data[{bit}] Y=u_req.eco_data_d[{bit}]

# transfers, counted a cycle later: req_valid & req_ready & kind (req_data[63:62]), cleared in reset
cell u_req.eco_running_cell INVx1_ASAP7_75t_L A=reset Y=u_req.eco_running
cell u_req.eco_fetch_pulse_cell AND5x1_ASAP7_75t_L A=ready B=u_req.eco_valid C=data_n[63] D=data_n[62] E=u_req.eco_running Y=u_req.eco_fetch_pulse_d
cell u_req.eco_group_pulse_cell AND5x1_ASAP7_75t_L A=ready B=u_req.eco_valid C=data_n[63] D=u_req.eco_data[62] E=u_req.eco_running Y=u_req.eco_group_pulse_d

# the existing logic sees an empty skid register where it saw req_ready
loads ready u_req.eco_skid_empty

connect u_req.req_valid*/D u_req.eco_valid_d
for bit in 32..63
    connect u_req.req_data[{bit}]*/D u_req.eco_data_d[{bit}]
connect u_req.fetch_pulse*/D u_req.eco_fetch_pulse_d
connect u_req.group_pulse*/D u_req.eco_group_pulse_d

sweep
