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
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no kit cell meets at these pins; they are held to the SDC's 0.5 ns"

[power]
workload = "test=workload"
from_ns = "first_output_ns"
to_ns = "last_output_ns"
# Feed points written by scripts/power_sources.py from the final DEF: where the chip's straps meet the block, the
# west and east ends of every second met5 strap and the north and south ends of every second met4 strap.
sources.VPWR = [["met5", 9.28, 15.30], ["met5", 3498.56, 15.30], ["met5", 9.28, 703.46], ["met5", 3502.82, 703.46], ["met5", 9.28, 755.14], ["met5", 3502.82, 755.14], ["met5", 9.28, 1469.81], ["met5", 3502.82, 1469.81], ["met5", 9.28, 1578.61], ["met5", 3502.82, 1578.61], ["met5", 9.28, 1687.41], ["met5", 3502.82, 1687.41], ["met5", 9.28, 1796.21], ["met5", 3502.82, 1796.21], ["met5", 9.28, 1905.01], ["met5", 3502.82, 1905.01], ["met5", 9.28, 2013.81], ["met5", 3502.82, 2013.81], ["met5", 9.28, 2122.61], ["met5", 3502.82, 2122.61], ["met4", 21.16, 8.92], ["met4", 21.16, 2188.84], ["met4", 131.56, 8.92], ["met4", 131.56, 2188.84], ["met4", 241.96, 8.92], ["met4", 241.96, 2188.84], ["met4", 352.36, 8.92], ["met4", 352.36, 2188.84], ["met4", 462.76, 8.92], ["met4", 462.76, 2188.84], ["met4", 573.16, 8.92], ["met4", 573.16, 2188.84], ["met4", 683.56, 8.92], ["met4", 683.56, 2188.84], ["met4", 793.96, 8.92], ["met4", 793.96, 2188.84], ["met4", 904.36, 8.92], ["met4", 904.36, 2188.84], ["met4", 1014.76, 8.92], ["met4", 1014.76, 2188.84], ["met4", 1125.16, 8.92], ["met4", 1125.16, 2188.84], ["met4", 1235.56, 8.92], ["met4", 1235.56, 2188.84], ["met4", 1345.96, 8.92], ["met4", 1345.96, 2188.84], ["met4", 1456.36, 8.92], ["met4", 1456.36, 2188.84], ["met4", 1566.76, 8.92], ["met4", 1566.76, 2188.84], ["met4", 1677.16, 8.92], ["met4", 1677.16, 2188.84], ["met4", 1787.56, 8.92], ["met4", 1787.56, 2188.84], ["met4", 1897.96, 8.92], ["met4", 1897.96, 2188.84], ["met4", 2008.36, 8.92], ["met4", 2008.36, 2188.84], ["met4", 2118.76, 8.92], ["met4", 2118.76, 2188.84], ["met4", 2229.16, 8.92], ["met4", 2229.16, 2188.84], ["met4", 2339.56, 8.92], ["met4", 2339.56, 2188.84], ["met4", 2449.96, 8.92], ["met4", 2449.96, 2188.84], ["met4", 2560.36, 8.92], ["met4", 2560.36, 2188.84], ["met4", 2670.76, 8.92], ["met4", 2670.76, 2188.84], ["met4", 2781.16, 8.92], ["met4", 2781.16, 2188.84], ["met4", 2891.56, 8.92], ["met4", 2891.56, 2188.84], ["met4", 3001.96, 8.92], ["met4", 3001.96, 2188.84], ["met4", 3112.36, 8.92], ["met4", 3112.36, 2188.84], ["met4", 3222.76, 8.92], ["met4", 3222.76, 2188.84], ["met4", 3333.16, 8.92], ["met4", 3333.16, 2188.84], ["met4", 3443.56, 8.92], ["met4", 3443.56, 2188.84]]
sources.VGND = [["met5", 9.28, 18.70], ["met5", 3498.56, 18.70], ["met5", 9.28, 706.86], ["met5", 3502.82, 706.86], ["met5", 9.28, 751.74], ["met5", 3502.82, 751.74], ["met5", 9.28, 1442.61], ["met5", 3502.82, 1442.61], ["met5", 9.28, 1551.41], ["met5", 3502.82, 1551.41], ["met5", 9.28, 1660.21], ["met5", 3502.82, 1660.21], ["met5", 9.28, 1769.01], ["met5", 3502.82, 1769.01], ["met5", 9.28, 1877.81], ["met5", 3502.82, 1877.81], ["met5", 9.28, 1986.61], ["met5", 3502.82, 1986.61], ["met5", 9.28, 2095.41], ["met5", 3502.82, 2095.41], ["met4", 48.76, 6.20], ["met4", 48.76, 2191.56], ["met4", 159.16, 6.20], ["met4", 159.16, 2191.56], ["met4", 269.56, 6.20], ["met4", 269.56, 2191.56], ["met4", 379.96, 6.20], ["met4", 379.96, 2191.56], ["met4", 490.36, 6.20], ["met4", 490.36, 2191.56], ["met4", 600.76, 6.20], ["met4", 600.76, 2191.56], ["met4", 711.16, 6.20], ["met4", 711.16, 2191.56], ["met4", 821.56, 6.20], ["met4", 821.56, 2191.56], ["met4", 931.96, 6.20], ["met4", 931.96, 2191.56], ["met4", 1042.36, 6.20], ["met4", 1042.36, 2191.56], ["met4", 1152.76, 6.20], ["met4", 1152.76, 2191.56], ["met4", 1263.16, 6.20], ["met4", 1263.16, 2191.56], ["met4", 1373.56, 6.20], ["met4", 1373.56, 2191.56], ["met4", 1483.96, 6.20], ["met4", 1483.96, 2191.56], ["met4", 1594.36, 6.20], ["met4", 1594.36, 2191.56], ["met4", 1704.76, 6.20], ["met4", 1704.76, 2191.56], ["met4", 1815.16, 6.20], ["met4", 1815.16, 2191.56], ["met4", 1925.56, 6.20], ["met4", 1925.56, 2191.56], ["met4", 2035.96, 6.20], ["met4", 2035.96, 2191.56], ["met4", 2146.36, 6.20], ["met4", 2146.36, 2191.56], ["met4", 2256.76, 6.20], ["met4", 2256.76, 2191.56], ["met4", 2367.16, 6.20], ["met4", 2367.16, 2191.56], ["met4", 2477.56, 6.20], ["met4", 2477.56, 2191.56], ["met4", 2587.96, 6.20], ["met4", 2587.96, 2191.56], ["met4", 2698.36, 6.20], ["met4", 2698.36, 2191.56], ["met4", 2808.76, 6.20], ["met4", 2808.76, 2191.56], ["met4", 2919.16, 6.20], ["met4", 2919.16, 2191.56], ["met4", 3029.56, 6.20], ["met4", 3029.56, 2191.56], ["met4", 3139.96, 6.20], ["met4", 3139.96, 2191.56], ["met4", 3250.36, 6.20], ["met4", 3250.36, 2191.56], ["met4", 3360.76, 6.20], ["met4", 3360.76, 2191.56], ["met4", 3471.16, 6.20], ["met4", 3471.16, 2191.56]]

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
