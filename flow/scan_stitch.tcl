# Scan stitch on the globally placed database
source flow/common.tcl
read_db $::env(OUT_DIR)/4_place_global.odb

source scripts/scan_stitch.tcl

write_stage 5_scan_stitch
