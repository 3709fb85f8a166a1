source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(CORNER)
set corners [list $corner]
set views $::env(VIEWS_DIR)

read_db $out/6_final.odb
read_corners
read_spef $out/6_final.spef

# CONSTRAINTS WITHOUT CLOCK DRIVERS
# write_timing_model folds a clock port's driving cell into every arc, so the flow constraints are
# read with the driving cell kept off the three clock ports.
set clock_ports {clk ring_clk tck}
rename set_driving_cell set_driving_cell_plain
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in $::clock_ports ? [continue] : $port}}]
  set_driving_cell_plain {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_plain set_driving_cell
set_propagated_clock [all_clocks]

# The chip derates the view's arcs itself, so the view carries no derate of its own.
unset_timing_derate

# TIMING VIEW
# Only this corner's libraries, the partition's among them, are loaded. With several in one
# session every view would take the slow corner's clock-to-output.
write_timing_model -library_name pfd_top_$corner -cell_name pfd_top $views/pfd_top_$corner.lib
puts "Views: pfd_top_$corner.lib written"

# ABSTRACT AND NETLIST
# Neither depends on the corner, so both are written in the SS session only. The top routes its
# buses through the partitions' reserved M6 bands, so its abstract has no band left open.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $views/pfd_top.v

  write_abstract_lef -bloat_occupied_layers $views/pfd_top.lef
  set die [$block getDieArea]
  puts [format "Views: pfd_top.lef written, %.3f x %.3f um" [dbu_to_um [$die dx]] [dbu_to_um [$die dy]]]
}
