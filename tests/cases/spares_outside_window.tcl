# Bad input for scripts/check_spares.tcl: a spare moved 30 um east, out of its cluster's window
set inst [$block findInst spare_00_xor2]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 30 * $dbu}] $y
