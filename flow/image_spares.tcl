# Placement picture of the whole die at 5 pixels a micron, for
# flow/mark_spares.py to mark the spares on
read_db $::env(IMAGE_ODB)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width [expr {int(round(5 * ([$die xMax] - [$die xMin]) / double($dbu)))}] \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
set stream [open $::env(IMAGE_PNG).area w]
puts $stream $area
close $stream
