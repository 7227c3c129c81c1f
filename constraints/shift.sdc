# CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.27 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# test_mode high selects scan_clk at the root and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high turns every flop's scan mux to the chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical Liberty view only, so their derates are the corner ratios derived in func.sdc.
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
# As in func.sdc: data nets at the kit's limit, clock nets at 0.5 ns.
set data_slew [dict get {slow 1.5 typical 1.5 fast 1.5 flow 1.3} $corner_role]
set_max_transition $data_slew [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port against scan_clk, the reset included: in test mode it bypasses the synchronizer and is driven by the
# tester in step with the shift clock.
set shift_inputs [get_ports {rst_n test_mode scan_en scan_in[*] s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs

set shift_outputs [get_ports {scan_out[*] m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid s_axis_tready}]
set_output_delay {*}$outside -max 10.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs
