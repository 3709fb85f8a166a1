source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/../part/checks.tcl
source [file dirname [info script]]/../part/reports.tcl

read_db $out/5_2_eco.odb
read_corners

# FILL
# Plain fillers only, in each Vt so that every gap can match its neighbours' implant, because
# decap cells carry M1 shapes that can break spacing to routed wires.
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_legal_placement
check_supplies

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# PARASITICS
# One extraction serves both corners, since the kit has one set of rules. It is read back for
# each corner, or the fast corner would be timed without it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
model_part_clock_pins
report_budget_references "routed and extracted"

# FINAL TIMING
report_corners "routed and extracted"
report_clock_tree "routed and extracted" $out/reports/6_final.clock_tree.rpt
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_checks -path_delay max -scenes SS -group_path_count 5 > $out/reports/6_final.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $out/reports/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final.electrical.rpt
check_cell_mix
report_design_area

# IR DROP
set_ir_loads
report_ir_drop 6_final

stop_on_failures
