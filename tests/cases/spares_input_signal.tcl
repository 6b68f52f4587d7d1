# Bad input for scripts/check_spares.tcl: one spare input on a functional net in place of its tie
set iterm [[$block findInst spare_00_nand2] findITerm B]
$iterm disconnect
$iterm connect [[[$block findInst u_config.link_enable_reg] findITerm D] getNet]
