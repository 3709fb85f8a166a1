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
restrict_cells
set_parasitics

# EXTRACTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}

# CONSTRAINTS
# Read after the parasitics, as sign-off reads them, so that the port budgets count from the
# register arrival on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
model_part_clock_pins
report_budget_references "routed, before the ECO"
report_corners "routed, before the ECO"
report_check_types -max_slew -max_capacitance -violators

set before [cell_state]

# REPAIR
# No wire length limit: one of 80 um put 569 BUFx2 buffers on 514 long wires of the third top, and
# the reset's path from rst_n to the pixel ready ports went from +12 ps before the ECO to -80 ps.
#
# Margins. With the constraints read after the parasitics, this stage's view of release 1.0's routed
# top (6_final) read every one of the 200 worst setup endpoints at SS within 0.3 ps of sign-off's, on
# the pessimistic side, and the 1,000 worst hold endpoints at FF equal to sign-off's. What this stage
# cannot see is the routing of the nets that it changes, which it times on global-route estimates. On
# the first top built with this stage (on release 1.0's partition, 1,328 nets routed again), the
# finishing stage read the worst setup 12.3 ps and the worst hold 4.1 ps below what this stage had
# repaired to (35.0 and 6.1 ps). The margins are the targets plus those: 30 + 12.3 ps for setup and
# 5 + 4.1 ps for hold, rounded up. On runs/19's top the hold margin of 10 ps then left shift hold at
# FF at +4.8 ps at sign-off (scan_in[11] to the SI pin of u_alarm/status_reg[3], behind the hold
# buffers that this stage had added), the flow's view at finishing reading +3.9 against this stage's
# +10.1: a drop of 6.2 ps, so the hold margin is 5 + 6.2 ps, rounded up.
# Flat timing reads the pixel inputs about 6 ps below the top, and the 45 ps cover that too.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole top, and repair_design does not buffer a
# tie net. On runs/19's top the TIELO cell stood 200 um from the buffers of the 34 constant event-port
# outputs at the east edge, whose inputs saw 363 ps of slew at sign-off against the 320 ps limit.
# Every load gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

repair_design -slew_margin 10 -cap_margin 5
# Setup is repaired by sizing, Vt and pin swaps alone, as in the partition's ECO, whose buffering of
# a net with routed wires stopped with RSZ-0074.
repair_timing -setup -setup_margin 45 -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 12
restore_sequential_vt
place_changed_cells $before

# ROUTING OF THE CHANGED NETS
set_thread_count $::env(ROUTE_THREADS)
route_eco [changed_cells $before] [changed_nets $before] $out/reports/5_2_eco_drc.rpt $out/5_2_eco.access
set_thread_count $::env(THREADS)
check_route_drc $out/reports/5_2_eco_drc.rpt

# CHECKS
check_legal_placement
check_supplies
write_db $out/5_2_eco.odb
stop_on_failures
