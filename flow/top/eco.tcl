source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/../part/checks.tcl
source [file dirname [info script]]/../part/reports.tcl
source [file dirname [info script]]/../part/eco_nets.tcl

# The router reads the routed top from the database. Nets that keep their wires count as routed,
# and its first three passes route only the nets whose wires were removed below.
read_db $out/5_route.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
restrict_cells
set_parasitics

# EXTRACTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
model_part_clock_pins
report_corners "routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

set before [cell_state]

# REPAIR
# No wire length limit: one of 80 um put 569 BUFx2 buffers on 514 long wires of the third top, and
# the reset's path from rst_n to the pixel ready ports went from +12 ps before the ECO to -80 ps.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_gate_cloning
repair_timing -hold -hold_margin 5
restore_sequential_vt
place_changed_cells $before

# ROUTING OF THE CHANGED NETS
set touched [changed_nets $before]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength [changed_cells $before]] cells new, resized or moved; [llength $touched] nets unrouted"
global_route -end_incremental
global_connect
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/5_2_eco_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
check_route_drc $out/reports/5_2_eco_drc.rpt

# CHECKS
check_legal_placement
check_supplies
write_db $out/5_2_eco.odb
stop_on_failures
