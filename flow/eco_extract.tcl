# Parasitics of the routed and filled database for the ECO
# Extraction rewrites every net's wire in the database and drops the
# router's patches (78,038 of them on 29,534 nets in run 9). This session
# therefore writes only the SPEF, and the ECO reads it into a fresh copy.
source flow/common.tcl
read_db $::env(OUT_DIR)/10_final.odb

set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/11_eco_input.spef
