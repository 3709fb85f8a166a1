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
