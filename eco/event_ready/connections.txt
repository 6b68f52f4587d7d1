# Pin moves of the release 1.4 fix on the release 1.3 database, in the
# order applied: instance, pin, and the net that the pin joins. A net is
# named by a pin that is on it in the start database, or as +NAME for a
# new net.

# Table clear done, from init_active_q (u_deferred_ack.g_0 inverts the
# flop's QN), inverted and buffered beside the flop
spare_50_inv	A	u_deferred_ack.g_0/Y
spare_50_inv	Y	+eco_table_clear_done_a
spare_50_buf	A	+eco_table_clear_done_a
spare_50_buf	Y	+eco_table_clear_done

# The read side of the event FIFO waits for it
spare_04_and2	A	u_rx_events.u_fifo.u_rd_run_sync.g_2/Y
spare_04_and2	B	+eco_table_clear_done
spare_04_and2	Y	+eco_rd_run_d
u_rx_events.u_fifo.u_rd_run_sync.stage1_q_reg	D	+eco_rd_run_d
