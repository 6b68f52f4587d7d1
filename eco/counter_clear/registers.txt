# Registers whose next state the counter clear changes
u_pcie_ingress.stat_flit_drop
u_rx_events.stat_event_drop
u_config.read_drop_count
u_config.replay_count
u_config.stale_ack_count
