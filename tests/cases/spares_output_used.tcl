# Bad input for scripts/check_spares.tcl: a spare output that drives another spare's input
set net [odb::dbNet_create $block spare_case_net]
[[$block findInst spare_00_inv] findITerm Y] connect $net
set iterm [[$block findInst spare_00_nand2] findITerm A]
$iterm disconnect
$iterm connect $net
