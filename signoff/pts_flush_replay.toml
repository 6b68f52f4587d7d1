# Sign-off configuration of pts, release 1.5: a tx reset drops one-word
# packets in the framer, and every replay starts from ACK_QUANTUM as it
# stands; a metal-only change of the release 1.4 database
include = "signoff/pts.common.toml"
design = "build/pts_flush_replay/src/design.json"

# The patched RTL's netlist, so that equivalence proves the layout against
# the 1.5 function
[files]
synth = "build/pts_flush_replay/1_synth.v"
odb = "build/pts_flush_replay/14_flush.odb"
gds = "build/pts_flush_replay/14_flush.gds"

# The 1.4 database with only pin moves on spare and existing cells and the
# changed nets' wires, routed on M2 to M4 (M1 for pin access)
[frozen]
start = "build/pts_event_ready/13_event.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix: no cell is added, removed, moved or resized, and the changed nets are routed on M1 to M4 with every other net held, so V4 and everything above keep the 1.4 masks"

# Goals from the specification, set before the run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Ten nets change pins: the two new nets, both flit QN nets, the net of
# g_280's output and that of g_2239's, replay_turn's and replay_mode's QN
# nets, and the tie nets spare_23_lo1 and spare_35_lo0. The scratch route
# holds every other net, so the allowance is none.
[[goal]]
figure = "nets_rerouted"
max = 10
