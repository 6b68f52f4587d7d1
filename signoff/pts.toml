# Sign-off configuration of pts, release 1.0
include = "signoff/pts.common.toml"
design = "design.json"

# Flow checkpoints: the synthesized netlist, and the routed and filled
# database after its ECO, with its GDS
[files]
synth = "build/pts/1_synth.v"
odb = "build/pts/11_eco.odb"
gds = "build/pts/11_eco.gds"
