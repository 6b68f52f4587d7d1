# Macro row along the north edge of the core
set bank_count $::env(BANK_COUNT)
set channel $::env(CHANNEL_WIDTH)
set back_gap $::env(BACK_GAP)
set core [$block getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]

proc snap_up {value step origin} {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-9)}]
}

proc snap_down {value step origin} {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-9)}]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# Find the macros by master and RTL instance name
set queue_macros [dict create]
set table_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp \
      {^u_queue_buffer\.gen_column\[(\d+)\]\.u_column\.gen_bank\[(\d+)\]\.u_ram\.u_macro$} \
      $name -> column bank]} {
    dict set queue_macros $column,$bank $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_deferred_ack\.u_table_(lo|hi)\.u_macro$} $name -> half]} {
    dict set table_macros ack_$half $inst
  } elseif {$master eq "fakeram7_128x64" && $name eq "u_replay.u_table.u_macro"} {
    dict set table_macros replay $inst
  } else {
    utl::error FLW 10 "macro $name ($master) is not part of the planned macro row"
  }
}
if {[dict size $queue_macros] != 4 * $bank_count || [dict size $table_macros] != 3} {
  utl::error FLW 11 "found [dict size $queue_macros] queue and [dict size $table_macros] table\
    macros, expected [expr {4 * $bank_count}] and 3"
}

lassign [macro_size fakeram_256x64] queue_width queue_height
lassign [macro_size fakeram7_256x32] ack_width ack_height
lassign [macro_size fakeram7_128x64] replay_width replay_height

# Each column is ceil(BANK_COUNT/2) rows of a mirrored macro (pins east), a
# channel, and an R0 macro (pins west). Bank b sits in row b/2, side b%2.
set rows [expr {($bank_count + 1) / 2}]
set column_width [expr {2 * $queue_width + $channel}]
set ack_column [expr {$bank_count != 3}]
if {$ack_column} {
  set row_width [expr {2 * $ack_width + $channel + $back_gap + 4 * $column_width + 3 * $back_gap}]
} else {
  set row_width [expr {4 * $column_width + 3 * $back_gap}]
}
set row_height [expr {$rows * $queue_height}]
if {$row_width > $core_ux - $core_lx} {
  utl::error FLW 12 [format "macro row is %.2f um wide, the core only %.2f um at BANK_COUNT %d" \
    $row_width [expr {$core_ux - $core_lx}] $bank_count]
}
if {$row_height > 0.8 * ($core_uy - $core_ly)} {
  utl::error FLW 13 [format "macro row is %.2f um tall, over 80%% of the core height" $row_height]
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [microns $x] - [$box xMin]}] [expr {2 * [microns $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Every channel edge is on the site grid from the core edge, so the row pieces
# that tapcell cuts end exactly at the macros. y is snapped to 2.16 um from
# the die origin.
set site 0.054
set row_bottom $core_uy
set columns {}
set blockages {}
set x $core_lx

if {$ack_column} {
  set ack_y [snap_down [expr {$core_uy - $ack_height}] 2.16 0]
  set ack_left [snap_up [expr {$x + $ack_width}] $site $core_lx]
  set ack_right [snap_up [expr {$ack_left + $channel}] $site $core_lx]
  place_macro_at [dict get $table_macros ack_lo] [expr {$ack_left - $ack_width}] $ack_y MY
  place_macro_at [dict get $table_macros ack_hi] $ack_right $ack_y R0
  # The replay table sits two grid steps below the ack table. Abutting, the
  # ack table's lowest M4 pin came 20 nm from the replay macro's edge, and the
  # router left an M4 spacing violation there. With one step, the row halos
  # left a short row under ack_hi whose VDD rail no strap reached.
  set replay_y [snap_down [expr {$ack_y - $replay_height - 3.0}] 2.16 0]
  set replay_edge [snap_up [expr {$x + $replay_width}] $site $core_lx]
  place_macro_at [dict get $table_macros replay] [expr {$replay_edge - $replay_width}] $replay_y MY
  lappend columns [list u_deferred_ack $ack_left $ack_y $ack_right $core_uy]
  set x [snap_up [expr {$ack_right + $ack_width}] $site $core_lx]
  lappend blockages [list $x $ack_y [expr {$x + $back_gap}] $core_uy]
  set x [snap_up [expr {$x + $back_gap}] $site $core_lx]
}

for {set column 0} {$column < 4} {incr column} {
  set channel_left [snap_up [expr {$x + $queue_width}] $site $core_lx]
  set left_x [expr {$channel_left - $queue_width}]
  set right_x [snap_up [expr {$channel_left + $channel}] $site $core_lx]
  set row_y {}
  set y $core_uy
  for {set row 0} {$row < $rows} {incr row} {
    set y [snap_down [expr {$y - $queue_height}] 2.16 0]
    lappend row_y $y
  }
  set bottom $y
  set row_bottom [expr {min($row_bottom, $bottom)}]
  set right_bottom [lindex $row_y [expr {$bank_count / 2 - 1}]]
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    set y [lindex $row_y [expr {$bank / 2}]]
    if {$bank % 2 == 0} {
      place_macro_at [dict get $queue_macros $column,$bank] $left_x $y MY
    } else {
      place_macro_at [dict get $queue_macros $column,$bank] $right_x $y R0
    }
  }

  # At three banks the table macros take the empty right-hand positions
  if {!$ack_column && $column < 3} {
    set y [lindex $row_y 1]
    set inst [dict get $table_macros [lindex {ack_lo ack_hi replay} $column]]
    if {$column == 2} {
      set y [snap_down [expr {$y + $queue_height - $replay_height}] 2.16 0]
    }
    place_macro_at $inst $right_x $y R0
  }

  lappend columns [list u_queue_buffer.gen_column\[$column\].u_column \
    $channel_left $bottom $right_x $core_uy]
  set x [snap_up [expr {$right_x + $queue_width}] $site $core_lx]
  # With an odd bank count the lowest right-hand slot stays empty and its rows
  # join the channel, so the blockage stops at the last right-hand macro.
  if {$column < 3} {
    lappend blockages [list $x $right_bottom [expr {$x + $back_gap}] $core_uy]
    set x [snap_up [expr {$x + $back_gap}] $site $core_lx]
  }
}
set row_width [expr {$x - $core_lx}]
set row_height [expr {$core_uy - $row_bottom}]

foreach box $blockages {
  lassign $box x1 y1 x2 y2
  if {$x2 > $x1} {
    odb::dbBlockage_create $block [microns $x1] [microns $y1] [microns $x2] [microns $y2]
  }
}

# Soft blockages at the channel mouths keep global placement from packing them
# full. The legalizer ignores them, so taps and overflow may still sit there.
foreach column $columns {
  lassign $column name x1 y1 x2 y2
  set mouth [odb::dbBlockage_create $block [microns $x1] [microns [expr {$y1 - $::env(MOUTH_DEPTH)}]] \
    [microns $x2] [microns $y1]]
  $mouth setSoft
}
