# CLOCKS
set clk_period 941
set ring_period 4000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode, scan_en and bist_en stay free, so the clock gates pass the clock and hold repair also
# covers the shift paths. Sign-off fixes them per mode by case analysis.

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

# FANOUT
# The flow alone limits fanout, so that repair builds trees for wide nets, whose long wires gave
# the routed partition most of its slew misses. The sign-off constraints set no fanout limit.
set_max_fanout 16 [current_design]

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

# Scan data and scan_en only change at the 5 ns shift clock, so their paths get five cycles here,
# as in shift mode. test_mode is static in every mode.
set_multicycle_path -setup 5 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold 4 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 5 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 4 -to [get_ports {scan_out[*]}]
set_false_path -from [get_ports test_mode]

# scan_en also reaches the ring_clk scan flops. The one-period bound on clk to ring_clk paths below
# would override its multicycle path there, so it gets the same five clk periods as a bound of its own.
set_max_delay [expr {5 * $clk_period}] -from [get_ports scan_en] -to [get_clocks ring_clk]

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
# The ring hub hands register requests to clk as held data behind a synchronized request, and the
# acknowledge and read data return the same way. One clk period, the faster clock, bounds every
# path in both directions, so the held data settles before the flag that qualifies it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The BIST start from MBIST_CTRL reaches clk through a synchronizer and is held until seen. One clk
# period, the faster clock, bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST status is held in clk registers and read by MBIST_STATUS behind a synchronized done flag.
# One clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
