# ROUTING HELPERS OF THE ECO STAGES
# A guide is kept as a list of its layer's name, its via layer's name (or ""), its box and its
# congestion flag, so that it can be copied between databases.

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

proc guides_restore {net guides} {
  set tech [ord::get_db_tech]
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    set via [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}

# A detailed route that returns "" when it ends, or its error followed by the pins that its
# output names as having no access point (DRT-1231). The error itself reads only "DRT-1231",
# and the log file is not yet written when it is caught, so the output is taken as a string.
proc detailed_route_named {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set output [utl::teeStringEnd]
  if {!$failed} { return "" }
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { lappend pins $pin }
  return [join [list $message {*}$pins]]
}

# Nets named in a router error: every word of the message that is a pin, a port or a net.
proc nets_in_message {message} {
  set nets [dict create]
  foreach word [split $message " \t\n(),"] {
    set word [string trimright $word ".:"]
    if {$word eq ""} continue
    set net NULL
    set iterm [[block] findITerm $word]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {[set bterm [[block] findBTerm $word]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [[block] findNet $word]
    }
    if {$net ne "NULL" && $net ne ""} { dict set nets [$net getId] $net }
  }
  return [dict values $nets]
}

# The router prints a net's name with fewer escapes than the database keeps (a clock net
# that the tree builder named after a hierarchical net keeps "\/" in the database), so names
# are matched with every backslash taken out.
proc find_net_unescaped {name} {
  global unescaped_nets
  if {![info exists unescaped_nets]} {
    set unescaped_nets [dict create]
    foreach net [[block] getNets] { dict set unescaped_nets [string map {\\ ""} [$net getName]] $net }
  }
  set key [string map {\\ ""} $name]
  return [expr {[dict exists $unescaped_nets $key] ? [dict get $unescaped_nets $key] : "NULL"}]
}

# The router's violation report: one "violation type:" line a marker, then its sources
# ("srcs: net:NAME ..."). Returns the marker count, the signal nets named and the markers that
# name no signal net. A line of another form, or a net name that the database lacks, stops the
# stage.
proc drc_report_nets {file} {
  if {![file exists $file]} { error "router violation report $file does not exist" }
  set in [open $file]
  set markers 0
  set unnamed 0
  set nets [dict create]
  set named 1
  foreach line [split [read $in] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type:} $line]} {
      if {!$named} { incr unnamed }
      incr markers
      set named 0
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [find_net_unescaped $name]
        if {$net eq "NULL"} { close $in; error "router violation report names net $name, which the database lacks" }
        # A supply net is special wiring, which the router does not take up.
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getId] $net
        set named 1
      }
    } elseif {![regexp {^\s*(bbox|congestion|comment)} $line]} {
      close $in
      error "router violation report $file: unread line: $line"
    }
  }
  close $in
  if {$markers && !$named} { incr unnamed }
  return [list $markers [dict values $nets] $unnamed]
}
