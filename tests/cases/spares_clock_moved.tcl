# Bad input for scripts/check_spares.tcl: a spare flop clocked from its tie in place of its clock net
set iterm [[$block findInst spare_00_dff] findITerm CLK]
$iterm disconnect
$iterm connect [$block findNet spare_00_lo0]
