source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/../part/checks.tcl
source [file dirname [info script]]/../part/reports.tcl

read_db $out/4_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
restrict_cells
set_parasitics

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7. Over the partitions only the reserved M6 bands and M7 are
# open, which the floorplan's blockages hold. A route with overflow stops here.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS ON ROUTED WIRES
# The router takes the clock nets from the constraints read above. The port budgets count from the
# mean register arrival, which constraints read before the parasitics measure on wire-less clock
# nets. On release 1.0's routed top that chose a reference register 11 ps earlier than sign-off's,
# and the pixel inputs read 11 ps better than at sign-off. The constraints are therefore read again
# after the parasitics, and whenever the wires are estimated anew.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
model_part_clock_pins
report_budget_references "at global route"
report_corners "at global route"

# REPAIR ON ROUTED WIRES
# Incremental global routing underflows its edge usage during repair_timing here (GRT-0228),
# so repair works on the first route's parasitics and the design is routed again after it.
# The first routed top had 192 pins over the 320 ps slew limit at FF after extraction, where
# repair without margin had seen none, so slew and capacitance keep the partition's margins.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5

# Setup repair clones and resizes gates, which leaves slew misses of its own, so slew is repaired
# once more before hold. Hold keeps 10 ps: what routing takes beyond that is repaired by the ECO
# on extracted parasitics, since the 20 ps kept in the second pass put hold buffers on the pixel
# inputs that cost their setup at SS.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10
restore_sequential_vt
detailed_placement
global_route -congestion_report_file $out/reports/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
model_part_clock_pins
report_budget_references "after repair at global route"
report_corners "after repair at global route"
report_clock_tree "at global route" $out/reports/5_1_grt.clock_tree.rpt
check_cell_mix
check_legal_placement
write_db $out/5_1_grt.odb
