# Supply connection

# Tie every supply pin to its net and stop on any left open
# global_connect passes over dont_touch cells (the hold delay chains and the spare cells), although they abut
# the rails, so the mark is lifted for the connection only.
proc connect_supplies {stage} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    utl::error FLW 930 "$stage: $floating supply pins are on no net"
  }
  puts "$stage: every supply pin is connected"
}
