# CLOCK ARRIVAL
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc pin_of {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $name"]
}

# {corner ps} at a clock pin, midway between its early and late arrival.
proc arrival_at {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} { error "[get_full_name $pin] has no $clock arrival" }
  return [dict map {corner time} [dict get $found $clock] { ps $time }]
}

# {corner {count min mean max}} over the top's own registers and latches on one clock.
# PORT BUDGET REFERENCES
# The register that each port budget counts from, as the constraints just read chose it.
proc report_budget_references {stage} {
  foreach clock {clk ring_clk tck} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts "Port budgets $stage: $clock counts from [get_full_name $pin]"
  }
}

proc register_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin latencies} $pins {
    dict for {corner time} $latencies { dict lappend times $corner [ps $time] }
  }
  set rows {}
  dict for {corner values} $times {
    dict set rows $corner [list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $rows
}

# The nets below the given roots through clock buffers and inverters, with their driver's location.
proc tree_nets {roots} {
  set nets {}
  foreach root $roots {
    set driver [clock_driver $root]
    lappend nets [list $root {*}[[$driver getInst] getLocation]]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend nets [list $out {*}[$inst getLocation]]
    }
  }
  return $nets
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$net getName] has no driver"
}

# The instances clocked below a net.
proc tree_loads {net} {
  set loads {}
  foreach entry [tree_nets [list $net]] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend loads $inst
    }
  }
  return $loads
}

# HANGING A MACRO CLOCK PIN
# A buffer of its own beside the pin is fed from the candidate net that brings the pin nearest
# its target arrival at one corner. The nets tried are those whose drivers lie nearest the pin.
proc hang_clock_pin {inst nets clock target corner master name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set step [um 2.5]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y

  set ranked {}
  foreach entry $nets {
    lassign $entry net net_x net_y
    lappend ranked [list [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}] $net]
  }
  set candidates {}
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 15] {
    lappend candidates [lindex $entry 1]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net

  set pin [pin_of $inst clk]
  set best ""
  foreach candidate $candidates {
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [dict get [arrival_at $pin $clock] $corner]
    [$buffer findITerm A] disconnect
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  return $best_arrival
}

# MOVING A REGISTER CLOCK PIN
# The pin is tried on each of the nets whose drivers lie nearest it, and stays on the one that
# brings it nearest its target arrival at one corner.
proc move_clock_pin {inst nets clock target corner} {
  set iterm [$inst findITerm CLK]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach entry $nets {
    lassign $entry net net_x net_y
    lappend ranked [list [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}] $net]
  }
  set pin [pin_of $inst CLK]
  set best ""
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 15] {
    set candidate [lindex $entry 1]
    $iterm disconnect
    $iterm connect $candidate
    estimate_parasitics -placement
    set arrival [dict get [arrival_at $pin $clock] $corner]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  return $best_arrival
}

# PORT REGISTERS
# Registers that take a port's data through logic, or drive an output through logic.
proc port_registers {ports} {
  set registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set driver [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {![llength $inputs]} continue
      set pins [get_fanin -to $inputs -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# CLOCK TRUNK
# The trunk runs from the clk port to the centre of the spine, midway between the partitions'
# clock pins. From there one branch per side feeds a pair of partition pins, and branches of
# equal buffer count feed the taps, each of which drives the registers of one stretch of the
# spine through a tree of its own.
set trunk_master BUFx16f_ASAP7_75t_L
set branch_master BUFx12_ASAP7_75t_L
set delay_master INVx4_ASAP7_75t_L
set repeater_spacing 75.0

# Tap branches take a buffer every 30 um. At 75 um the west pin slices' branch was mostly wire,
# whose delay is the same at SS and FF, while the central taps' branches were mostly cells: the
# pin slices were clocked 27 ps before the mean at SS and 27 ps after it at FF, so their input
# paths took hold buffers that the 470 ps budget could not carry at SS.
set tap_spacing 30.0

proc clock_buffer {master name net_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers at even steps from one point towards another, horizontal first. The net returned
# reaches the end point.
proc clock_run {input from to count master name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 < $x0 ? -$distance : $distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 < $y0 ? $across - $distance : $distance - $across)}]
    }
    set net [clock_buffer $master ${name}_$index ${name}_${index}_net $x $y $net]
  }
  return $net
}

