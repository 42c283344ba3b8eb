# PIN ACCESS CATALOG
# Sourced by the trunk route stage (flow/trunk_routing.tcl) and by every detailed route that
# holds the trunks (flow/trunk_hold.tcl). The global route already stores a
# pin access catalog in the database, and each detailed route writes its own back. With the
# trunks held as special nets, a detailed route on the trunk stage's database reached 0 markers
# and then crashed while writing its access points back (signal 11 in dbITerm::setAccessPoint);
# why was not traced. With the catalog cleared before the route, the next route around the held
# trunks wrote its database (runs, Clock trunks routed ahead of the signal nets). Each of the
# trunk stage's two sessions clears the stored catalog right after reading its database, and
# each later stage before each detailed route, so that the router computes the access of every instance again, as on a freshly placed
# database. No shape changes. A catalog left after the clear stops the stage.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set slots 0
  set stored 0
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index >= 0} {
      incr stored
      if {$index + 1 > $slots} { set slots [expr {$index + 1}] }
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
        incr pins
      }
    }
  }
  # What is left (the ports' access points) goes one by one, read again after the clear.
  set ports 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr ports
  }
  if {[llength [$block getAccessPoints]]} {
    error "pin access catalog: [llength [$block getAccessPoints]] access points left after the clear"
  }
  puts "pin access catalog cleared: $stored instances with stored access ($slots slots),\
    $pins master pins, $ports further access points"
}
