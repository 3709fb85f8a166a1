set corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/5_2_eco.odb

# FILL
# Plain fillers only, in each Vt so that every gap can match its neighbours' implant. They carry
# nothing but the rails, whereas the decap cells have M1 shapes that can break spacing to routed wires.
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_legal_placement
check_supplies

# NET NAMES
# A net that carries a port's name without reaching that port would be read as the port in the written
# netlist. The tie of the constant res_data[63] once kept the name scan_out[0], and the written netlist
# drove scan_out[0] twice.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    set name "[string map {\[ _ \] {}} [$bterm getName]]_internal"
    puts "Net [$bterm getName] does not reach its port and is renamed $name"
    $net rename $name
  }
}

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# PARASITICS
# One extraction serves both corners, since the kit has a single set of rules. It is read back for each
# corner, or the fast corner is timed without it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FINAL TIMING
report_corners "routed and extracted"
report_clock_arrival "routed and extracted"
report_sram_clocks
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_cell_mix
report_design_area

stop_on_failures