proc spine_centre {} {
  set xs {}
  set ys {}
  foreach inst [insts_of_master pfd_part] {
    lassign [iterm_xy [$inst findITerm clk]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Spine registers are cut into stretches along x of about tap_size sinks, none wider than
# tap_width um. Returns the tap nets.
proc build_clock_trunk {tap_size tap_width} {
  global trunk_master branch_master repeater_spacing tap_spacing part_cell
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set root [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set centre [spine_centre]
  lassign $centre centre_x centre_y
  set spacing [um $repeater_spacing]

  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[iterm_xy $iterm]] }
  }

  # trunk
  set start [list [expr {$port_x + [um 1.0]}] $port_y]
  set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
  set centre_net [clock_run $root $start $centre [expr {int(ceil(double($length) / $spacing))}] \
    $trunk_master clkbuf_trunk]

  # partition branches
  set part_net [clock_buffer $branch_master clkbuf_part_root clk_part_root $centre_x $centre_y $centre_net]
  set sides {}
  foreach inst [insts_of_master $part_cell] {
    lassign [iterm_xy [$inst findITerm clk]] x y
    dict lappend sides $x $inst
  }
  set index 0
  dict for {x insts} $sides {
    set count [expr {int(ceil(double(abs($x - $centre_x)) / $spacing))}]
    set net [clock_run $part_net $centre [list $x $centre_y] $count $branch_master clkbuf_part_branch_$index]
    set net [clock_buffer $trunk_master clkbuf_part_$index clk_part_$index $x $centre_y $net]
    foreach inst $insts {
      [$inst findITerm clk] connect $net
    }
    incr index
  }

  # spine taps
  set sinks [lsort -integer -index 1 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] >= $tap_size
        || ([llength $group] && [lindex $sink 1] - [lindex $group 0 1] > [um $tap_width])} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set points {}
  set longest 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    lappend points $x
    set longest [expr {max($longest, abs($x - $centre_x))}]
  }
  set count [expr {max(1, int(ceil(double($longest) / [um $tap_spacing])))}]
  set spine_net [clock_buffer $branch_master clkbuf_spine_root clk_spine_root $centre_x $centre_y $centre_net]
  set taps {}
  foreach group $groups x $points {
    set index [llength $taps]
    set net [clock_run $spine_net $centre [list $x $centre_y] $count $branch_master clkbuf_tap_branch_$index]
    set net [clock_buffer $trunk_master clkbuf_tap_$index clk_tap_$index $x $centre_y $net]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps $net
    puts [format "Clock: tap %d at x %.1f um, %d sinks from x %.1f to %.1f um" $index [dbu_to_um $x] \
      [llength $group] [dbu_to_um [lindex $group 0 1]] [dbu_to_um [lindex $group end 1]]]
  }
  return $taps
}

# ROOT BESIDE THE SINKS
# A port's clock runs in buffers at the repeater spacing to the centre of its sinks, which then
# hang on the last net. The stock tree built from the pin itself left ring_clk's leaf buffers
# up to 70 um from their registers, with 142 ps of clock-pin slew.
proc root_near_sinks {port name} {
  global branch_master repeater_spacing
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} { error "$port has no sinks" }
  set xs [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set count [expr {max(1, int(ceil(double($length) / [um $repeater_spacing])))}]
  set root [clock_run $net [list $port_x $port_y] [list $x $y] $count $branch_master clkbuf_${name}]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  puts [format "Clock: %s rooted at x %.1f y %.1f um after %d buffers, %d sinks" $port \
    [dbu_to_um $x] [dbu_to_um $y] $count [llength $sinks]]
  return $root
}

# CLOCK GROUPS
# Partitions count at their pin arrival plus their own mean insertion delay, and each tap at
# the mean of its registers.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach net [lsort -dictionary [lmap net [$block getNets] {
      expr {[string match clk_tap_* [$net getName]] ? [$net getName] : [continue]}}]] {
    dict set groups $net [$block findNet $net]
  }
  return $groups
}

proc group_arrivals {} {
  global corners part_cell
  lassign [::clock_arrival::measure clk] name pins means
  set by_name {}
  dict for {pin latencies} $pins { dict set by_name [get_full_name $pin] $latencies }
  set rows {}
  dict for {group net} [clock_groups] {
    set times {}
    foreach inst [tree_loads $net] {
      set key [get_full_name [pin_of_any $inst]]
      if {![dict exists $by_name $key]} continue
      dict for {corner time} [dict get $by_name $key] { dict lappend times $corner [ps $time] }
    }
    dict for {corner values} $times {
      dict set rows $group $corner [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
  }
  foreach corner $corners {
    lassign [part_latency $corner] low mean high
    set arrivals [lmap inst [insts_of_master $part_cell] {dict get [arrival_at [pin_of $inst clk] clk] $corner}]
    dict set rows partitions $corner [list [llength $arrivals] [expr {[tcl::mathfunc::min {*}$arrivals] + $low}] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] + $high}]]
  }
  return $rows
}

