# Sign-off configuration of pts, release 1.4: the event port waits for the
# deferred-ack table clear, a metal-only change of the release 1.3 database
include = "signoff/pts.common.toml"
design = "build/pts_event_ready/src/design.json"

# The patched RTL's netlist, so that equivalence proves the layout against
# the 1.4 function
[files]
synth = "build/pts_event_ready/1_synth.v"
odb = "build/pts_event_ready/13_event.odb"
gds = "build/pts_event_ready/13_event.gds"

# The 1.3 database with only pin moves on spare and existing cells and the
# changed nets' wires, routed on M2 to M4 (M1 for pin access)
[frozen]
start = "build/pts_spares/12_spares.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix: no cell is added, removed, moved or resized, and the changed nets are routed on M1 to M4 with every other net held, so V4 and everything above keep the 1.3 masks"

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

# Seven nets change pins: three new nets between the spares and the flop,
# the two tie nets that lose a spare input, init_active_q with its new load
# and the AND output whose load moves. The scratch route holds every other
# net, so the allowance is none.
[[goal]]
figure = "nets_rerouted"
max = 7
