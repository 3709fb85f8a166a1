# CLOCK
set period 941
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# test_mode, scan_en and bist_en stay free, so the clock gates pass the clock and hold
# repair also covers the shift paths. Sign-off fixes them per mode by case analysis.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs take 10% in place of 5%.
set sram_masters [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# FANOUT
# The flow alone limits fanout, so that repair builds trees for wide nets. Routed, a 65-load net of
# the BIST select tree had 29 fF of wire and 360 ps of slew at its far loads at FF, where repair at
# global route had seen it within the limit. The sign-off constraints set no fanout limit.
set_max_fanout 16 [current_design]

# PORT BUDGETS
# Both sides of every port are registered, and the top keeps 60% of the period for its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

proc budget_ports {inputs outputs} {
  global outside budget
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# reset
budget_ports rst_n {}

# stream
budget_ports {s_tdata[*] s_tuser[*] s_tvalid s_tlast} s_tready

# picture records
budget_ports res_ready {res_data[*] res_valid}

# host access
budget_ports {host_req host_we host_addr[*] host_wdata[*]} {host_ack host_rdata[*]}

# memory test
budget_ports {bist_en bist_start} {bist_done bist_fail[*]}

# scan
budget_ports {test_mode scan_en scan_in[*]} scan_out[*]

# scan_en only changes at the 5 ns shift clock, so its paths get five cycles here, as in shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# test_mode is static in every mode. It is held at one value while the tester runs.
set_false_path -from [get_ports test_mode]
