set corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/3_place.odb
read_constraints
restrict_cells
set_parasitics

# CLOCK WIRES
# The tree is estimated on M5 (19 ohm/um), not on the platform's blended clock figure of 51 ohm/um,
# which would make the builder insert far more levels than the routed tree needs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS OFF
# The builder would give the banks a tree of their own, clocked well ahead of the registers.
# Their pins leave the clock net now and are hung on the register tree once it exists.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend banks $inst
  $pin disconnect
}

# CLOCK TREE
# No SLVT cell may sit on the clock, and the builder's dummy loads would otherwise take them,
# so SLVT buffers and inverters are barred while the tree is built.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set slvt_drivers [get_lib_cells {*/BUF*_SL */INV*_SL */HB*_SL}]
set_dont_use $slvt_drivers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
unset_dont_use $slvt_drivers
restrict_cells

# SRAM CLOCK PINS ON THE REGISTER TREE
# A bank's clock should lead the registers that drive it by about 30 ps at FF, which covers most of
# its 50 ps hold without delay cells. Its pin takes 25 fF, so a branch straight from the tree arrives
# late even from the nearest leaf net. Each bank therefore gets a buffer of its own beside the nearest
# leaf buffer, fed from the net one or two levels above that leaf. The candidates above the three
# nearest leaf buffers are tried in turn, and the one whose lead comes nearest the target is kept.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_lead 30.0
set bank_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc arrival_at_ff {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival clk FF]]
}

proc pin_of {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

proc net_above {net} {
  global clock_buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_buffers $inst
      break
    }
  }
}

set index 0
foreach bank $banks {
  set cell [get_cells [$bank getName]]
  set arrivals {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set clock_pin [pin_of [get_cells -of_objects $start] CLK]
    if {$clock_pin ne ""} { lappend arrivals [arrival_at_ff $clock_pin] }
  }
  if {![llength $arrivals]} { error "[get_full_name $cell]: no register drives it" }
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  lassign [[$bank findITerm clk] getAvgXY] found x y
  set ranked {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend ranked [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer]
  }
  set nearest [lsort -integer -index 0 $ranked]
  set candidates {}
  foreach entry [lrange $nearest 0 2] {
    set net [[[lindex $entry 1] findITerm A] getNet]
    foreach level {1 2} {
      if {$net eq ""} break
      if {$net ni $candidates} { lappend candidates $net }
      set net [net_above $net]
    }
  }

  set buffer [odb::dbInst_create $block $bank_buffer "clkbuf_sram_$index"]
  $buffer setLocation {*}[[lindex $nearest 0 1] getLocation]
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block "clknet_sram_$index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  [$bank findITerm clk] connect $bank_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  incr index

  set best ""
  set clock_pin [pin_of $cell clk]
  foreach net $candidates {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set lead [expr {$reference - [arrival_at_ff $clock_pin]}]
    [$buffer findITerm A] disconnect
    if {$best eq "" || abs($lead - $sram_lead) < abs($best_lead - $sram_lead)} {
      set best $net
      set best_lead $lead
    }
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "Clock: %s behind [$buffer getName] on %s, %.1f ps ahead of its %d driving registers at FF" \
    [get_full_name $cell] [$best getName] [expr {$reference - [arrival_at_ff $clock_pin]}] [llength $arrivals]]
}

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which only the built tree gives. The
# constraints are read after the parasitics, so that the arrival is measured on the wires that are timed.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_corners "after the tree"
report_clock_arrival "after the tree"
report_sram_clocks
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF

# REPAIR
# Setup is repaired at SS and hold at FF in the same session. Sign-off extracts and times each corner
# alone, and the block's hold reads a few ps worse inside the top, so hold is repaired with a margin.
# Hold repair puts its delay on the first driver of a path where setup allows it, which for an input
# port is the port itself. On res_ready that put a 31 ps buffer ahead of the record queue's load
# enables, which then missed the 40 ps setup goal by 2 ps. Hold repair therefore keeps the 45 ps of
# setup that global route repairs to, so that such a delay goes nearer the hold endpoints.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 45
report_design_area

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
global_connect

report_corners "after repair"
report_clock_arrival "after repair" $out/clock_latency.txt
report_sram_clocks

# DUMMY LOADS
# The tree builder can leave a dummy load in SLVT, which no clock cell may be. It takes the LVT
# cell of the same size, since a dummy load drives nothing.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  if {[regexp {^(\w+_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
  }
}

check_cell_mix

# CHECKS
check_constraints
check_legal_placement
check_supplies

write_db $out/4_cts.odb
stop_on_failures
