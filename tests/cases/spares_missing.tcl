# Bad input for scripts/check_spares.tcl: a planned spare removed
odb::dbInst_destroy [$block findInst spare_00_or2]
