# SCAN FLOPS
# Every DFFHQNx1 becomes the SDFHx1 of its Vt, with the same D, CLK and QN. The synchronizers' DFFASRHQNx1
# has no scan twin and stays out of the chains.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no SDFHx1 master for Vt $vt" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  puts "Scan: $swapped flops swapped to SDFHx1"
  return $swapped
}

# STITCHING
# The flops are split into equal vertical strips, one a chain, in the order of the scan ports along the edge.
# In its strip a chain is a short open tour from its scan_in pin to its scan_out pin, built nearest first
# and then improved by segment reversals (2-opt). Ordering by strip halves alone gave 6.9% of the routed
# signal wire. SDFHx1 has only QN, so every stage inverts.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Entries are {inst x y}. The tour starts next to start {x y} and, unless end is empty, finishes
# next to end. Distances are Manhattan, in database units.
proc tour_order {entries start end} {
  set count [llength $entries]
  if {$count < 2} { return $entries }
  for {set i 0} {$i < $count} {incr i} {
    set x($i) [lindex $entries $i 1]
    set y($i) [lindex $entries $i 2]
  }
  set start_x [lindex $start 0]
  set start_y [lindex $start 1]
  set closed [expr {[llength $end] == 2}]
  if {$closed} {
    set end_x [lindex $end 0]
    set end_y [lindex $end 1]
  }

  # Nearest first
  set left {}
  for {set i 0} {$i < $count} {incr i} { lappend left $i }
  set path {}
  set here_x $start_x
  set here_y $start_y
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set best_index 0
    set index 0
    foreach i $left {
      set distance [expr {abs($x($i) - $here_x) + abs($y($i) - $here_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    lappend path $best
    set left [lreplace $left $best_index $best_index]
    set here_x $x($best)
    set here_y $y($best)
  }

  # Segment reversals. Position -1 is the start point and position count the end point.
  for {set i 0} {$i < $count} {incr i} { set node($i) [lindex $path $i] }
  set x(start) $start_x
  set y(start) $start_y
  set node(-1) start
  if {$closed} {
    set x(end) $end_x
    set y(end) $end_y
    set node($count) end
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before $node([expr {$i - 1}])
      set first $node($i)
      set cut_first [expr {abs($x($before) - $x($first)) + abs($y($before) - $y($first))}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last $node($j)
        set delta [expr {abs($x($before) - $x($last)) + abs($y($before) - $y($last)) - $cut_first}]
        if {$j + 1 < $count || $closed} {
          set after $node([expr {$j + 1}])
          set delta [expr {$delta + abs($x($first) - $x($after)) + abs($y($first) - $y($after)) \
            - abs($x($last) - $x($after)) - abs($y($last) - $y($after))}]
        }
        if {$delta < 0} {
          for {set low $i; set high $j} {$low < $high} {incr low; incr high -1} {
            set swap $node($low)
            set node($low) $node($high)
            set node($high) $swap
          }
          set first $node($i)
          set cut_first [expr {abs($x($before) - $x($first)) + abs($y($before) - $y($first))}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }

  set ordered {}
  for {set i 0} {$i < $count} {incr i} { lappend ordered [lindex $entries $node($i)] }
  return $ordered
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unstitch_chains {chain_count} {
  set block [ord::get_db_block]
  foreach inst [scan_flops] {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    $pin disconnect
    remove_dead_drivers $net
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} continue
    $port disconnect
    remove_dead_drivers $net
    # A tie or logic net that still has loads keeps the port's name, and the written netlist would then
    # drive the port twice. It is renamed, also where it reaches another port (a constant output).
    set left [$block findNet "scan_out\[$chain\]"]
    if {$left ne "NULL" && $port ni [$left getBTerms]} {
      $left rename "scan_out_${chain}_unstitched"
    }
  }
}

# The synthesized netlist ties the scan outputs low, and repair may buffer a chain. Ties and buffers left
# without a load are removed when a chain is taken apart.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc stitch_chains {chain_count order_file} {
  set block [ord::get_db_block]
  unstitch_chains $chain_count

  set flops [lmap inst [scan_flops] {list $inst {*}[centre $inst]}]
  set total [llength $flops]
  if {$total < $chain_count} { error "only $total scan flops for $chain_count chains" }
  set flops [lsort -integer -index 1 $flops]

  set channel [open $order_file w]
  puts $channel "chain\tposition\tinstance\tx_um\ty_um"
  set dbu [$block getDbUnitsPerMicron]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_in\[$chain\]" }
    set exit [$block findBTerm "scan_out\[$chain\]"]
    if {$exit eq "NULL"} { error "no port scan_out\[$chain\]" }
    set order [tour_order $strip [bterm_xy $port] [bterm_xy $exit]]
    set source [$port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $source
    }
    set position 0
    foreach entry $order {
      lassign $entry inst x y
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $source
      }
      set name [string map {\\ {}} [$inst getName]]
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      puts $channel [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position $name $x $y]
      incr position
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $source
  }
  close $channel
  set shortest [expr {$total / $chain_count}]
  set longest [expr {($total + $chain_count - 1) / $chain_count}]
  puts "Scan: $total flops stitched into $chain_count chains of $shortest to $longest"
}
