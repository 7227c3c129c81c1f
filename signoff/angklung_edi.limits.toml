kind = "block"
kit = "sky130hd"
cells = 180000

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

# Two solver lanes sustain 1280x720 at 60 Hz: 112 MHz / (1280 x 720 x 60) = 2.025 cycles per output pixel.
[[goal]]
figure = "bench_cycles_per_output_pixel"
max = 2.025

# Outline at 55% starting utilization: 1.16 mm2 of synthesized cells / 0.55 + 14 macros with 10 um halos
# (4.30 mm2) = 6.41 mm2 of core at 1.6:1, plus the core margin.
[[goal]]
figure = "die_area_um2"
max = 6500000
