# Sign-off configuration of pts, release 1.3: spare cells placed and tied on
# the release 1.2 database (the 1.1 function), which they do not change
include = "signoff/pts.common.toml"
design = "build/pts_counter_clear/src/design.json"

# The 1.1 netlist is still the function that the database must prove
[files]
synth = "build/pts_counter_clear/1_synth.v"
odb = "build/pts_spares/12_spares.odb"
gds = "build/pts_spares/12_spares.gds"

[frozen]
start = "build/pts_counter_clear/repair/11_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new; each spare flop is a new sink of the clock net that the plan gives it, and no other cell of the clock tree or of the netlist changes"

# Goals from the plan in the specification, set before the run
[[goal]]
figure = "cells_added"
max = 960

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 128 tie nets and 58 clock nets gain pins. The router also moves neighbours
# near each new cell's pins, so one more net is allowed a new cell (960).
[[goal]]
figure = "nets_rerouted"
max = 1146
