source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/2_2_pdn.odb
read_constraints
restrict_cells
set_parasitics

# SCAN FLOPS
swap_scan_flops scan_en
global_connect

# GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
set chain_count 10
stitch_chains $chain_count $out/scan_chains.global.tsv

# REPAIR
estimate_parasitics -placement
repair_design
report_design_area

# Setup repair on the placed netlist, so that placed timing is judged after buffering of the
# high-fanout nets (the registered reset reaches every flop). Hold waits for the clock tree.
repair_timing -setup -setup_margin 10
report_design_area

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Chains are stitched again on the legal placement, which shortens them, and the order file is the final one.
stitch_chains $chain_count $out/scan_chains.tsv

# PORT BUFFERS
# Every port gets a buffer beside its pin. They go in after the last stitch, which connects the scan
# ports straight to flops.
buffer_ports -inputs -outputs
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# CHECKS
check_constraints
check_legal_placement
check_macros
check_supplies

write_db $out/3_place.odb
stop_on_failures
