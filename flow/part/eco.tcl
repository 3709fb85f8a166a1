set corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# The router reads the routed block from the database. Nets that keep their wires count as routed,
# and its first three passes route only the nets whose wires were removed below.
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
restrict_cells
set_parasitics

# EXTRACTED PARASITICS
# Repair at global route cannot see what the routed wires add, so the last slew, capacitance,
# setup and hold misses are repaired here on the routed block's extraction.
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
report_corners "routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

set before [cell_state]

# REPAIR
# Global routing is rebuilt first, so that repaired nets get routed estimates. The hold margin
# covers the few ps that hold inside the block reads worse in flat timing at the top.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_gate_cloning
repair_timing -hold -hold_margin 8
place_changed_cells $before

# ROUTING OF THE CHANGED NETS
set touched [changed_nets $before]
set_thread_count $::env(ROUTE_THREADS)
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength [changed_cells $before]] cells new, resized or moved; [llength $touched] nets unrouted"
global_route -end_incremental
global_connect
detailed_route -output_drc $out/5_2_eco_drc.rpt -verbose 1
check_route_drc $out/5_2_eco_drc.rpt

# CHECKS
check_legal_placement
check_supplies
write_db $out/5_2_eco.odb
stop_on_failures
