# CLOCK
create_clock -name clk_core -period 8.928 [get_ports clk_core]
set_clock_uncertainty -setup 0.27 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# The clock mux at the root selects clk_core only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation, so the clock gates follow their enables and the flops load data.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical Liberty view only. Their delays are scaled by the ratio that the kit's standard cells
# show between corners (scripts/corner_ratios.py: twelve arcs of inv, nand2, nor2, a21oi, xor2, fa, mux4, buf,
# clkbuf and dfxtp, cell_rise and cell_fall at 0.15 ns input slew and 10 fF load). ss_100C_1v60 against
# tt_025C_1v80 gave 1.46 to 2.06, mean 1.77; ff_n40C_1v95 gave 0.51 to 0.72, mean 0.66. The mean is widened by
# 10% on the side that the corner checks (1.77 x 1.10 late at the slow corner, 0.66 x 0.90 early at the fast one),
# and the other side stays 10% off typical. Without a corner, as in the flow's one session for both, the slow
# corner's late and the fast corner's early figures both apply.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow"}]
set sram_late [dict get {slow 1.95 typical 1.10 fast 1.10 flow 1.95} $corner_role]
set sram_early [dict get {slow 0.90 typical 0.90 fast 0.59 flow 0.59} $corner_role]
set_timing_derate -cell_delay -late $sram_late [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -early $sram_early [get_lib_cells */$sram_master]
# The macro's setup and hold checks scale with its delays: the late factor on its setup margins and the early
# one on its hold margins. A cell-delay derate leaves check arcs at their typical values.
set_timing_derate -cell_check -late $sram_late [get_lib_cells */$sram_master]
set_timing_derate -cell_check -early $sram_early [get_lib_cells */$sram_master]

# SLEW
# Data nets keep the kit's own limit. A design-wide 0.5 ns had placement buffer or upsize about a fifth of the
# netlist's area (260,000 um2) on paths that met. Clock nets keep 0.5 ns, for which the trunks and banks are sized.
# The SRAM inputs keep this limit too, in place of the 0.04 ns that their view asks of the address and mask pins.
# The flow repairs data nets to 1.3 ns: sign-off's extraction read up to 1.64 ns on nets that the flow's own had
# within 1.5 ns at the specified outline.
set data_slew [dict get {slow 1.5 typical 1.5 fast 1.5 flow 1.3} $corner_role]
set_max_transition $data_slew [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$outside -max 3.6 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

# Output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid s_axis_tready}]
set_output_delay {*}$outside -max 4.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Test ports
set test_inputs [get_ports {scan_in[*] test_mode scan_en}]
set_input_delay {*}$outside -max 3.6 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk_core and reaches only the reset synchronizer, so it gets no input delay. Its path is
# bounded to half a period to keep the reset net short, and the hold check is cut because the synchronizer's two
# stages take up the release.
set_max_delay -ignore_clock_latency 4.464 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
