# Synthesis of pts to ASAP7 (yosys -c)
yosys -import

set out $::env(OUT_DIR)
set top pts

# Liberty as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --top $top -j $::env(THREADS) \
  -G BANK_COUNT=$::env(BANK_COUNT) {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Coarse synthesis per instance
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# slang gives every instance its own module, named TYPE$PATH. We keep that list
# because the flat netlist no longer says which module a cell came from.
tee -q -o $out/1_synth.instances.txt ls

# Register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops and logic
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) {*}$liberty {*}$dont_use
opt_clean
yosys rename -enumerate -pattern g_% t:*_ASAP7_*

# Flatten once mapped, so every cell name starts with its instance path.
# bank_column asks to be kept whole so its registers are not merged with the
# other columns'; mapping per instance already keeps them apart.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Reports
set all_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend all_libs -liberty $lib
}
set stat_file $out/reports/1_synth_stat.txt
tee -q -o $stat_file stat {*}$all_libs

set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 slvt 0 rvt 0 lvt 0]
set areas [dict create cells 0.0 flops 0.0 macros 0.0]
set stream [open $stat_file]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    continue
  }
  if {![string match *_ASAP7_75t_* $cell] && ![string match fakeram* $cell]} {
    continue
  }
  # stat rounds large areas to two digits, so take the area from Liberty
  set area [expr {$count * [rtlil::get_attr -mod -string $cell area]}]
  if {[string match fakeram* $cell]} {
    dict incr counts macros $count
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict incr counts cells $count
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {^(DFF|SDF|ASYNC)} $cell]} {
    dict incr counts flops $count
    dict set areas flops [expr {[dict get $areas flops] + $area}]
  }
  if {[string match ICG* $cell]} {
    dict incr counts clock_gates $count
  }
  switch -glob $cell {
    *_75t_SL { dict incr counts slvt $count }
    *_75t_R  { dict incr counts rvt $count }
    *_75t_L  { dict incr counts lvt $count }
  }
}
close $stream

set summary [open $out/reports/1_synth_cells.txt w]
puts $summary "# Written by flow/synth.tcl at BANK_COUNT $::env(BANK_COUNT)"
puts $summary [format "%-26s %8s %12s" item count area_um2]
puts $summary [format "%-26s %8d %12.1f" "standard cells" [dict get $counts cells] [dict get $areas cells]]
puts $summary [format "%-26s %8d %12.1f" "flops" [dict get $counts flops] [dict get $areas flops]]
puts $summary [format "%-26s %8d %12s" "clock gates" [dict get $counts clock_gates] -]
puts $summary [format "%-26s %8d %12.1f" "macros" [dict get $counts macros] [dict get $areas macros]]
foreach vt {lvt rvt slvt} {
  set share [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]
  puts $summary [format "%-26s %8d %11.1f%%" "cells in [string toupper $vt]" [dict get $counts $vt] $share]
}
puts $summary [format "%-26s %8s %12.1f" "total area" - [expr {[dict get $areas cells] + [dict get $areas macros]}]]
close $summary
