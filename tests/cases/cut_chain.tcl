# Bad input for scripts/check_floorplan.tcl: the first flop of chain 5 takes
# its scan input from its own output again, as before stitching.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[5]}] getNet]
set flop ""
for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
  if {$net eq ""} {
    break
  }
}
if {$flop eq ""} {
  error "scan_in\[5\] reaches no scan input"
}
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
write_db $::env(CASE_OUT)
