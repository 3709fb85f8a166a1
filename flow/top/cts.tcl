source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/../part/checks.tcl
source [file dirname [info script]]/../part/reports.tcl

read_db $out/3_place.odb
read_corners
read_sdc $::env(SDC_FILE)
restrict_cells
set_parasitics

# CLOCK WIRES
# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's blended 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS OFF
# The SRAMs' pins leave the clock net now and are hung on the register tree once it exists.
# The partitions' pins move to the trunk.
set block [ord::get_db_block]
set partitions [insts_of_master $part_cell]
set rams [concat [insts_of_master fakeram7_128x64] [insts_of_master fakeram_256x64]]
foreach inst [concat $partitions $rams] {
  [$inst findITerm clk] disconnect
}

# CLOCK TRUNK
# A tap drives at most 450 registers over at most 50 um of the spine.
set taps [build_clock_trunk 450 50.0]

# CLOCK TREE
# Trees are built below the taps only, so that the trunk keeps its buffers. ring_clk and tck
# get stock trees below a root beside their sinks. Leaf clusters are held to 15 um and 12 sinks:
# with the builder's own limits a leaf net of tap 8 in the first routed top ran 68 ps of wire to
# its farthest register, which saw 229 ps of clock-pin slew at SS. No dummy loads: with two
# corners loaded the builder picks a dummy cell from the fast library, finds no physical master
# for it and stops (CTS-0118). The builder's obstruction avoidance is off: it took the partitions
# and the spine SRAMs as one blockage across the spine, and moved the second routed top's tap 8
# buffers from the alarm unit to the east edge of the die, 110 um from their registers, which saw
# 183 ps of clock-pin slew. The taps lie in the spine, so legalization keeps the buffers there.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set roots [lmap net $taps {$net getName}]
foreach port {ring_clk tck} {
  lappend roots [[root_near_sinks $port ${port}_root] getName]
}
clock_tree_synthesis -clk_nets $roots -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 15 -sink_clustering_size 12 \
  -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCING
# The partitions and every tap are brought to the latest of them at both corners.
set heads [dict create partitions [$block findInst clkbuf_part_root]]
dict for {group net} [clock_groups] {
  dict set heads $group [[clock_driver $net] getInst]
}
balance_clock_groups $heads [$block findInst clkbuf_spine_root] 4

# SRAM CLOCK PINS ON THE REGISTER TREE
# A macro's clock should lead the registers that drive it by about 30 ps at FF, which covers
# most of its 50 ps hold without delay cells. Only nets below the taps are tried, so the
# partitions' branches keep their load.
set sram_lead 30.0
set tree [tree_nets [dict values [clock_groups]]]
set index 0
foreach inst $rams {
  set arrivals {}
  set cell [get_cells [$inst getName]]
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
    if {$clock_pin ne ""} { lappend arrivals [dict get [arrival_at $clock_pin clk] FF] }
  }
  if {![llength $arrivals]} { error "[plain_name $inst]: no register drives it" }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_lead}]
  set arrival [hang_clock_pin $inst $tree clk $target FF BUFx8_ASAP7_75t_L clkbuf_sram_$index]
  puts [format "Clock: %s at %.1f ps at FF, %.1f ps ahead of its %d driving registers" \
    [plain_name $inst] $arrival [expr {$target + $sram_lead - $arrival}] [llength $arrivals]]
  incr index
}

# FLOPS ON UPPER LEVELS OF THE TREE
# The builder can also hang a flop on a net that drives further tree buffers, a stage or two ahead
# of the flops around it. On runs/19's top u_event_log/write_data_reg[14] hung so on a first-level
# buffer of tap 4, 57 ps before the top's flop mean at SS, and set the top's flop spread at 89 ps
# (58 ps without it). Every such flop moves to the nearby leaf net that brings it nearest the mean.
set leaf_nets {}
set upper_flops {}
foreach entry $tree {
  set buffers 0
  set flops {}
  foreach iterm [[lindex $entry 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr buffers
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend flops [$iterm getInst]
    }
  }
  if {$buffers} {
    lappend upper_flops {*}$flops
  } else {
    lappend leaf_nets $entry
  }
}
set flop_mean [lindex [dict get [register_arrival clk] SS] 2]
foreach inst $upper_flops {
  set arrival [dict get [arrival_at [pin_of $inst CLK] clk] SS]
  set moved [move_clock_pin $inst $leaf_nets clk $flop_mean SS]
  puts [format "Clock: %s moved off an upper tree level, from %+.1f to %+.1f ps of the flops' mean at SS" \
    [plain_name $inst] [expr {$arrival - $flop_mean}] [expr {$moved - $flop_mean}]]
}

# PORT REGISTERS ON THE TREE
# Sign-off holds the clk port registers within 5% of the period of their mean arrival at every
# corner. The builder can leave a sink on an upper level of its tree: in two builds of this top,
# stream 0's pin-slice valid register hung on a first-level buffer of tap 0 and arrived 41 ps
# before the port registers' mean at SS, and 48 ps at sign-off, one over the limit. A port
# register more than 20 ps from the mean at SS moves to the nearby tree net that brings it
# nearest the mean.
set port_skew_limit 20.0
set port_registers [port_registers [get_ports {pix* evt_*}]]
set arrivals {}
foreach inst $port_registers {
  dict set arrivals $inst [dict get [arrival_at [pin_of $inst CLK] clk] SS]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "Clock: %d port registers, mean %.1f ps at SS, from %.1f to %.1f ps" [dict size $arrivals] \
  $port_mean [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
dict for {inst arrival} $arrivals {
  if {abs($arrival - $port_mean) <= $port_skew_limit} continue
  set moved [move_clock_pin $inst $tree clk $port_mean SS]
  puts [format "Clock: %s moved from %+.1f to %+.1f ps of the port registers' mean at SS" \
    [plain_name $inst] [expr {$arrival - $port_mean}] [expr {$moved - $port_mean}]]
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which only the built tree gives. The
# constraints are read after the parasitics, so that the arrival is measured on the wires that are timed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
model_part_clock_pins
report_budget_references "after the tree"
report_corners "after the tree"
report_clock_tree "after the tree" $out/reports/4_cts.clock_tree.rpt

# REPAIR
# Setup at SS and hold at FF in one session. Sign-off times each corner alone, so hold keeps
# a margin.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
restore_sequential_vt
report_design_area
detailed_placement
estimate_parasitics -placement
global_connect

report_corners "after repair"
report_clock_tree "after repair" $out/reports/4_cts.clock_tree.rpt
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_checks -path_delay max -scenes SS -group_path_count 5 > $out/reports/4_cts.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $out/reports/4_cts.hold.rpt
check_cell_mix

# CHECKS
check_legal_placement
check_supplies

write_db $out/4_cts.odb
stop_on_failures