proc pin_of_any {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $name"]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

# BALANCING
# Every group is brought to the latest group's mean at the first measurement. A delay stage is
# a pair of inverters, because each buffer delays the falling edge a few ps more than the rising
# one and the lockup latches open on the falling edge. A group takes the number of stages that
# leaves the smaller error over both corners, and stages can be taken out again in later rounds.
# The stages that every tap needs go once in front of all of them.
proc delay_stages {short stage} {
  global corners
  set best 0
  set best_error 1e9
  for {set count -20} {$count <= 60} {incr count} {
    set error 0.0
    foreach corner $corners {
      set error [expr {max($error, abs([dict get $short $corner] - $count * [dict get $stage $corner]))}]
    }
    if {$error < $best_error - 1e-6} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Stages in front of an instance's input, or out again when count is negative.
proc change_delay {head count chain_name} {
  global delay_master
  upvar #0 ::clock_delay_chains chains
  if {![info exists chains]} { set chains {} }
  set chain [expr {[dict exists $chains $chain_name] ? [dict get $chains $chain_name] : {}}]
  if {$count > 0} {
    set input [[$head findITerm A] getNet]
    lassign [$head getLocation] x y
    for {set index 0} {$index < 2 * $count} {incr index} {
      set name clkinv_${chain_name}_[llength $chain]
      set input [clock_buffer $delay_master $name ${name}_net $x $y $input]
      lappend chain [[ord::get_db_block] findInst $name]
    }
    [$head findITerm A] disconnect
    [$head findITerm A] connect $input
  } elseif {$count < 0} {
    set keep [expr {max(0, [llength $chain] + 2 * $count)}]
    set removed [lrange $chain $keep end]
    if {![llength $removed]} return
    set input [[[lindex $removed 0] findITerm A] getNet]
    [$head findITerm A] disconnect
    foreach inst [lreverse $removed] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    [$head findITerm A] connect $input
    set chain [lrange $chain 0 [expr {$keep - 1}]]
  }
  dict set chains $chain_name $chain
}

proc balance_clock_groups {heads spine_head rounds} {
  global corners
  set stage [dict create SS 13.5 FF 8.0]
  set rows [group_arrivals]
  foreach corner $corners {
    dict set target $corner [tcl::mathfunc::max {*}[lmap group [dict keys $heads] {
      lindex [dict get $rows $group $corner] 2}]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    puts [format "Clock: balancing round %d, %s" $round [join [lmap group [dict keys $heads] {
      format "%s %s" $group [join [lmap corner $corners {format %.1f [lindex [dict get $rows $group $corner] 2]}] /]}] {, }]]
    set counts {}
    dict for {group head} $heads {
      set short {}
      foreach corner $corners {
        dict set short $corner [expr {[dict get $target $corner] - [lindex [dict get $rows $group $corner] 2]}]
      }
      dict set counts $group [delay_stages $short $stage]
    }
    if {$round == 0} {
      set common [tcl::mathfunc::min {*}[lmap group [dict keys $heads] {
        expr {[string match clk_tap_* $group] ? [dict get $counts $group] : [continue]}}]]
      if {$common > 0} {
        change_delay $spine_head $common spine
        dict for {group count} $counts {
          if {[string match clk_tap_* $group]} { dict set counts $group [expr {$count - $common}] }
        }
      }
    }
    set changed 0
    dict for {group count} $counts {
      if {$count == 0} continue
      change_delay [dict get $heads $group] $count $group
      set changed 1
    }
    if {!$changed && !($round == 0 && $common > 0)} break
    estimate_parasitics -placement
    set before $rows
    set rows [group_arrivals]
    foreach corner $corners {
      set gains {}
      dict for {group count} $counts {
        if {$round == 0 && [string match clk_tap_* $group]} { set count [expr {$count + $common}] }
        if {$count == 0} continue
        lappend gains [expr {([lindex [dict get $rows $group $corner] 2] - [lindex [dict get $before $group $corner] 2]) / $count}]
      }
      if {[llength $gains]} {
        dict set stage $corner [expr {max(3.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
      }
    }
    puts [format "Clock: a delay stage is %s ps" [join [lmap corner $corners {format "%.1f at %s" [dict get $stage $corner] $corner}] {, }]]
  }
  set total 0
  if {![info exists ::clock_delay_chains]} { set ::clock_delay_chains {} }
  dict for {name chain} $::clock_delay_chains { incr total [llength $chain] }
  set shared [expr {[dict exists $::clock_delay_chains spine] ? [llength [dict get $::clock_delay_chains spine]] : 0}]
  puts "Clock: $total delay inverters, $shared of them in front of every tap"
}

# PLACED ABSTRACT
# The placed abstract's clock pin carries the partition's whole clock net (about 1.6 pF), so
# its propagated arrival means nothing. Until the final views exist the pins take the top's
# mean register arrival at FF as an ideal latency, which keeps hold at FF right and makes
# setup into the partitions pessimistic at SS.
proc model_part_clock_pins {} {
  global part_views part_cell
  if {$part_views eq "final"} return
  set mean [lindex [dict get [register_arrival clk] FF] 2]
  set ::part_ideal_latency $mean
  foreach inst [insts_of_master $part_cell] {
    set_clock_latency $mean [pin_of $inst clk]
  }
  puts [format "Clock: partition pins at an ideal %.1f ps, the top's mean at FF" $mean]
}

# SLVT SEQUENTIALS
# Timing repair can swap a flop to SLVT although it is barred, so such flops go back to LVT,
# whose footprint is the same.
proc restore_sequential_vt {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((SDF|DFF|DLL|ICG)\w*_ASAP7_75t_)SL$} $name -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    incr restored
  }
  puts "Cells: $restored SLVT sequential cells restored to LVT"
}

# REPORT
# Skew across the hierarchy counts the partitions' registers at their clk pin arrival plus the
# partition's own insertion delay.
proc report_clock_tree {stage file} {
  global corners
  set block [ord::get_db_block]
  set lines {}
  foreach clock {clk ring_clk tck} {
    dict for {corner row} [register_arrival $clock] {
      lassign $row count low mean high
      lappend lines [format "%-8s %-3s top registers %5d: min %6.1f mean %6.1f max %6.1f ps, spread %5.1f ps" \
        $clock $corner $count $low $mean $high [expr {$high - $low}]]
    }
  }
  set top [register_arrival clk]
  set taps [expr {[info exists ::part_ideal_latency] ? {} : [group_arrivals]}]
  foreach corner $corners {
    lassign [dict get $top $corner] count low mean high
    lassign [part_latency $corner] part_low part_mean part_high
    dict for {group row} $taps {
      if {$group eq "partitions"} continue
      lassign [dict get $row $corner] tap_count tap_low tap_mean tap_high
      lappend lines [format "clk      %-3s %-22s registers %5d: min %6.1f mean %6.1f max %6.1f ps, mean %+6.1f ps off the top's" \
        $corner $group $tap_count $tap_low $tap_mean $tap_high [expr {$tap_mean - $mean}]]
    }
    set early $low
    set late $high
    foreach inst [insts_of_master pfd_part] {
      if {[info exists ::part_ideal_latency]} {
        set arrival $::part_ideal_latency
      } else {
        set arrival [dict get [arrival_at [pin_of $inst clk] clk] $corner]
      }
      set early [expr {min($early, $arrival + $part_low)}]
      set late [expr {max($late, $arrival + $part_high)}]
      lappend lines [format "clk      %-3s %-22s pin %6.1f ps, registers %6.1f to %6.1f ps, mean %+6.1f ps off the top's" \
        $corner [plain_name $inst] $arrival [expr {$arrival + $part_low}] [expr {$arrival + $part_high}] \
        [expr {$arrival + $part_mean - $mean}]]
    }
    foreach inst [concat [insts_of_master fakeram7_128x64] [insts_of_master fakeram_256x64]] {
      set arrival [dict get [arrival_at [pin_of $inst clk] clk] $corner]
      lappend lines [format "clk      %-3s %-22s pin %6.1f ps, %+6.1f ps ahead of the top's mean" \
        $corner [plain_name $inst] $arrival [expr {$mean - $arrival}]]
    }
    lappend lines [format "clk      %-3s skew across the hierarchy %.1f ps (registers %.1f to %.1f ps)" \
      $corner [expr {$late - $early}] $early $late]
  }
  puts "Clock tree, $stage:"
  foreach line $lines { puts "  $line" }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
