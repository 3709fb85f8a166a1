source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_db $out/2_2_pdn.odb
read_slow_corner $top_macros
read_liberty $part_lib
read_sdc $::env(SDC_FILE)
restrict_cells
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# SCAN FLOPS
swap_scan_flops scan_en
split_scan_enable
global_connect

# GLOBAL PLACEMENT
global_placement -density 0.55

# SCAN CHAINS
stitch_top_chains $out/scan_chains.global.tsv

# REPAIR
# Setup repair follows repair_design, as in the partition, so that placed timing is judged
# after the reset and select nets are buffered for timing.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement

# Chains are stitched again on the legal placement. The new scan nets are buffered where long.
stitch_top_chains $out/scan_chains.tsv
estimate_parasitics -placement
repair_design

# PORT BUFFERS
# Every port gets a buffer beside its pin, after the last stitch, which connects the scan ports
# straight to flops and latches.
buffer_ports -inputs -outputs
detailed_placement
check_placement -verbose
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[plain_name $inst] is not placed"
  }
}

# TIMING AT SS
estimate_parasitics -placement
file mkdir $out/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $out/reports/3_place.setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/reports/3_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/reports/3_place.electrical.rpt
puts [format "Worst setup slack at SS: %.1f ps" [worst_slack -max]]
puts [format "Worst hold slack at SS (ideal clocks): %.1f ps" [worst_slack -min]]
puts [format "Total negative setup slack at SS: %.1f ps" [sta::total_negative_slack -max]]
report_design_area

# IR DROP WITH THE SPINE PLACED
set_ir_loads
report_ir_drop 3_place

# LAYOUT PICTURE
# The supply mesh and the blockages over the partitions would hide the floorplan.
write_db $out/3_place.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $out/3_place.png
