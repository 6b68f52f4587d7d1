# Bad input for scripts/check_spares.tcl: one spare input left open
[[$block findInst spare_00_nand2] findITerm A] disconnect
