set corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# The router reads the routed block from the database. Nets that keep their wires count as routed,
# and its first three passes route only the nets whose wires were removed below.
read_db $out/5_route.odb
restrict_cells
set_parasitics

# EXTRACTED PARASITICS
# Repair at global route cannot see what the routed wires add, so the last slew, capacitance,
# setup and hold misses are repaired here on the routed block's extraction.
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}

# CONSTRAINTS
# Read after the parasitics, as sign-off reads them, so that the port budgets count from the
# register arrival on the extracted wires.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corners "routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

set before [cell_state]

# REPAIR
# Global routing is rebuilt first, so that repaired nets get routed estimates.
#
# Margins. With the constraints read after the parasitics, this stage's view of release 1.0's routed
# block (6_final) read the 20 worst setup endpoints at SS within 0.4 ps of sign-off's, on the
# pessimistic side, and every one of the 1,000 worst hold endpoints at FF within 0.3 ps, on the
# optimistic side. Setup is repaired towards 40 ps, which leaves the top room on the partition's
# boundary paths, plus 2 ps for the nets that this stage routes again. Hold keeps the 5 ps target,
# the 0.3 ps, and about 2.5 ps because hold inside the block can read a few ps worse in flat timing
# at the top.
#
# Setup is repaired by sizing, Vt and pin swaps alone. Buffering a net that keeps its routed wires
# traces the wires as a tree and stopped this stage with RSZ-0074 (net345: found route to 1 pins,
# expected 8). Sizing alone does not reach the 42 ps on the paths from the res_ready pin into the
# record queue, which end near +26 ps at sign-off.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 42 -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 8
place_changed_cells $before

# ROUTING OF THE CHANGED NETS
set_thread_count $::env(ROUTE_THREADS)
route_eco [changed_cells $before] [changed_nets $before] $out/5_2_eco_drc.rpt $out/5_2_eco.access
check_route_drc $out/5_2_eco_drc.rpt

# CHECKS
check_legal_placement
check_supplies
write_db $out/5_2_eco.odb
stop_on_failures
