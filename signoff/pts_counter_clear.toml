# Sign-off configuration of pts, release 1.1: status counters that a write
# clears, as a functional ECO on the routed 1.0 database
include = "signoff/pts.common.toml"
design = "build/pts_counter_clear/src/design.json"

# The patched RTL's netlist, so that equivalence proves the ECO database
# against the new RTL, and the database after the patch and timing repair
[files]
synth = "build/pts_counter_clear/1_synth.v"
odb = "build/pts_counter_clear/repair/11_eco.odb"
gds = "build/pts_counter_clear/repair/11_eco.gds"

[frozen]
start = "build/pts/11_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the patch removes the 1.0 gates of the counters' next-state logic, which drive nothing once the new cones take their place"

# Goals of the ECO, estimated from the patch plan (reports/10_plan.txt)
# before the run. The plan copies 312 gates for the 80 counter bits, so we
# allow 312 and about 40 hold and repair buffers on the new paths.
[[goal]]
figure = "cells_added"
max = 360

# The 312 new gates' output nets, the 152 nets that they take as inputs,
# the counters' old input nets and the inputs of the removed gates come to
# about 475 changed nets. Run 11 moved a third as many neighbouring nets
# again, and each repair buffer adds two, so we allow 800.
[[goal]]
figure = "nets_rerouted"
max = 800
