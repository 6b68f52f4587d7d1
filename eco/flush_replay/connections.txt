# Pin moves of the release 1.5 fix on the release 1.4 database, in the
# order applied: instance, pin, and the net that the pin joins. A net is
# named by a pin that is on it in the start database, or as +NAME for a
# new net.

# Descriptor stages 0 and 1: the hold term's flit input (the flag's QN)
# tied low, so the term holds valid only while tx_flush is 0
u_framer.g_2289	A1	spare_23_tie1/L
u_framer.g_2277	A1	spare_23_tie1/L

# Descriptor stage 2: the hold term's input tx_flush AND flit becomes
# tx_flush, the complement of g_280's NOT tx_flush. The net of g_280's input
# runs on M5, so its output feeds a spare inverter instead.
spare_23_inv	A	u_framer.g_280/Y
spare_23_inv	Y	+eco_tx_flush
u_framer.g_2240	D	+eco_tx_flush

# replay_turn: the hold term's QN input becomes QN OR NOT replay_mode, so
# the flop loads 0 outside replay mode
spare_35_or2	A	u_scheduler.replay_turn_reg/QN
spare_35_or2	B	u_scheduler.replay_mode_reg/QN
spare_35_or2	Y	+eco_replay_turn_hold
u_scheduler.g_1961	A	+eco_replay_turn_hold
