# CELL STATE
# {instance {master location}} of every instance, to find what a repair added, resized or moved.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend changed $inst
  }
  return $changed
}

# Cells that kept their master are locked while the new and resized ones are legalized, so only
# those move.
proc place_changed_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_legal_placement
}

# Signal nets on a new, resized or moved cell.
proc changed_nets {before} {
  set nets [dict create]
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Signal nets of every cell within distance (um) of a changed cell, clock nets left out.
proc nearby_nets {cells distance} {
  set block [ord::get_db_block]
  set margin [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set near 0
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# ROUTING OF AN ECO
# The changed nets lose their wires and are routed again, with the nets of the cells that touch a
# changed cell. Detailed routing can still stop with DRT-1231 on a pin of an untouched cell whose net it
# rips up to clear a violation. The cell is then written to the access file and the stage stops; make
# runs it again in a new session, which routes that cell's nets as well. A second detailed_route in the
# session that the error left behind ended the top's ECO at 875 violations that did not fall.
proc route_eco {changed nets drc_report access_file} {
  set block [ord::get_db_block]
  set routed [dict create]
  set stopped {}
  if {[file exists $access_file]} {
    set channel [open $access_file]
    set stopped [split [string trim [read $channel]] "\n"]
    close $channel
  }
  foreach name $stopped {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$access_file names $name, which is not found" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set routed [$net getName] $net
    }
  }
  foreach net [concat $nets [nearby_nets $changed 0.5]] {
    dict set routed [$net getName] $net
  }
  foreach net [dict values $routed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [llength $changed] cells new, resized or moved; [dict size $routed] nets unrouted"
  global_route -end_incremental
  global_connect
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} return
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
  set channel [open $access_file a]
  foreach {line pin} $pins {
    regexp {^(.*[^\\])/[^/]+$} $pin -> name
    if {[$block findInst $name] eq "NULL"} { error "DRT-1231 names $pin, whose cell $name is not found" }
    puts $channel $name
    puts "ECO: no access point on $pin, so the stage runs again with the nets of $name"
  }
  close $channel
  error "detailed routing stopped on a pin without access point"
}

proc check_route_drc {report} {
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "ECO: $violations DRC violations after routing"
  if {$violations > 0} { fail "$violations DRC violations after the ECO's routing" }
}
