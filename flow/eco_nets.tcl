# Signal net names of the start database, for flow/eco_cones.py
read_db $::env(ECO_START_ODB)
set stream [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $stream [$net getName]
  }
}
close $stream
