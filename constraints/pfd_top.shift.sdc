# INNER PINS
# Expected names in the top netlist, to be checked against it when the RTL is synthesized.
set bist_en_register {u_bist_ctrl/bist_en_reg*}

# CLOCKS
# The tester drives clk and ring_clk from one 200 MHz source, so they are one phase here and the
# chains pass between them through lockup latches.
set clk_period 5000
set ring_period 5000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The tester holds test_mode and scan_en for shift mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# bist_en is a register in the BIST controller, so shift mode is set on its output. The scan flop has
# only QN, which is high while bist_en is 0.
set_case_analysis 1 [get_pins $bist_en_register/QN]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs take 10% in place of 5%.
set sram_masters [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Each figure is the time taken outside the die, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tck_outside [at_mean_arrival tck]

# pixel streams
set_input_delay {*}$clk_outside -max 470 [get_ports {pix*_tdata[*] pix*_tuser[*] pix*_tvalid pix*_tlast}]
set_input_delay {*}$clk_outside -min 0 [get_ports {pix*_tdata[*] pix*_tuser[*] pix*_tvalid pix*_tlast}]
set_output_delay {*}$clk_outside -max 470 [get_ports {pix*_tready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {pix*_tready}]

# event port
set_input_delay {*}$clk_outside -max 380 [get_ports {evt_ready}]
set_input_delay {*}$clk_outside -min 0 [get_ports {evt_ready}]
set_output_delay {*}$clk_outside -max 380 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {evt_data[*] evt_valid}]

# ring
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# TAP
set_input_delay {*}$tck_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 8000 [get_ports {tdo}]
set_output_delay {*}$tck_outside -min 0 [get_ports {tdo}]

# scan
set_input_delay {*}$clk_outside -max 2500 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are released through two-flop synchronizers and trst_n clears the TAP at once.
# Each is bounded by one period of its clock and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS
# The BIST start from MBIST_CTRL reaches clk through a synchronizer and is held until seen. One clk
# period, the faster clock, bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST status is held in clk registers and read by MBIST_STATUS behind a synchronized done flag.
# One clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The ring hub's request fields pass from ring_clk registers to the D pins of clk registers. In shift
# the scan enable holds every scan flop on SI, so those D pins capture nothing, and the two trees,
# which are not balanced to each other, put the paths about 200 ps short of hold. Their hold check
# is cut. The scan paths between the clocks enter SI pins and lockup latches, and keep theirs.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks ring_clk] -to $clk_data_pins
