include = "signoff/angklung_edi.limits.toml"
design = "design.json"
patience = 3

[vars]
final = "build/final"

[files]
synth = "build/synth/angklung_edi.v"
def = "$final/angklung_edi.def"
gds = "$final/angklung_edi.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_flow.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and chained after global placement; the RTL holds scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset reaches only the two-stage synchronizer, which releases it on clk_core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer so that the reset pin controls the flops directly; it is held inactive while the chains shift"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no kit cell meets at these pins; they are held to the SDC's 1.5 ns, the design's data limit"

[power]
workload = "test=workload"
from_ns = "first_output_ns"
to_ns = "last_output_ns"
# Feed points written by scripts/power_sources.py from the final DEF: where the chip's straps meet the block, the
# west and east ends of every second met5 strap and the north and south ends of every second met4 strap.
sources.VPWR = [["met5", 9.28, 11.22], ["met5", 3159.20, 11.22], ["met5", 9.28, 725.89], ["met5", 3159.20, 725.89], ["met5", 9.28, 834.69], ["met5", 3159.20, 834.69], ["met5", 9.28, 943.49], ["met5", 3159.20, 943.49], ["met5", 9.28, 1052.29], ["met5", 3159.20, 1052.29], ["met5", 9.28, 1161.09], ["met5", 3159.20, 1161.09], ["met5", 9.28, 1269.89], ["met5", 3159.20, 1269.89], ["met5", 9.28, 1971.66], ["met5", 3159.20, 1971.66], ["met4", 443.90, 8.92], ["met4", 443.90, 1976.68], ["met4", 1345.96, 8.92], ["met4", 1345.96, 1976.68], ["met4", 2247.10, 8.92], ["met4", 2247.10, 1976.68]]
sources.VGND = [["met5", 9.28, 7.82], ["met5", 3159.20, 7.82], ["met5", 9.28, 698.69], ["met5", 3159.20, 698.69], ["met5", 9.28, 807.49], ["met5", 3159.20, 807.49], ["met5", 9.28, 916.29], ["met5", 3159.20, 916.29], ["met5", 9.28, 1025.09], ["met5", 3159.20, 1025.09], ["met5", 9.28, 1133.89], ["met5", 3159.20, 1133.89], ["met5", 9.28, 1242.69], ["met5", 3159.20, 1242.69], ["met5", 9.28, 1975.06], ["met5", 3159.20, 1975.06], ["met4", 435.16, 6.20], ["met4", 435.16, 1974.86], ["met4", 1337.22, 6.20], ["met4", 1337.22, 1974.86], ["met4", 2256.76, 6.20], ["met4", 2256.76, 1974.86]]

[[fault]]
name = "tx_valid_unreset"
patch = "tests/faults/tx_valid_unreset.patch"
command = "make xcheck"
says = "X CHECK FAIL"

# Power on the workload at tt_025C_1v80, after the SRAM port clocks were gated to their accesses and the registers
# loaded in one phase of a solve were gated to that phase (release 1.1). The SRAM share rests on the macro's typical
# view, whose clock-pin energy does not depend on the chip select.
[[goal]]
figure = "power_mw"
max = 260
