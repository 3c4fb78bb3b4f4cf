# Legalization of new and changed cells on a routed database

# Lock every cell that the last stage placed, so that detailed placement
# moves only the cells added or resized since; a routed cell that moved would
# leave its wires behind
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [[$inst getMaster] getName]]
    }
  }
  return $locked
}

# Free the locked cells that repair resized
proc release_resized {locked} {
  set count 0
  foreach entry $locked {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

proc unlock_cells {locked} {
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}
