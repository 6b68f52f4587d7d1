# Legalization with the channel fences lifted
# A few fenced cells get pushed out of their channel by the buffers that the
# tree and the repairs add there. They are pulled back in and legalized
# again, which takes seconds.
proc legalize_fenced {stage} {
  set fences [lift_fences]
  detailed_placement
  for {set round 0} {$round < 4} {incr round} {
    set outside [restore_fences $fences]
    if {$outside == 0} {
      return
    }
    utl::report "$outside fenced cells outside their channel, legalizing again"
    set fences [lift_fences]
    pull_into_fences $fences 2.16
    detailed_placement
  }
  set outside [restore_fences $fences]
  if {$outside > 0} {
    utl::error FLW 82 "$outside fenced cells ended outside their channel after $stage"
  }
}
