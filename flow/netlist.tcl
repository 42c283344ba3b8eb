# UNREAD NETS
# Nets that nothing reads and that only buffers or tie cells drive, as {net drivers} pairs.
# Restitching and port moves leave such cells behind, and the netlist would print each one as a
# second driver of a port or as a floating branch.
proc unread_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || ![llength $drivers]} continue
    if {[llength [lsearch -all -inline -not -regexp [lmap d $drivers {[$d getMaster] getName}] {^(BUF|TIE)}]]} continue
    lappend found [list $net $drivers]
  }
  return $found
}

# Removes those cells and nets until none is left, and returns the number of cells removed.
proc remove_unread_drivers {} {
  set removed 0
  while {[llength [set unread [unread_nets]]]} {
    foreach entry $unread {
      lassign $entry net drivers
      foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
